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

  // Check inputs held next to the compare
  // Every input of the check is registered together with the decoded remote
  // label of the same cycle, so the compare sees the labels of one cycle and
  // only the fault comes a cycle later. The local label is shared by all
  // monitors of a unit and would otherwise cross the die into the compare.
  logic [3:0] remote_label, local_held;
  logic       check_held;

  always_ff @(posedge clk) begin
    remote_label <= gray12_decode(gray_sync);
    check_held   <= rst ? 1'b0 : check;
  end

  // Synthesis merges identical registers, which would leave one held label
  // for all the monitors of a unit. The keep holds one copy in every monitor.
  (* keep *)
  always_ff @(posedge clk)
    local_held <= local_label;

  // Unsafe remote labels
  // A frame-store read at r is safe while the writer is 3 - r[1:0] to 10
  // labels ahead, so the writer must be neither one label behind r nor between
  // r and the last word of its frame. An output-buffer write at w is safe while
  // the reader is 2 to 11 labels behind, so the reader must be neither at w nor
  // one label behind it. The remote label seen here is one or two cycles older
  // than the access, so a label outside these proves the access safe by that
  // much.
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
