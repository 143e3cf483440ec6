// Centroid of one cluster, C = 16f + floor((32M + Q) / 2Q), pipelined radix 2.
// We divide floor(N / 2) = 16M + floor(Q / 2) by Q, which gives the same
// quotient, so the divisor stays 16 bits. Five stages of two restoring steps
// follow the numerator stage, each step one subtraction and a remainder mux.
// The divider takes slot 0 of its pair in the in_strobe cycle and slot 1 in
// the next one, and each result appears LATENCY cycles after its slot entered.
module centroid_divider (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_strobe,
  input  logic [1:0][15:0] charge,
  input  logic [1:0][20:0] moment,
  input  logic [1:0][5:0]  first,
  output logic [9:0]       centroid
);

  localparam int LATENCY = 6;
  localparam int STAGES = LATENCY - 1;

  // One restoring step, returns {quotient bit, remainder}
  function automatic logic [16:0] restoring_step(input logic [15:0] partial,
                                                 input logic        numerator_bit,
                                                 input logic [15:0] divisor);
    logic [16:0] trial;
    // A difference is only kept when it is below Q, so its bit 16 is zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    trial = {partial, numerator_bit};
    difference = {1'b0, trial} - {2'b0, divisor};
    return difference[17] ? {1'b0, trial[15:0]} : {1'b1, difference[15:0]};
  endfunction

  // The numerator bits still to come and the quotient bits found so far share
  // one shift register, the numerator leaving at the top as the quotient
  // enters at the bottom.
  logic [15:0] divisor [0:STAGES];
  logic [5:0]  first_strip [0:STAGES];
  logic [15:0] partial [0:STAGES];
  logic [9:0]  digits [0:STAGES];
  logic [5:0]  strip_sum;

  // Slot select
  // The phase is set by in_strobe and cleared by itself, which equals a copy of
  // in_strobe because strobes are never adjacent. The feedback keeps every
  // divider's phase apart, because Yosys merges plain copies into one flip-flop
  // that then drives the selects of all eight dividers.
  logic second_phase;
  logic [15:0] slot_charge;
  logic [20:0] slot_moment;
  logic [5:0]  slot_first;

  always_ff @(posedge clk)
    second_phase <= !rst && in_strobe && !second_phase;

  assign slot_charge = charge[second_phase];
  assign slot_moment = moment[second_phase];
  assign slot_first = first[second_phase];

  // Numerator stage
  always_ff @(posedge clk) begin
    {partial[0], digits[0]} <= {1'b0, {slot_moment, 4'b0} + 25'(slot_charge[15:1])};
    divisor[0] <= slot_charge;
    first_strip[0] <= slot_first;
  end

  // Two steps a stage, quotient bits 9 and 8 first
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [16:0] upper, lower;
    assign upper = restoring_step(partial[stage], digits[stage][9], divisor[stage]);
    assign lower = restoring_step(upper[15:0], digits[stage][8], divisor[stage]);

    always_ff @(posedge clk) begin
      partial[stage+1] <= lower[15:0];
      digits[stage+1] <= {digits[stage][7:0], upper[16], lower[16]};
      divisor[stage+1] <= divisor[stage];
      first_strip[stage+1] <= first_strip[stage];
    end
  end

  // Whole strips are added to quotient bits 9:4 in parallel with the last
  // stage. No carry can come from below, because 16f has no bits below bit 4.
  always_ff @(posedge clk)
    strip_sum <= first_strip[STAGES-1] + digits[STAGES-1][7:2];

  assign centroid = {strip_sum, digits[STAGES][3:0]};

endmodule
