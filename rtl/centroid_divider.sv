// Centroid of one cluster, C = 16f + floor((32M + Q) / 2Q), pipelined radix 2.
// We divide floor(N / 2) = 16M + floor(Q / 2) by Q, which gives the same
// quotient, so the divisor stays 16 bits. Five stages of two non-restoring
// steps follow the numerator stage. A step adds or subtracts Q by the sign of
// the last remainder and never restores it, so in synthesis each step is one
// carry chain with the add/subtract select on the chain's own LUT inputs.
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

  // The remainder r lies in [-Q, Q), 17 bits with the sign on top. A
  // quotient bit is 1 when its remainder is not negative, so the shift
  // register keeps the signs, the quotient bits inverted.
  logic [15:0] divisor [0:STAGES];
  logic [5:0]  first_strip [0:STAGES];
  logic [16:0] remainder [0:STAGES];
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

  // Numerator stage. The top of the numerator is below Q, so the first
  // remainder is positive and the first step subtracts.
  always_ff @(posedge clk) begin
    {remainder[0], digits[0]} <= {2'b0, {slot_moment, 4'b0} + 25'(slot_charge[15:1])};
    divisor[0] <= slot_charge;
    first_strip[0] <= slot_first;
  end

  // Two steps a stage, quotient bits 9 and 8 first. A step forms only the low
  // 17 bits of r' = 2r + b - Q for r >= 0 and 2r + b + Q for r < 0. The true
  // r' lies in [-Q, Q), so they hold it exactly, while 2r itself may need 18.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    for (genvar step = 0; step < 2; step++) begin : g_step
      wire [16:0] source;
      wire [16:0] result;

      if (step == 0) begin : g_from_register
        assign source = remainder[stage];
      end else begin : g_from_step
        assign source = g_step[0].result;
      end

      wire        add = source[16];
      wire [16:0] shifted = {source[15:0], digits[stage][9-step]};

`ifdef SYNTHESIS
      // Nine CCU2C cells. Half 0 only starts the chain with carry !add, and
      // half j + 1 forms bit j as shifted + (Q ^ {17{!add}}) with the select
      // on its C input. Inferred arithmetic would put the select, or a
      // restoring mux, in 17 LUTs of their own.
      //
      // LUT contents have inputs A, B, C, D on index bits 0 to 3. With D at 1
      // the LUT gives the propagate, and its lowest four bits (C and D at 0)
      // the generate from A and B alone.
      localparam logic [15:0] CARRY_START = 16'h0005;
      localparam logic [15:0] ADD_OR_SUBTRACT = 16'h69aa;

      wire [17:0] half_a = {shifted, add};
      wire [17:0] half_b = {1'b0, divisor[stage], 1'b0};
      wire [17:0] half_sum;
      wire [9:0]  carry;

      assign carry[0] = 1'b0;

      for (genvar slice = 0; slice < 9; slice++) begin : g_slice
        CCU2C #(
          .INIT0     (slice == 0 ? CARRY_START : ADD_OR_SUBTRACT),
          .INIT1     (ADD_OR_SUBTRACT),
          .INJECT1_0 ("NO"),
          .INJECT1_1 ("NO")
        ) chain (
          .CIN  (carry[slice]),
          .A0   (half_a[2*slice]),
          .B0   (half_b[2*slice]),
          .C0   (add),
          .D0   (1'b1),
          .A1   (half_a[2*slice+1]),
          .B1   (half_b[2*slice+1]),
          .C1   (add),
          .D1   (1'b1),
          .S0   (half_sum[2*slice]),
          .S1   (half_sum[2*slice+1]),
          .COUT (carry[slice+1])
        );
      end

      assign result = half_sum[17:1];
`else
      assign result = add ? shifted + {1'b0, divisor[stage]} : shifted - {1'b0, divisor[stage]};
`endif
    end

    always_ff @(posedge clk) begin
      remainder[stage+1] <= g_step[1].result;
      digits[stage+1] <= {digits[stage][7:0], g_step[0].result[16], g_step[1].result[16]};
      divisor[stage+1] <= divisor[stage];
      first_strip[stage+1] <= first_strip[stage];
    end
  end

  // Whole strips are added to quotient bits 9:4 in parallel with the last
  // stage. No carry can come from below, because 16f has no bits below bit 4.
  always_ff @(posedge clk)
    strip_sum <= first_strip[STAGES-1] + ~digits[STAGES-1][7:2];

  assign centroid = {strip_sum, ~digits[STAGES][3:0]};

endmodule

`ifdef SYNTHESIS
// Port list of the ECP5 carry cell, so that read_slang elaborates the divider
// without the cell library. Synthesis maps it onto the library cell of the
// same name.
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter string       INJECT1_0 = "YES",
  parameter string       INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0,
  input  logic A1, B1, C1, D1,
  output logic S0, S1,
  output logic COUT
);
endmodule
`endif
