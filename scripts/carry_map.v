// $alu cells on CCU2C chains that start and end without carry feed cells
//
// nextpnr gives every chain whose first carry-in is connected, even to a
// constant, a whole CCU2C of its own to feed it, and another to every chain
// whose last carry-out is connected. We put the carry-in into the lowest half
// of the chain instead: that half has a zero LUT output and the carry-in as
// its generate term, and its own carry-in stays unconnected. The bits follow
// one position up. When that leaves the upper half of the last cell free, it
// passes the top carry-out to its sum output. Widths of four or less keep the
// stock mapping onto LUTs.

(* techmap_celltype = "$alu" *)
module carry_alu (A, B, CI, BI, X, Y, CO);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  (* force_downto *) input  [A_WIDTH-1:0] A;
  (* force_downto *) input  [B_WIDTH-1:0] B;
  (* force_downto *) output [Y_WIDTH-1:0] X, Y;
  input CI, BI;
  (* force_downto *) output [Y_WIDTH-1:0] CO;

  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

  // Chain positions
  localparam POSITIONS = Y_WIDTH + 1;
  localparam CELLS = (POSITIONS + 1) / 2;
  localparam SPARE = POSITIONS % 2;

  // Operands at the result width
  (* force_downto *) wire [Y_WIDTH-1:0] a_wide, b_wide;
  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_extend (.A(A), .Y(a_wide));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_extend (.A(B), .Y(b_wide));

  (* force_downto *) wire [Y_WIDTH-1:0] b_used = BI ? ~b_wide : b_wide;
  assign X = a_wide ^ b_used;

  (* force_downto *) wire [2*CELLS-1:0] pa, pb, pc, pd, sum;
  (* force_downto *) wire [CELLS:1] carry;
  (* force_downto *) wire [Y_WIDTH-1:0] carry_in;

  genvar i;
  generate
    for (i = 0; i < Y_WIDTH; i = i + 1) begin : carry_into
      if (i == 0)
        assign carry_in[i] = CI;
      else
        assign carry_in[i] = CO[i-1];
    end

    // Carry-in generator, data bits, spare half
    for (i = 0; i < 2 * CELLS; i = i + 1) begin : position
      if (i == 0) begin : inject
        assign pa[i] = CI;
        assign pb[i] = 1'b0;
        assign pc[i] = 1'b0;
        assign pd[i] = 1'b1;
      end else if (i <= Y_WIDTH) begin : data
        assign pa[i] = a_wide[i-1];
        assign pb[i] = b_wide[i-1];
        assign pc[i] = BI;
        assign pd[i] = 1'b1;
        assign Y[i-1] = sum[i];
      end else begin : spare
        // C and D high, because nextpnr leaves a high LUT input unrouted
        // but routes a low C or D of a carry cell from its ground net.
        assign pa[i] = 1'b0;
        assign pb[i] = 1'b0;
        assign pc[i] = 1'b1;
        assign pd[i] = 1'b1;
      end
    end

    for (i = 0; i < CELLS; i = i + 1) begin : cell
      localparam [15:0] LOWER = i == 0 ? 16'h0002 : 16'h96AA;
      localparam [15:0] UPPER = (SPARE && i == CELLS - 1) ? 16'h0000 : 16'h96AA;

      if (i == 0) begin : first
        // The first carry-in is left open. The generator half ignores it
        // because its LUT output is zero.
        CCU2C #(
          .INIT0(LOWER), .INIT1(UPPER),
          .INJECT1_0("NO"), .INJECT1_1("NO")
        ) chain (
          .A0(pa[0]), .B0(pb[0]), .C0(pc[0]), .D0(pd[0]),
          .A1(pa[1]), .B1(pb[1]), .C1(pc[1]), .D1(pd[1]),
          .S0(sum[0]), .S1(sum[1]),
          .COUT(carry[1])
        );
      end else begin : next
        CCU2C #(
          .INIT0(LOWER), .INIT1(UPPER),
          .INJECT1_0("NO"), .INJECT1_1("NO")
        ) chain (
          .CIN(carry[i]),
          .A0(pa[2*i]), .B0(pb[2*i]), .C0(pc[2*i]), .D0(pd[2*i]),
          .A1(pa[2*i+1]), .B1(pb[2*i+1]), .C1(pc[2*i+1]), .D1(pd[2*i+1]),
          .S0(sum[2*i]), .S1(sum[2*i+1]),
          .COUT(carry[i+1])
        );
      end
    end

    // Carry out of each bit. A bit in an upper half hands its carry-out to
    // the next cell, the top bit in a lower half reads it from the spare
    // half, and any other bit in a lower half has it rebuilt in logic.
    for (i = 0; i < Y_WIDTH; i = i + 1) begin : carry_out
      if ((i + 1) % 2 == 1)
        assign CO[i] = carry[(i + 1) / 2 + 1];
      else if (i == Y_WIDTH - 1)
        assign CO[i] = sum[2*CELLS-1];
      else
        assign CO[i] = (a_wide[i] & b_used[i]) | (carry_in[i] & (a_wide[i] | b_used[i]));
    end
  endgenerate
endmodule
