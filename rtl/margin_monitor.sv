// Distance check between a local label and a Gray-coded label from another clock domain
module margin_monitor
  import lane_pkg::*;
#(
  parameter bit LOCAL_WRITES = 1'b0,
  parameter int MAXIMUM      = 10
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] remote_gray,
  input  logic       check,
  input  logic [3:0] local_label,
  input  logic [3:0] minimum,
  output logic       fault,
  output logic [3:0] distance
);

  (* async_reg = "true" *) logic [3:0] gray_meta, gray_sync;

  always_ff @(posedge clk) begin
    gray_meta <= remote_gray;
    gray_sync <= gray_meta;
  end

  // Check inputs held next to the compare
  // Every input of the check is registered together with the decoded remote
  // label of the same cycle, so the compare sees exactly the labels it saw
  // before and only the fault comes a cycle later. The local label is shared by
  // all monitors of a unit and would otherwise cross the die into the compare.
  logic [3:0] remote_label, local_held, minimum_held;
  logic       check_held;

  always_ff @(posedge clk) begin
    remote_label <= gray12_decode(gray_sync);
    local_held   <= local_label;
    minimum_held <= minimum;
    check_held   <= rst ? 1'b0 : check;
  end

  assign distance = LOCAL_WRITES ? label_sub(local_held, remote_label)
                                 : label_sub(remote_label, local_held);

  // The remote label seen here is one or two cycles older than the access, so
  // a distance inside the window proves the access safe by that much, and one
  // outside it is flagged
  always_ff @(posedge clk) begin
    if (rst) fault <= 1'b0;
    else     fault <= check_held && (distance < minimum_held || distance > 4'(MAXIMUM));
  end

endmodule
