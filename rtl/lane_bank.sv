// The lanes of one side: a light tracker per lane and one aligner that searches
// and sweeps for them one lane at a time. Lane TIMING_LANE, if any, is the
// timing-command lane.
module lane_bank
  import lane_pkg::*;
#(
  parameter int LANES       = 16,
  parameter int TIMING_LANE = -1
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
  input  logic [LANES-1:0][6:0]  commission_tap,
  input  logic [LANES-1:0][7:0]  retrain_threshold,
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
  output logic [LANES-1:0][7:0]  retrain_count,
  output logic [LANES-1:0][15:0] error_count,
  output logic [LANES-1:0][6:0]  window_first,
  output logic [LANES-1:0][6:0]  window_last,

  output logic [15:0]            disagree_count,
  output logic [15:0]            crc_error_count
);

  // Word parity and crossing count shared by the trackers
  logic       parity;
  logic [9:0] crossing_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity         <= 1'b0;
      crossing_count <= '0;
    end else begin
      parity <= ~parity;
      if (first_half[0]) crossing_count <= crossing_count + 10'd1;
    end
  end

  // Aligner, counting crossings on lane 0 because every lane of a side has the same first_half
  logic [LANES-1:0] request, request_sweep, holding, step_idle, serve;
  logic             handoff, aligner_sweeping, tap_load, tap_write, sweep_count, window_write, retry, requeue;
  logic             prepare;
  logic [2:0]       prepare_index;
  logic [1:0]       handoff_frame;
  logic [6:0]       aligner_target, aligner_first, aligner_last;

  lane_aligner #(.LANES(LANES)) aligner (
    .clk, .rst,
    .deser, .first_half(first_half[0]), .request, .request_sweep, .holding, .realign, .retrain,
    .phase_reference, .commission_tap, .step_idle,
    .serve, .prepare, .prepare_index, .handoff, .handoff_frame, .sweeping(aligner_sweeping),
    .tap_load, .tap_write, .tap_target(aligner_target), .sweep_count,
    .window_write, .window_first(aligner_first), .window_last(aligner_last), .retry, .requeue
  );

  // Trackers
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][15:0] lane_disagree, lane_crc_errors;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar l = 0; l < LANES; l++) begin : lane
    lane_tracker #(.TIMING(l == TIMING_LANE)) tracker (
      .clk, .rst, .forget, .parity, .crossing_count,
      .deser(deser[l]), .first_half(first_half[l]),
      .enable(enable[l]), .realign(realign[l]), .retrain(retrain[l]),
      .commission_tap(commission_tap[l]), .retrain_threshold(retrain_threshold[l]), .track_threshold,
      .request(request[l]), .request_sweep(request_sweep[l]), .holding(holding[l]),
      .step_idle(step_idle[l]), .serve(serve[l]),
      .prepare, .prepare_index, .handoff, .handoff_frame, .aligner_sweeping,
      .tap_load, .tap_write, .aligner_target, .sweep_count,
      .window_write, .aligner_first, .aligner_last, .retry, .requeue,
      .delay_loadn(delay_loadn[l]), .delay_move(delay_move[l]), .delay_direction(delay_direction[l]),
      .store_write(store_write[l]), .store_label(store_label[l]), .store_data(store_data[l]),
      .store_locked(store_locked[l]),
      .frame_write(frame_write[l]), .frame_index(frame_index[l]), .frame_error(frame_error[l]),
      .locked(locked[l]), .sweeping(sweeping[l]), .zeroed(zeroed[l]),
      .offset(offset[l]), .label(label[l]), .tap(tap[l]),
      .retrain_count(retrain_count[l]), .error_count(error_count[l]),
      .window_first(window_first[l]), .window_last(window_last[l]),
      .disagree_count(lane_disagree[l]), .crc_error_count(lane_crc_errors[l])
    );
  end

  if (TIMING_LANE >= 0) begin : timing
    assign disagree_count  = lane_disagree[TIMING_LANE];
    assign crc_error_count = lane_crc_errors[TIMING_LANE];
  end else begin : no_timing
    assign disagree_count  = '0;
    assign crc_error_count = '0;
  end

endmodule
