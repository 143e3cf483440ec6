// Crossing phase 0 to 2 of the pipeline clock, from the 40.08 MHz clock of the same PLL.
// A toggle on the crossing clock is caught on the falling edge of the pipeline
// clock, half a pipeline cycle after its launch, and phase 0 is the cycle that
// starts at the crossing clock's rising edge. The half cycle leaves 4.16 ns of
// setup and as much of hold against the coincident rising edges, whatever the
// skew between the two clock trees within that. Nothing here is reset, so the
// phase stays right through a pipeline reset. phase_known rises at the first
// toggle seen after the PLL locks, and the pipeline reset waits for it.
module clock_crossing_phase (
  input  logic       crossing_clk,
  input  logic       clk,
  input  logic       pll_locked,
  output logic [1:0] crossing_phase,
  output logic       phase_known
);

  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  logic toggle_fall = 1'b0;
  logic sampled = 1'b0;
  logic sampled_previous = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge crossing_clk)
    toggle <= !toggle;

  always_ff @(negedge clk)
    toggle_fall <= toggle;

  // Phase 2 is the cycle after the new toggle value is first seen
  always_ff @(posedge clk) begin
    sampled          <= toggle_fall;
    sampled_previous <= sampled;
  end

  always_ff @(posedge clk)
    if (sampled != sampled_previous)  crossing_phase <= 2'd2;
    else if (crossing_phase == 2'd2)  crossing_phase <= 2'd0;
    else                              crossing_phase <= crossing_phase + 2'd1;

  always_ff @(posedge clk or negedge pll_locked)
    if (!pll_locked)                  phase_known <= 1'b0;
    else if (sampled != sampled_previous) phase_known <= 1'b1;

endmodule
