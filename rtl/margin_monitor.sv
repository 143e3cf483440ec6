// Distance check between a local label and a Gray-coded label from another clock domain
module margin_monitor
  import lane_pkg::*;
#(
  parameter bit LOCAL_WRITES = 1'b0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] remote_gray,
  input  logic       check,
  input  logic [3:0] local_label,
  output logic       fault
);

  (* async_reg = "true" *) logic [3:0] gray_meta, gray_sync;

  always_ff @(posedge clk) begin
    gray_meta <= remote_gray;
    gray_sync <= gray_meta;
  end

  logic [3:0] remote_label, local_held;
  logic       check_held;

  always_ff @(posedge clk) begin
    remote_label <= gray12_decode(gray_sync);
    local_held   <= local_label;
    check_held   <= rst ? 1'b0 : check;
  end

  logic behind, unsafe;

  assign behind = (remote_label == label_sub(local_held, 4'd1));

  if (LOCAL_WRITES) begin : writes
    assign unsafe = behind || (remote_label == local_held);
  end else begin : reads
    assign unsafe = behind || (remote_label[3:2] == local_held[3:2] && remote_label[1:0] >= local_held[1:0] &&
                               remote_label[1:0] != 2'd3);
  end

  always_ff @(posedge clk) begin
    if (rst) fault <= 1'b0;
    else     fault <= check_held && unsafe;
  end

endmodule
