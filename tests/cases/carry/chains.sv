// Counters, adders and comparators for the carry feed check
module chains (
  input  logic        clk,
  input  logic [8:0]  a,
  input  logic [8:0]  b,
  input  logic [11:0] c,
  input  logic        carry,
  output logic [9:0]  sum,
  output logic [11:0] difference,
  output logic        less,
  output logic        greater,
  output logic [15:0] count
);
  always_ff @(posedge clk) begin
    sum        <= a + b + carry;
    difference <= c - {3'b0, a};
    less       <= a < b;
    greater    <= c > 12'd1000;
    count      <= count + 16'd1;
  end
endmodule
