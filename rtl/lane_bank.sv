// The lanes of one side: a light tracker per lane and one aligner that searches
// and sweeps for them one lane at a time. Lane TIMING_LANE, if any, is the
// timing-command lane. The sweep count and last window of every lane change
// only while the aligner serves it, and LANE_TAP only by a register write, so
// they are kept here in LUT RAM and read out one lane at a time (status_lane)
// for the registers. The errored-frame counts live in LUT RAM as well and are
// brought up to date by one adder that visits a lane per cycle.
module lane_bank
  import lane_pkg::*;
#(
  parameter int LANES       = 16,
  parameter int TIMING_LANE = -1,
  localparam int LANE_BITS  = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   forget,

  input  logic [LANES-1:0][6:0]  deser,
  input  logic [LANES-1:0]       first_half,

  input  logic [LANES-1:0]       enable,
  input  logic [LANES-1:0]       realign,
  input  logic [LANES-1:0]       retrain,
  input  logic [LANES-1:0]       phase_reference,
  input  logic                   reference_hold,
  input  logic                   tap_setting_write,
  input  logic [LANE_BITS-1:0]   tap_setting_lane,
  input  logic [6:0]             tap_setting,
  input  logic [7:0]             retrain_threshold,
  input  logic [7:0]             track_threshold = 8'd2,

  output logic [LANES-1:0]       delay_loadn,
  output logic [LANES-1:0]       delay_move,
  output logic [LANES-1:0]       delay_direction,

  output logic [LANES-1:0]       store_write,
  output logic [LANES-1:0][3:0]  store_label,
  output logic [LANES-1:0][11:0] store_data,
  output logic [LANES-1:0]       store_locked,
  output logic [LANES-1:0]       frame_write,
  output logic [LANES-1:0][1:0]  frame_index,
  output logic [LANES-1:0]       frame_error,

  output logic [LANES-1:0]       locked,
  output logic [LANES-1:0]       sweeping,
  output logic [LANES-1:0]       zeroed,
  output logic [LANES-1:0][3:0]  offset,
  output logic [LANES-1:0][3:0]  label,
  output logic [LANES-1:0][6:0]  tap,

  input  logic [LANE_BITS-1:0]   status_lane,
  output logic [6:0]             status_tap_setting,
  output logic [7:0]             status_retrain_count,
  output logic [6:0]             status_window_first,
  output logic [6:0]             status_window_last,
  output logic [15:0]            status_error_count,

  output logic [15:0]            disagree_count,
  output logic [15:0]            crc_error_count
);

  // Word parity, crossing count and retrain limit shared by the trackers
  // The trackers time their retry by the wrap of this count, so it must be as
  // long as SWEEP_RETRY.
  logic       parity;
  logic [9:0] crossing_count, crossing_next;
  logic [7:0] retrain_limit;
  logic       retrain_off;

  if (SWEEP_RETRY != 1024) begin : retry_check
    $error("lane_bank: the crossing count must wrap after SWEEP_RETRY crossings");
  end

  // The next count is a register of its own, because an adder in front of the
  // trackers' retry compares made the worst path of the right bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      parity         <= 1'b0;
      crossing_count <= '0;
      crossing_next  <= 10'd1;
    end else begin
      parity <= ~parity;
      if (first_half[0]) begin
        crossing_count <= crossing_next;
        crossing_next  <= crossing_next + 10'd1;
      end
    end
    retrain_limit <= retrain_threshold - 8'd1;
    retrain_off   <= (retrain_threshold == 8'd0);
  end

  // Aligner, counting crossings on lane 0 because every lane of a side has the same first_half
  logic [LANES-1:0] request, request_sweep, holding, step_idle, serve;
  logic             handoff, aligner_sweeping, tap_load, tap_write, sweep_count, window_write, retry, requeue;
  logic             prepare;
  logic [LANE_BITS-1:0] served_lane;
  logic [6:0]       commission_served;
  logic [2:0]       prepare_index;
  logic [1:0]       handoff_frame;
  logic [6:0]       aligner_target, aligner_first, aligner_last;

  lane_aligner #(.LANES(LANES)) aligner (
    .clk, .rst,
    .deser, .first_half(first_half[0]), .request, .request_sweep, .holding, .realign, .retrain,
    .phase_reference, .reference_hold, .commission_served, .step_idle,
    .serve, .served_lane, .prepare, .prepare_index, .handoff, .handoff_frame, .sweeping(aligner_sweeping),
    .tap_load, .tap_write, .tap_target(aligner_target), .sweep_count,
    .window_write, .window_first(aligner_first), .window_last(aligner_last), .retry, .requeue
  );

  // Trackers
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][15:0] lane_disagree, lane_crc_errors;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]       frame_errored;

  for (genvar l = 0; l < LANES; l++) begin : lane
    lane_tracker #(.TIMING(l == TIMING_LANE)) tracker (
      .clk, .rst, .forget, .parity, .crossing_count, .crossing_next,
      .deser(deser[l]), .first_half(first_half[l]),
      .enable(enable[l]), .realign(realign[l]), .retrain(retrain[l]),
      .tap_setting_write(tap_setting_write && tap_setting_lane == LANE_BITS'(l)), .tap_setting,
      .retrain_limit, .retrain_off, .track_threshold,
      .request(request[l]), .request_sweep(request_sweep[l]), .holding(holding[l]),
      .step_idle(step_idle[l]), .serve(serve[l]),
      .prepare, .prepare_index, .handoff, .handoff_frame, .aligner_sweeping,
      .tap_load, .tap_write, .aligner_target, .retry, .requeue,
      .delay_loadn(delay_loadn[l]), .delay_move(delay_move[l]), .delay_direction(delay_direction[l]),
      .store_write(store_write[l]), .store_label(store_label[l]), .store_data(store_data[l]),
      .store_locked(store_locked[l]),
      .frame_write(frame_write[l]), .frame_index(frame_index[l]), .frame_error(frame_error[l]),
      .locked(locked[l]), .sweeping(sweeping[l]), .zeroed(zeroed[l]),
      .offset(offset[l]), .label(label[l]), .tap(tap[l]),
      .frame_errored(frame_errored[l]),
      .disagree_count(lane_disagree[l]), .crc_error_count(lane_crc_errors[l])
    );
  end

  // LANE_TAP
  // One copy is read by the aligner for the lane it serves and one for the
  // registers. A lane never written since configuration reads the reset value.
  logic [6:0]       served_settings [LANES];
  logic [6:0]       settings [LANES];
  /* verilator lint_off PROCASSINIT */
  logic [LANES-1:0] setting_written = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (tap_setting_write) begin
      served_settings[tap_setting_lane] <= tap_setting;
      settings[tap_setting_lane]        <= tap_setting;
    end
  end

  always_ff @(posedge clk) begin
    if (forget)                 setting_written <= '0;
    else if (tap_setting_write) setting_written[tap_setting_lane] <= 1'b1;
  end

  assign commission_served  = setting_written[served_lane] ? served_settings[served_lane] : LANE_TAP_RESET;
  assign status_tap_setting = setting_written[status_lane] ? settings[status_lane] : LANE_TAP_RESET;

  // Sweep count and window
  // A lane takes the aligner's commands only while it holds its request, so
  // the writes are gated the same way. The first sweep after a reset writes a
  // count of 1 and clears the window, and a lane that has not swept reads 0.
  logic [7:0]       served_counts [LANES];
  logic [7:0]       counts [LANES];
  logic [13:0]      windows [LANES];
  logic [LANES-1:0] swept;
  logic             count_write, window_take, window_clear;
  logic [7:0]       served_count;

  assign count_write  = sweep_count && |(serve & holding);
  assign window_take  = window_write && |(serve & holding);
  assign window_clear = count_write && !swept[served_lane];
  assign served_count = !swept[served_lane] ? 8'd1 :
                        (served_counts[served_lane] == 8'hFF) ? 8'hFF : served_counts[served_lane] + 8'd1;

  always_ff @(posedge clk) begin
    if (count_write) begin
      served_counts[served_lane] <= served_count;
      counts[served_lane]        <= served_count;
    end
    if (window_take || window_clear) windows[served_lane] <= window_take ? {aligner_last, aligner_first} : 14'd0;
  end

  always_ff @(posedge clk) begin
    if (rst)              swept <= '0;
    else if (count_write) swept[served_lane] <= 1'b1;
  end

  assign status_retrain_count = swept[status_lane] ? counts[status_lane] : 8'd0;
  assign {status_window_last, status_window_first} = swept[status_lane] ? windows[status_lane] : 14'd0;

  // Errored-frame counts
  // Every lane notes its errored frames in a pending count, and one adder
  // visits a lane per cycle, adds its pending count to the LUT RAM entry and
  // clears it. A lane ends at most one frame in 8 cycles, so it gathers at
  // most 3 between two visits LANES cycles apart (LANES <= 24), and 2 bits
  // hold them. LANE_ERRORS therefore lags the lane by up to LANES + 1 cycles.
  // The first round after a reset writes the pending counts alone, and the
  // registers read 0 until it ends.
  logic [LANES-1:0][1:0] errors_pending;
  logic [LANE_BITS-1:0]  count_lane;
  logic                  counts_clearing;
  logic [15:0]           error_counts [LANES];
  logic [15:0]           error_counts_read [LANES];
  logic [16:0]           count_sum;
  logic [15:0]           count_value;

  if (LANES > 24) begin : pending_check
    $error("lane_bank: two pending bits hold the errors of at most 24 cycles");
  end

  assign count_sum   = {1'b0, error_counts[count_lane]} + 17'(errors_pending[count_lane]);
  assign count_value = counts_clearing ? 16'(errors_pending[count_lane]) :
                       count_sum[16]   ? 16'hFFFF : count_sum[15:0];

  always_ff @(posedge clk) begin
    error_counts[count_lane]      <= count_value;
    error_counts_read[count_lane] <= count_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_lane      <= '0;
      counts_clearing <= 1'b1;
    end else if (count_lane == LANE_BITS'(LANES - 1)) begin
      count_lane      <= '0;
      counts_clearing <= 1'b0;
    end else begin
      count_lane <= count_lane + 1'b1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : pending
    always_ff @(posedge clk) begin
      if (rst)                              errors_pending[l] <= '0;
      else if (count_lane == LANE_BITS'(l)) errors_pending[l] <= 2'(frame_errored[l]);
      else                                  errors_pending[l] <= errors_pending[l] + 2'(frame_errored[l]);
    end
  end

  assign status_error_count = counts_clearing ? 16'd0 : error_counts_read[status_lane];

  if (TIMING_LANE >= 0) begin : timing
    assign disagree_count  = lane_disagree[TIMING_LANE];
    assign crc_error_count = lane_crc_errors[TIMING_LANE];
  end else begin : no_timing
    assign disagree_count  = '0;
    assign crc_error_count = '0;
  end

endmodule
