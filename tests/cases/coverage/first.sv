// Source for the coverage summary check
module first (input logic clock, input logic enable, output logic [3:0] count);
  always_ff @(posedge clock)
    if (enable) count <= count + 4'd1;
endmodule
