// Pipeline-domain monitoring: hit rates, lane error counts and histograms,
// with their registers at 0x0500 to 0x05FF.
//
// The units only listen to the pipeline's outputs. A register read of a count
// or bin is handed to the unit that holds it and answered when its memory port
// is free, within 70 cycles, so it never holds up a crossing.
module monitor_histograms (
  input  logic              clk,
  input  logic              rst,

  input  logic              reg_strobe,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // Configuration, cleared with the domain
  logic        histogram_enable;
  logic [23:0] window_sweeps;
  logic [5:0]  amplitude_strip;
  logic [2:0]  cluster_page;
  logic        clear_amplitude, clear_clusters, restart_window, clear_lanes;

  // Address decode
  logic       in_range, is_lane, is_hit, is_amplitude, is_cluster, is_memory, is_control;
  logic [7:0] offset;

  assign offset       = reg_addr[7:0];
  assign in_range     = reg_addr[15:8] == 8'h05;
  assign is_lane      = offset >= 8'h10 && offset <= 8'h30;
  assign is_hit       = offset[7:6] == 2'b01;
  assign is_amplitude = offset[7:6] == 2'b10;
  assign is_cluster   = offset[7:6] == 2'b11;
  assign is_memory    = is_lane || is_hit || is_amplitude || is_cluster;
  assign is_control   = offset <= 8'h06;

  logic read_only, known;

  assign read_only = is_memory || offset == 8'h01 || offset == 8'h04;
  assign known     = is_memory || is_control;

  // Memory reads wait for their unit, everything else answers next cycle
  logic       memory_wait, rates_request, lanes_request, amplitude_request, cluster_request;
  logic       rates_valid, lanes_valid, amplitude_valid, cluster_valid, memory_valid;
  logic [31:0] rates_data, lanes_data, amplitude_data, cluster_data;
  logic       amplitude_clearing, cluster_clearing, results_valid, restart_pending;
  logic [31:0] window_count;
  logic [5:0] read_index;
  logic       memory_access;

  assign memory_access = reg_strobe && in_range && !rst && !reg_write && is_memory;

  always_ff @(posedge clk)
    if (rst) begin
      rates_request     <= 1'b0;
      lanes_request     <= 1'b0;
      amplitude_request <= 1'b0;
      cluster_request   <= 1'b0;
      memory_wait       <= 1'b0;
      read_index        <= '0;
    end else begin
      rates_request     <= memory_access && is_hit;
      lanes_request     <= memory_access && is_lane;
      amplitude_request <= memory_access && is_amplitude;
      cluster_request   <= memory_access && is_cluster;
      if (memory_access) begin
        memory_wait <= 1'b1;
        read_index  <= is_lane ? 6'(offset - 8'h10) : offset[5:0];
      end else if (memory_valid) begin
        memory_wait <= 1'b0;
      end
    end

  assign memory_valid = rates_valid || lanes_valid || amplitude_valid || cluster_valid;

  // Answers
  always_ff @(posedge clk) begin
    reg_ack   <= 1'b0;
    reg_error <= 1'b0;
    reg_rdata <= '0;

    if (memory_wait && memory_valid) begin
      reg_ack   <= !rst;
      reg_rdata <= rates_data | lanes_data | amplitude_data | cluster_data;
    end

    if (reg_strobe && in_range && !memory_access) begin
      reg_ack   <= 1'b1;
      reg_error <= rst || !known || (reg_write && read_only);
      if (!rst && !reg_write)
        case (offset)
          8'h00:   reg_rdata <= {31'd0, histogram_enable};
          8'h01:   reg_rdata <= {28'd0, restart_pending, results_valid, cluster_clearing, amplitude_clearing};
          8'h03:   reg_rdata <= {8'd0, window_sweeps};
          8'h04:   reg_rdata <= window_count;
          8'h05:   reg_rdata <= {26'd0, amplitude_strip};
          8'h06:   reg_rdata <= {29'd0, cluster_page};
          default: reg_rdata <= '0;
        endcase
    end
  end

  // Writes
  always_ff @(posedge clk)
    if (rst) begin
      histogram_enable <= 1'b1;
      window_sweeps    <= 24'd1822;
      amplitude_strip  <= '0;
      cluster_page     <= '0;
      clear_amplitude  <= 1'b0;
      clear_clusters   <= 1'b0;
      restart_window   <= 1'b0;
      clear_lanes      <= 1'b0;
    end else begin
      clear_amplitude <= 1'b0;
      clear_clusters  <= 1'b0;
      restart_window  <= 1'b0;
      clear_lanes     <= 1'b0;
      if (reg_strobe && reg_write && in_range)
        case (offset)
          8'h00: histogram_enable <= reg_wdata[0];
          8'h02: {clear_lanes, restart_window, clear_clusters, clear_amplitude} <= reg_wdata[3:0];
          8'h03: window_sweeps   <= reg_wdata[23:0];
          8'h05: amplitude_strip <= reg_wdata[5:0];
          8'h06: cluster_page    <= reg_wdata[2:0];
          default: ;
        endcase
    end

  // Units
  monitor_rates rates (
    .clk,
    .rst,
    .shaped_strobe,
    .hit,
    .window_sweeps,
    .restart      (restart_window),
    .results_valid,
    .restart_pending,
    .window_count,
    .read_request (rates_request),
    .read_strip   (read_index),
    .read_valid   (rates_valid),
    .read_data    (rates_data)
  );

  monitor_lanes lanes (
    .clk,
    .rst,
    .read_strobe,
    .lane_error,
    .timing_error,
    .clear        (clear_lanes),
    .read_request (lanes_request),
    .read_lane    (read_index),
    .read_valid   (lanes_valid),
    .read_data    (lanes_data)
  );

  monitor_amplitude amplitude (
    .clk,
    .rst,
    .enable       (histogram_enable),
    .clear        (clear_amplitude),
    .clearing     (amplitude_clearing),
    .read_strobe,
    .raw,
    .lane_error,
    .read_request (amplitude_request),
    .read_strip   (amplitude_strip),
    .read_bin     (read_index),
    .read_valid   (amplitude_valid),
    .read_data    (amplitude_data)
  );

  monitor_clusters clusters (
    .clk,
    .rst,
    .enable       (histogram_enable),
    .clear        (clear_clusters),
    .clearing     (cluster_clearing),
    .record_strobe,
    .record,
    .record_total,
    .read_request (cluster_request),
    .read_page    (cluster_page),
    .read_bin     (read_index),
    .read_valid   (cluster_valid),
    .read_data    (cluster_data)
  );

endmodule
