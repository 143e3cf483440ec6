// Frequency counters of the measured clocks over a 16 ms gate of the oscillator.
//
// Each measured clock runs its own 4-bit prescaler and a toggle that changes
// every 16 of its edges. The oscillator domain catches each toggle through two
// flip-flops and counts its changes over 400,000 cycles, so a count stands for
// 16 edges and the 16 ms gate gives kHz.
module clock_frequency #(
  parameter int CLOCKS = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [CLOCKS-1:0]       measured_clk,

  output logic [CLOCKS-1:0][19:0] frequency,
  output logic [7:0]              gate_number
);

  localparam int GATE_CYCLES = 400_000;

  // Prescalers. They have no reset, because a stopped or restarting clock
  // cannot be relied on to see one, and their start value does not matter.
  logic [CLOCKS-1:0] toggle;

  for (genvar c = 0; c < CLOCKS; c++) begin : g_prescale
    /* verilator lint_off PROCASSINIT */
    logic [3:0] prescale = '0;
    logic       half     = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge measured_clk[c]) begin
      prescale <= prescale + 4'd1;
      if (prescale == 4'd15) half <= !half;
    end

    assign toggle[c] = half;
  end

  // Toggle synchronizers and change detection
  logic [CLOCKS-1:0] toggle_meta, toggle_sync, toggle_last, changed;

  always_ff @(posedge clk) begin
    toggle_meta <= toggle;
    toggle_sync <= toggle_meta;
    toggle_last <= toggle_sync;
    changed     <= toggle_sync ^ toggle_last;
  end

  // Gate
  logic [18:0] gate_cycle;
  logic        gate_end;

  assign gate_end = gate_cycle == 19'(GATE_CYCLES - 1);

  always_ff @(posedge clk)
    if (rst) begin
      gate_cycle  <= '0;
      gate_number <= '0;
    end else begin
      gate_cycle <= gate_end ? '0 : gate_cycle + 19'd1;
      if (gate_end) gate_number <= gate_number + 8'd1;
    end

  // Change counts, moved to the outputs at the end of each gate
  logic [CLOCKS-1:0][19:0] changes;

  always_ff @(posedge clk)
    for (int c = 0; c < CLOCKS; c++)
      if (rst) begin
        changes[c]   <= '0;
        frequency[c] <= '0;
      end else if (gate_end) begin
        changes[c]   <= 20'(changed[c]);
        frequency[c] <= changes[c];
      end else if (changed[c]) begin
        changes[c] <= changes[c] + 20'd1;
      end

endmodule
