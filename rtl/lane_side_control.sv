// Side phase controller in the word-clock domain.
// After every PLL lock we train the side's reference lane, then slip the CLKDIVF
// with ALIGNWD until the lane's offset agrees with REF_OFFSET modulo 7, and pick
// the word-clock cycle that starts a crossing so that it agrees exactly. Each
// slip moves the word boundary by two bits, so seven slips visit every residue.
// A ready side whose reference lane unlocks or whose reference offset moves
// keeps sending for DRAIN_CROSSINGS before it checks again, so the words in
// flight leave whole. While the reference clock settles after a move we drain
// and wait, and after a move to the bunch clock the reference lane sweeps again.
module lane_side_control
  import lane_pkg::*;
#(
  parameter int DRAIN_CROSSINGS = 32
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       pll_locked,

  input  logic       reference_locked,
  input  logic [3:0] reference_offset,
  input  logic [3:0] target_offset,
  input  logic       reference_sweeping,
  input  logic       reference_settling,
  input  logic       reference_on_crystal,

  output logic       first_half,
  output logic       start_cycle,
  output logic       divider_slip,
  output logic       reference_enable,
  output logic       lanes_enable,
  output logic       reference_realign,
  output logic       reference_retrain,
  output logic       ready,
  output logic       sending,
  output logic [3:0] slips
);

  typedef enum logic [2:0] {WAIT_PLL, TRAIN, CHECK, SLIPPING, TOGGLE_WAIT, READY, DRAIN} state_t;

  state_t     state;
  logic       parity;
  logic [3:0] slip_count;
  logic [3:0] wait_count;
  logic [5:0] drain_count;
  logic [2:0] measured_residue, target_residue;

  function automatic logic [2:0] residue7(input logic [3:0] value);
    return (value >= 4'd7) ? 3'(value - 4'd7) : value[2:0];
  endfunction

  assign measured_residue = residue7(reference_offset);
  assign target_residue   = residue7(target_offset);
  assign first_half       = parity ^ start_cycle;

  // Sweep due after a move to the bunch clock
  // A tap found before the move or while the PLLs pulled may lie in another eye
  // of the settled clock, and the side would then align a bit off. The flag
  // follows the select while the clock settles and is not reset, so that a
  // side reset or relock meanwhile does not lose it. Any sweep of the reference
  // lane queued after the settling serves.
  logic resweep;
  /* verilator lint_off PROCASSINIT */
  logic resweep_due = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign resweep = resweep_due && !reference_settling && reference_locked &&
                   (state == CHECK || state == READY) && pll_locked && !rst;

  always_ff @(posedge clk)
    if (reference_settling)                   resweep_due <= !reference_on_crystal;
    else if (resweep || reference_sweeping)  resweep_due <= 1'b0;

  always_ff @(posedge clk) begin
    parity            <= ~parity;
    divider_slip      <= 1'b0;
    reference_realign <= 1'b0;
    reference_retrain <= 1'b0;
    if (wait_count != 4'd0) wait_count <= wait_count - 4'd1;

    if (rst) begin
      state            <= WAIT_PLL;
      parity           <= 1'b0;
      start_cycle      <= 1'b0;
      slip_count       <= '0;
      slips            <= '0;
      wait_count       <= '0;
      ready            <= 1'b0;
      sending          <= 1'b0;
      reference_enable <= 1'b0;
      lanes_enable     <= 1'b0;
    end else if (!pll_locked) begin
      state            <= WAIT_PLL;
      ready            <= 1'b0;
      sending          <= 1'b0;
      reference_enable <= 1'b0;
      lanes_enable     <= 1'b0;
    end else begin
      case (state)
        WAIT_PLL: begin
          state            <= TRAIN;
          slip_count       <= '0;
          reference_enable <= 1'b1;
          wait_count       <= 4'd4;
        end

        // The offset is updated with every locked word, so give it a crossing
        TRAIN: begin
          if (!reference_locked)     wait_count <= 4'd4;
          else if (wait_count == 4'd0) state    <= CHECK;
        end

        // No slip, swap or ready while the reference clock settles
        CHECK: begin
          if (!reference_locked) begin
            state <= TRAIN;
          end else if (reference_settling) begin
            state <= CHECK;
          end else if (resweep) begin
            slip_count        <= '0;
            reference_retrain <= 1'b1;
            wait_count        <= 4'd4;
            state             <= TRAIN;
          end else if (measured_residue == target_residue) begin
            if (reference_offset == target_offset) begin
              state   <= READY;
              ready   <= 1'b1;
              sending <= 1'b1;
              slips <= slip_count;
              lanes_enable <= 1'b1;
            end else begin
              start_cycle <= ~start_cycle;
              wait_count  <= 4'd4;
              state       <= TOGGLE_WAIT;
            end
          end else if (slip_count == 4'(SLIP_LIMIT)) begin
            slip_count        <= '0;
            reference_retrain <= 1'b1;
            wait_count        <= 4'd4;
            state             <= TRAIN;
          end else begin
            divider_slip <= 1'b1;
            slip_count   <= slip_count + 4'd1;
            wait_count   <= 4'(SLIP_WAIT);
            state        <= SLIPPING;
          end
        end

        SLIPPING: begin
          if (wait_count == 4'd0) begin
            reference_realign <= 1'b1;
            wait_count        <= 4'd4;
            state             <= TRAIN;
          end
        end

        TOGGLE_WAIT: begin
          if (wait_count == 4'd0) state <= CHECK;
        end

        // A moved offset means the word clock moved against the bunch grid, for
        // example while the PLL pulls over to a new reference. Align again with a
        // fresh slip budget, so that a long pull does not end in a sweep. A
        // reference lane that loses its lock can no longer show such a move, so
        // the side drops ready as well and checks again once the lane is back.
        READY: begin
          if (!reference_locked || reference_offset != target_offset || reference_settling || resweep) begin
            ready             <= 1'b0;
            slip_count        <= '0;
            drain_count       <= '0;
            reference_retrain <= resweep;
            state             <= DRAIN;
          end
        end

        // Phase ready is down, so the pipeline makes every crossing it reads
        // from now on invalid, while the words already made valid leave on
        // both sides at the old boundary
        DRAIN: begin
          if (first_half) drain_count <= drain_count + 6'd1;
          if (first_half && drain_count == 6'(DRAIN_CROSSINGS - 1)) begin
            sending <= 1'b0;
            state   <= CHECK;
          end
        end

        default: state <= WAIT_PLL;
      endcase
    end
  end

endmodule
