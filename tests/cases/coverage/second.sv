// Source for the coverage summary check
module second (input logic a, input logic b, output logic y);
  always_comb begin
    y = 1'b0;
    if (a) y = b;
    else y = !b;
  end
endmodule
