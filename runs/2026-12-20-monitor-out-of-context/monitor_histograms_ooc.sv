// Out-of-context wrapper of monitor_histograms with registered inputs and outputs
module monitor_histograms_ooc (
  input  logic              clk,
  input  logic              rst,
  input  logic              reg_strobe,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  output logic              reg_ack,
  output logic              reg_error,
  input  logic              read_strobe,
  input  logic [63:0][5:0]  raw,
  input  logic [31:0]       lane_error,
  input  logic              timing_error,
  input  logic              shaped_strobe,
  input  logic [63:0][9:0]  hit,
  input  logic              record_strobe,
  input  logic [15:0][31:0] record,
  input  logic [5:0]        record_total
);

  logic              rst_q, strobe_q, write_q, read_strobe_q, timing_error_q, shaped_strobe_q, record_strobe_q;
  logic [15:0]       addr_q;
  logic [31:0]       wdata_q, lane_error_q, rdata;
  logic [63:0][5:0]  raw_q;
  logic [63:0][9:0]  hit_q;
  logic [15:0][31:0] record_q;
  logic [5:0]        total_q;
  logic              ack, error;

  always_ff @(posedge clk) begin
    rst_q           <= rst;
    strobe_q        <= reg_strobe;
    write_q         <= reg_write;
    addr_q          <= reg_addr;
    wdata_q         <= reg_wdata;
    read_strobe_q   <= read_strobe;
    raw_q           <= raw;
    lane_error_q    <= lane_error;
    timing_error_q  <= timing_error;
    shaped_strobe_q <= shaped_strobe;
    hit_q           <= hit;
    record_strobe_q <= record_strobe;
    record_q        <= record;
    total_q         <= record_total;
    reg_rdata       <= rdata;
    reg_ack         <= ack;
    reg_error       <= error;
  end

  monitor_histograms monitor (
    .clk,
    .rst          (rst_q),
    .reg_strobe   (strobe_q),
    .reg_write    (write_q),
    .reg_addr     (addr_q),
    .reg_wdata    (wdata_q),
    .reg_rdata    (rdata),
    .reg_ack      (ack),
    .reg_error    (error),
    .read_strobe  (read_strobe_q),
    .raw          (raw_q),
    .lane_error   (lane_error_q),
    .timing_error (timing_error_q),
    .shaped_strobe(shaped_strobe_q),
    .hit          (hit_q),
    .record_strobe(record_strobe_q),
    .record       (record_q),
    .record_total (total_q)
  );

endmodule
