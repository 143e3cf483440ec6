// Top level of the strip cluster trigger image
module strip_trigger_top (
  input  logic        bunch_clk_p,
  input  logic        crystal_clk,
  input  logic        osc25_clk,

  input  logic [31:0] strip_lane_p,
  input  logic        timing_lane_p,
  output logic [5:0]  trigger_lane_p,

  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  output wire  [3:0]  fe_scl,
  inout  wire  [3:0]  fe_sda,
  output logic [3:0]  fe_reset_n,
  output logic [1:0]  led
);

  import register_pkg::*;

  // Clocks
  logic osc_clk;
  logic left_pll_clk, right_pll_clk, left_edge_clk, right_edge_clk, left_clk, right_clk;
  logic pipe_clk, crossing_clk, eth_clk, eth_clk_90, rx_clk;
  logic left_locked, right_locked, pipe_locked, eth_locked;
  logic select_crystal, mux_mode, detector_pll_reset, on_bunch_clock, reference_settling;
  logic left_slip, right_slip;

  assign osc_clk = osc25_clk;
  assign rx_clk  = rgmii_rxc;

  clock_plls plls (
    .bunch_clk     (bunch_clk_p),
    .crystal_clk,
    .osc_clk,
    .select_crystal,
    .mux_mode,
    .detector_pll_reset,
    .left_edge_clk (left_pll_clk),
    .right_edge_clk(right_pll_clk),
    .pipe_clk,
    .crossing_clk,
    .eth_clk,
    .eth_clk_90,
    .left_locked,
    .right_locked,
    .pipe_locked,
    .eth_locked
  );

  clock_edge left_edge (
    .edge_clk_in (left_pll_clk),
    .pll_locked  (left_locked),
    .divider_slip(left_slip),
    .edge_clk    (left_edge_clk),
    .word_clk    (left_clk)
  );

  clock_edge right_edge (
    .edge_clk_in (right_pll_clk),
    .pll_locked  (right_locked),
    .divider_slip(right_slip),
    .edge_clk    (right_edge_clk),
    .word_clk    (right_clk)
  );

  // Resets
  logic rst_osc, rst_eth, rst_rx, rst_left, rst_right, rst_pipe;

  // Crossing phase of the pipeline
  logic [1:0] crossing_phase;
  logic       phase_known;

  clock_crossing_phase phase (
    .crossing_clk,
    .clk           (pipe_clk),
    .pll_locked    (pipe_locked),
    .crossing_phase,
    .phase_known
  );
  logic rst_left_config, rst_right_config, rst_pipe_config;
  logic reset_pipe_request, reset_left_request, reset_right_request;

  reset_controller resets (
    .osc_clk,
    .eth_clk,
    .rx_clk,
    .left_clk,
    .right_clk,
    .pipe_clk,
    .eth_locked,
    .left_locked,
    .right_locked,
    .pipe_locked,
    .phase_known,
    .reset_pipe_request,
    .reset_left_request,
    .reset_right_request,
    .rst_osc,
    .rst_eth,
    .rst_rx,
    .rst_left,
    .rst_right,
    .rst_pipe,
    .rst_left_config,
    .rst_right_config,
    .rst_pipe_config
  );

  // Clock supervision
  logic        automatic_switching, force_crystal, relock_request;
  logic        bunch_present, bunch_qualified;
  logic [3:0]  pll_locked;
  logic [15:0] bunch_frequency, relock_count, recovery_time;
  logic        word_valid;

  clock_supervisor supervisor (
    .clk                (osc_clk),
    .rst                (rst_osc),
    .bunch_clk          (bunch_clk_p),
    .automatic_switching,
    .force_crystal,
    .relock_request,
    .left_locked_async  (left_locked),
    .right_locked_async (right_locked),
    .pipe_locked_async  (pipe_locked),
    .eth_locked_async   (eth_locked),
    .trigger_valid_async(word_valid),
    .select_crystal,
    .mux_mode,
    .detector_pll_reset,
    .on_bunch_clock,
    .reference_settling,
    .bunch_present,
    .bunch_qualified,
    .pll_locked,
    .bunch_frequency,
    .relock_count,
    .recovery_time
  );

  // Ethernet MAC on the RGMII pins
  logic        eth_reg_strobe, eth_reg_write, eth_reg_ack, eth_reg_error;
  logic [15:0] eth_reg_addr;
  logic [31:0] eth_reg_wdata, eth_reg_rdata;

  logic        request_valid, request_done;
  logic [10:0] request_length, request_address;
  logic [47:0] request_mac;
  logic [31:0] request_ip;
  logic [15:0] request_port;
  logic [7:0]  request_byte;
  logic        reply_valid, reply_sent;
  logic [9:0]  reply_length, reply_address;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_port;
  logic [7:0]  reply_byte;
  logic [31:0] record_data;
  logic        record_valid, record_last, record_ready;
  logic        mdio_out, mdio_oe;
  logic [31:0] mac_reg_rdata, protocol_reg_rdata, ethernet_reg_rdata;
  logic        mac_reg_ack, mac_reg_error, protocol_reg_ack, protocol_reg_error;
  logic        ethernet_reg_ack, ethernet_reg_error;

  ethernet_mac mac (
    .rx_clk,
    .rx_rst       (rst_rx),
    .rgmii_rxd,
    .rgmii_rx_ctl,
    .clk          (eth_clk),
    .clk_90       (eth_clk_90),
    .rst          (rst_eth),
    .rgmii_txd,
    .rgmii_tx_ctl,
    .rgmii_txc,
    .phy_mdc,
    .mdio_out,
    .mdio_oe,
    .mdio_in      (phy_mdio),
    .request_valid,
    .request_length,
    .request_mac,
    .request_ip,
    .request_port,
    .request_address,
    .request_byte,
    .request_done,
    .reply_valid,
    .reply_length,
    .reply_mac,
    .reply_ip,
    .reply_port,
    .reply_address,
    .reply_byte,
    .reply_sent,
    .record_data,
    .record_valid,
    .record_last,
    .record_ready,
    .reg_strobe   (eth_reg_strobe),
    .reg_write    (eth_reg_write),
    .reg_addr     (eth_reg_addr),
    .reg_wdata    (eth_reg_wdata),
    .reg_rdata    (mac_reg_rdata),
    .reg_ack      (mac_reg_ack),
    .reg_error    (mac_reg_error)
  );

  assign phy_mdio = mdio_oe ? mdio_out : 1'bz;

  // Register protocol engine and hub
  logic        request, request_write, request_rmw;
  logic [15:0] request_register;
  logic [31:0] request_data, request_mask;
  logic        hub_busy, reply;
  status_t     reply_status;
  logic [15:0] reply_register;
  logic [31:0] reply_data;

  register_protocol protocol (
    .clk                 (eth_clk),
    .rst                 (rst_eth),
    .request_valid,
    .request_length,
    .request_mac,
    .request_ip,
    .request_port,
    .request_address,
    .request_byte,
    .request_done,
    .reply_valid,
    .reply_length,
    .reply_mac,
    .reply_ip,
    .reply_port,
    .reply_address,
    .reply_byte,
    .reply_sent,
    .hub_request         (request),
    .hub_request_write   (request_write),
    .hub_request_rmw     (request_rmw),
    .hub_request_address (request_register),
    .hub_request_data    (request_data),
    .hub_request_mask    (request_mask),
    .hub_busy,
    .hub_reply           (reply),
    .hub_reply_status    (reply_status),
    .hub_reply_address   (reply_register),
    .hub_reply_data      (reply_data),
    .reg_strobe          (eth_reg_strobe),
    .reg_write           (eth_reg_write),
    .reg_addr            (eth_reg_addr),
    .reg_wdata           (eth_reg_wdata),
    .reg_rdata           (protocol_reg_rdata),
    .reg_ack             (protocol_reg_ack),
    .reg_error           (protocol_reg_error)
  );

  // Target buses in the order oscillator, pipeline, left, right
  localparam int OSC = 0, PIPE = 1, LEFT = 2, RIGHT = 3;

  logic [3:0]       target_clk, target_rst;
  logic [3:0]       target_strobe, target_write, target_ack, target_error;
  logic [3:0][15:0] target_addr;
  logic [3:0][31:0] target_wdata, target_rdata;

  assign target_clk = {right_clk, left_clk, pipe_clk, osc_clk};
  assign target_rst = {rst_right, rst_left, rst_pipe, rst_osc};

  register_hub hub (
    .clk            (eth_clk),
    .rst            (rst_eth),
    .request,
    .request_write,
    .request_rmw,
    .request_address(request_register),
    .request_data,
    .request_mask,
    .busy           (hub_busy),
    .reply,
    .reply_status,
    .reply_address  (reply_register),
    .reply_data,
    .eth_reg_strobe,
    .eth_reg_write,
    .eth_reg_addr,
    .eth_reg_wdata,
    .eth_reg_rdata,
    .eth_reg_ack,
    .eth_reg_error,
    .target_clk,
    .target_rst,
    .target_strobe,
    .target_write,
    .target_addr,
    .target_wdata,
    .target_rdata,
    .target_ack,
    .target_error
  );

  // Ethernet-domain registers
  logic [3:0] front_end_reset;

  register_ethernet eth_registers (
    .clk                (eth_clk),
    .rst                (rst_eth),
    .reg_strobe         (eth_reg_strobe),
    .reg_write          (eth_reg_write),
    .reg_addr           (eth_reg_addr),
    .reg_wdata          (eth_reg_wdata),
    .reg_rdata          (ethernet_reg_rdata),
    .reg_ack            (ethernet_reg_ack),
    .reg_error          (ethernet_reg_error),
    .reset_pipe_request,
    .reset_left_request,
    .reset_right_request,
    .front_end_reset
  );

  // The Ethernet-domain blocks share the local bus, each answering its own addresses
  assign eth_reg_rdata = ethernet_reg_rdata | mac_reg_rdata | protocol_reg_rdata;
  assign eth_reg_ack   = ethernet_reg_ack || mac_reg_ack || protocol_reg_ack;
  assign eth_reg_error = ethernet_reg_error || mac_reg_error || protocol_reg_error;

  // Clock frequencies, in the order of FREQUENCY_BUNCH to FREQUENCY_RECEIVE
  logic [7:0][19:0] frequency;
  logic [7:0]       gate_number;

  clock_frequency frequencies (
    .clk         (osc_clk),
    .rst         (rst_osc),
    .measured_clk({rx_clk, eth_clk, crossing_clk, pipe_clk, right_clk, left_clk, crystal_clk, bunch_clk_p}),
    .frequency,
    .gate_number
  );

  // Oscillator-domain registers and front-end control share the bus
  logic [31:0] osc_reg_rdata, frontend_reg_rdata;
  logic        osc_reg_ack, osc_reg_error, frontend_reg_ack, frontend_reg_error;

  register_oscillator osc_registers (
    .clk            (osc_clk),
    .rst            (rst_osc),
    .reg_strobe     (target_strobe[OSC]),
    .reg_write      (target_write[OSC]),
    .reg_addr       (target_addr[OSC]),
    .reg_wdata      (target_wdata[OSC]),
    .reg_rdata      (osc_reg_rdata),
    .reg_ack        (osc_reg_ack),
    .reg_error      (osc_reg_error),
    .frequency,
    .gate_number,
    .bunch_present,
    .bunch_qualified,
    .select_crystal,
    .pll_locked,
    .bunch_frequency,
    .relock_count,
    .recovery_time,
    .automatic_switching,
    .force_crystal,
    .relock_request
  );

  logic [3:0] scl_low, sda_low;

  frontend_control frontend (
    .clk             (osc_clk),
    .rst             (rst_osc),
    .reg_strobe      (target_strobe[OSC]),
    .reg_write       (target_write[OSC]),
    .reg_addr        (target_addr[OSC]),
    .reg_wdata       (target_wdata[OSC]),
    .reg_rdata       (frontend_reg_rdata),
    .reg_ack         (frontend_reg_ack),
    .reg_error       (frontend_reg_error),
    .scl_low,
    .sda_low,
    .sda_in          (fe_sda),
    .on_bunch_clock,
    .bunch_present,
    .word_valid_async(word_valid),
    .led
  );

  assign target_rdata[OSC] = osc_reg_rdata | frontend_reg_rdata;
  assign target_ack[OSC]   = osc_reg_ack || frontend_reg_ack;
  assign target_error[OSC] = osc_reg_error || frontend_reg_error;

  for (genvar b = 0; b < 4; b++) begin : g_front_end_i2c
    assign fe_scl[b] = scl_low[b] ? 1'b0 : 1'bz;
    assign fe_sda[b] = sda_low[b] ? 1'b0 : 1'bz;
  end

  // Pipeline-domain configuration
  logic [3:0]        frame_delay;
  logic [11:0]       orbit_length;
  logic [1:0]        mark_cycle;
  logic              mark_auto, cm_enable;
  logic [63:0][5:0]  pedestal;
  logic [63:0][7:0]  gain;
  logic [3:0][9:0]   threshold;
  logic [63:0]       strip_disable;

  // Lane sides
  logic              word_strobe;
  logic [83:0]       trigger_word;
  logic [3:0]        word_label;

  logic [15:0][11:0] left_read_data,  right_read_data;
  logic [15:0]       left_read_error, right_read_error;
  logic [11:0]       timing_read_data;
  logic              timing_read_error;
  logic [3:0]        read_address;
  logic              left_ready, right_ready;
  logic [15:0]       left_locked_once, right_locked_once;
  logic              timing_locked;
  logic [15:0]       left_read_locked, right_read_locked;
  logic              timing_read_locked;
  logic [15:0][3:0]  left_write_gray, right_write_gray;
  logic [3:0]        timing_gray;
  logic              mark, left_mark;
  logic [1:0]        output_margin;

  lane_side #(
    .SIDE(0)
  ) left_side (
    .strip_pad     (strip_lane_p[15:0]),
    .timing_pad    (1'b0),
    .trigger_pad   (trigger_lane_p[2:0]),
    .lane_eclk     ({17{left_edge_clk}}),
    .out_eclk      ({3{left_edge_clk}}),
    .sclk          (left_clk),
    .rst_word      (rst_left),
    .rst_config    (rst_left_config),
    .divider_slip  (left_slip),
    .pll_locked    (left_locked),
    .reference_settling_async(reference_settling),
    .select_crystal_async(select_crystal),
    .reg_strobe    (target_strobe[LEFT]),
    .reg_write     (target_write[LEFT]),
    .reg_addr      (target_addr[LEFT]),
    .reg_wdata     (target_wdata[LEFT]),
    .reg_rdata     (target_rdata[LEFT]),
    .reg_ack       (target_ack[LEFT]),
    .reg_error     (target_error[LEFT]),
    .clk_pipe      (pipe_clk),
    .rst_pipe      (rst_pipe),
    .read_address,
    .read_data     (left_read_data),
    .read_error    (left_read_error),
    .read_locked   (left_read_locked),
    .write_gray    (left_write_gray),
    .timing_data   (),
    .timing_error  (),
    .timing_read_locked(),
    .timing_gray   (),
    .timing_lane_locked(),
    .mark          (left_mark),
    .word_strobe,
    .trigger_word  (trigger_word[83:42]),
    .word_valid    (trigger_word[83]),
    .word_label,
    .output_margin (output_margin[0]),
    .phase_ready   (left_ready),
    .partner_ready_async(right_ready),
    .locked_once   (left_locked_once)
  );

  lane_side #(
    .SIDE(1)
  ) right_side (
    .strip_pad     (strip_lane_p[31:16]),
    .timing_pad    (timing_lane_p),
    .trigger_pad   (trigger_lane_p[5:3]),
    .lane_eclk     ({17{right_edge_clk}}),
    .out_eclk      ({3{right_edge_clk}}),
    .sclk          (right_clk),
    .rst_word      (rst_right),
    .rst_config    (rst_right_config),
    .divider_slip  (right_slip),
    .pll_locked    (right_locked),
    .reference_settling_async(reference_settling),
    .select_crystal_async(select_crystal),
    .reg_strobe    (target_strobe[RIGHT]),
    .reg_write     (target_write[RIGHT]),
    .reg_addr      (target_addr[RIGHT]),
    .reg_wdata     (target_wdata[RIGHT]),
    .reg_rdata     (target_rdata[RIGHT]),
    .reg_ack       (target_ack[RIGHT]),
    .reg_error     (target_error[RIGHT]),
    .clk_pipe      (pipe_clk),
    .rst_pipe      (rst_pipe),
    .read_address,
    .read_data     (right_read_data),
    .read_error    (right_read_error),
    .read_locked   (right_read_locked),
    .write_gray    (right_write_gray),
    .timing_data   (timing_read_data),
    .timing_error  (timing_read_error),
    .timing_read_locked,
    .timing_gray,
    .timing_lane_locked(timing_locked),
    .mark,
    .word_strobe,
    .trigger_word  (trigger_word[41:0]),
    .word_valid    (trigger_word[83]),
    .word_label,
    .output_margin (output_margin[1]),
    .phase_ready   (right_ready),
    .partner_ready_async(left_ready),
    .locked_once   (right_locked_once)
  );

  // Frame store read and mark sampler
  logic              read_strobe;
  logic [63:0][5:0]  raw;
  logic [31:0]       lane_error;
  logic [3:0]        command;
  logic [3:0]        read_label;
  logic              timing_flag;
  logic              timing_error;
  logic [11:0]       mark_status;
  logic              mark_seen, mark_margin, mark_error, mark_error_latch, read_placed;
  logic              read_pass, read_skip, read_jump;
  logic              mark_cycle_learned;
  logic [1:0]        mark_cycle_observed;
  logic              left_phase_ready, right_phase_ready, lanes_locked_once;
  logic [32:0]       margin_fault;
  logic              error_clear;

  frame_reader reader (
    .clk                (pipe_clk),
    .rst                (rst_pipe),
    .crossing_phase,
    .frame_delay,
    .mark_cycle,
    .mark_auto,
    .mark_error_clear   (error_clear),
    .left_data          (left_read_data),
    .left_error         (left_read_error),
    .left_locked        (left_read_locked),
    .left_write_gray,
    .right_data         (right_read_data),
    .right_error        (right_read_error),
    .right_locked       (right_read_locked),
    .right_write_gray,
    .timing_data        (timing_read_data),
    .timing_error_in    (timing_read_error),
    .timing_read_locked,
    .timing_write_gray  (timing_gray),
    .timing_locked_async(timing_locked),
    .mark,
    .left_mark,
    .on_bunch_clock_async(on_bunch_clock),
    .reference_settling_async(reference_settling),
    .left_ready_async   (left_ready),
    .right_ready_async  (right_ready),
    .locked_once_async  ({right_locked_once, left_locked_once}),
    .read_address,
    .read_strobe,
    .raw,
    .lane_error,
    .command,
    .timing_flag,
    .timing_error,
    .read_label,
    .crossing_label     (),
    .mark_status,
    .mark_seen,
    .mark_margin,
    .mark_error,
    .mark_error_latch,
    .mark_cycle_learned,
    .mark_cycle_observed,
    .left_phase_ready,
    .right_phase_ready,
    .lanes_locked_once,
    .read_pass,
    .read_skip,
    .read_jump,
    .read_placed,
    .margin_fault
  );

  // A restart of the reads slips the counters against the labels as a mark
  // error does
  logic read_moved;

  assign read_moved = mark_error || read_jump;

  // Crossing control
  logic [11:0] bunch_counter;
  logic        synchronized, crossing_valid;
  logic [15:0] bcr_errors;
  logic [23:0] event_counter;

  crossing_control control (
    .clk                  (pipe_clk),
    .rst                  (rst_pipe),
    .read_strobe,
    .read_pass,
    .command,
    .read_label,
    .orbit_length,
    .on_bunch_clock_async (on_bunch_clock),
    .detector_locked_async(left_locked && right_locked && pipe_locked),
    .left_phase_ready,
    .right_phase_ready   (right_phase_ready && read_placed),
    .lanes_locked_once,
    .timing_locked_async  (timing_locked),
    .mark_error          (read_moved),
    .bunch_counter,
    .synchronized,
    .bcr_errors,
    .event_counter,
    .crossing_valid
  );

  // Trigger pipeline
  /* verilator lint_off UNUSEDSIGNAL */
  logic              shaped_strobe, record_strobe;
  logic [63:0][9:0]  shaped, hit;
  logic [15:0][31:0] record;
  logic [5:0]        record_total;
  /* verilator lint_on UNUSEDSIGNAL */

  trigger_pipeline pipeline (
    .clk           (pipe_clk),
    .rst           (rst_pipe),
    .read_strobe,
    .raw,
    .lane_error,
    .read_label,
    .crossing_number(bunch_counter[6:0]),
    .crossing_valid,
    .pedestal,
    .gain,
    .threshold,
    .strip_disable,
    .cm_enable,
    .word_strobe,
    .trigger_word,
    .word_label,
    .word_valid,
    .shaped_strobe,
    .shaped,
    .hit,
    .record_strobe,
    .record,
    .record_total
  );

  // Pipeline-domain registers and the error handling block share the bus
  logic [31:0] pipe_reg_rdata, error_reg_rdata, monitor_reg_rdata;
  logic        pipe_reg_ack, pipe_reg_error, error_reg_ack, error_reg_error;
  logic        monitor_reg_ack, monitor_reg_error;
  logic [7:0]  trigger_status;

  assign trigger_status = {mark_error_latch, mark_margin, mark_seen, lanes_locked_once,
                           right_phase_ready, left_phase_ready, synchronized, crossing_valid};

  register_pipeline pipe_registers (
    .clk                (pipe_clk),
    .rst                (rst_pipe),
    .rst_config         (rst_pipe_config),
    .reg_strobe         (target_strobe[PIPE]),
    .reg_write          (target_write[PIPE]),
    .reg_addr           (target_addr[PIPE]),
    .reg_wdata          (target_wdata[PIPE]),
    .reg_rdata          (pipe_reg_rdata),
    .reg_ack            (pipe_reg_ack),
    .reg_error          (pipe_reg_error),
    .trigger_status,
    .read_strobe,
    .command,
    .mark_error         (read_moved),
    .read_pass,
    .mark_status,
    .bunch_counter,
    .bcr_errors,
    .event_counter,
    .mark_cycle_learned,
    .mark_cycle_observed,
    .frame_delay,
    .orbit_length,
    .mark_cycle,
    .mark_auto,
    .cm_enable,
    .pedestal,
    .gain,
    .threshold,
    .strip_disable
  );

  // One write to ERROR_CLEAR also clears the mark error latch
  logic        error_result;
  logic [31:0] error_count;

  error_handling errors (
    .clk               (pipe_clk),
    .rst               (rst_pipe),
    .read_strobe,
    .lane_error,
    .timing_error,
    .margin_fault      ({output_margin[1], output_margin[0], margin_fault}),
    .reg_strobe        (target_strobe[PIPE]),
    .reg_write         (target_write[PIPE]),
    .reg_addr          (target_addr[PIPE]),
    .reg_rdata         (error_reg_rdata),
    .reg_ack           (error_reg_ack),
    .reg_error         (error_reg_error),
    .crossing_error    (),
    .error_result,
    .error_count,
    .error_latch       (),
    .error_latch_timing(),
    .global_error      (),
    .clear             (error_clear)
  );

  // Monitoring, registers 0x0500 to 0x05FF
  monitor_histograms monitor (
    .clk          (pipe_clk),
    .rst          (rst_pipe),
    .reg_strobe   (target_strobe[PIPE]),
    .reg_write    (target_write[PIPE]),
    .reg_addr     (target_addr[PIPE]),
    .reg_wdata    (target_wdata[PIPE]),
    .reg_rdata    (monitor_reg_rdata),
    .reg_ack      (monitor_reg_ack),
    .reg_error    (monitor_reg_error),
    .read_strobe,
    .raw,
    .lane_error,
    .timing_error,
    .shaped_strobe,
    .hit,
    .record_strobe,
    .record,
    .record_total
  );

  // Readout, registers 0x0300 to 0x03FF except 0x0307
  logic [31:0] readout_reg_rdata;
  logic        readout_reg_ack, readout_reg_error;

  readout_unit readout (
    .clk          (pipe_clk),
    .rst          (rst_pipe),
    .read_strobe,
    .read_skip,
    .raw,
    .lane_error,
    .timing_error,
    .command,
    .timing_flag,
    .bunch_counter,
    .error_result,
    .error_count,
    .shaped_strobe,
    .shaped,
    .record_strobe,
    .record,
    .record_total,
    .reg_strobe   (target_strobe[PIPE]),
    .reg_write    (target_write[PIPE]),
    .reg_addr     (target_addr[PIPE]),
    .reg_wdata    (target_wdata[PIPE]),
    .reg_rdata    (readout_reg_rdata),
    .reg_ack      (readout_reg_ack),
    .reg_error    (readout_reg_error),
    .eth_clk,
    .eth_rst      (rst_eth),
    .record_data,
    .record_valid,
    .record_last,
    .record_ready
  );

  assign target_rdata[PIPE] = pipe_reg_rdata | error_reg_rdata | monitor_reg_rdata | readout_reg_rdata;
  assign target_ack[PIPE]   = pipe_reg_ack || error_reg_ack || monitor_reg_ack || readout_reg_ack;
  assign target_error[PIPE] = pipe_reg_error || error_reg_error || monitor_reg_error || readout_reg_error;

  // PHY reset
  logic [17:0] phy_reset_count;

  always_ff @(posedge osc_clk)
    if (rst_osc)              phy_reset_count <= '0;
    else if (!(&phy_reset_count)) phy_reset_count <= phy_reset_count + 18'd1;

  // The PHY leaves reset 10.5 ms after power-on
  always_ff @(posedge osc_clk)
    phy_reset_n <= &phy_reset_count;

  always_ff @(posedge eth_clk)
    fe_reset_n <= ~front_end_reset;

endmodule
