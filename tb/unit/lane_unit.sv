// One lane on its own lane_bank, with the ports of the lane_receiver reference model
module lane_unit
  import lane_pkg::*;
#(
  parameter bit TIMING = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        forget,

  input  logic [6:0]  deser,
  input  logic        first_half,

  input  logic        enable,
  input  logic        realign,
  input  logic        retrain,
  input  logic        phase_reference,
  input  logic        reference_hold,
  input  logic [6:0]  commission_tap,
  input  logic [7:0]  retrain_threshold,
  input  logic [7:0]  track_threshold,

  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,

  output logic        store_write,
  output logic [3:0]  store_label,
  output logic [11:0] store_data,
  output logic        store_locked,
  output logic        frame_write,
  output logic [1:0]  frame_index,
  output logic        frame_error,

  output logic        locked,
  output logic        sweeping,
  output logic        zeroed,
  output logic [3:0]  offset,
  output logic [3:0]  label,
  output logic [6:0]  tap,
  output logic [7:0]  retrain_count,
  output logic [15:0] error_count,
  output logic [6:0]  window_first,
  output logic [6:0]  window_last,

  output logic        command_valid,
  output logic [3:0]  command,
  output logic        command_trusted,
  output logic [15:0] disagree_count,
  output logic [15:0] crc_error_count
);

  // LANE_TAP is written whenever the testbench changes commission_tap
  logic [6:0] tap_written = LANE_TAP_RESET;
  logic       tap_write;

  assign tap_write = (commission_tap != tap_written);

  always @(posedge clk) if (tap_write) tap_written <= commission_tap;

  lane_bank #(.LANES(1), .TIMING_LANE(TIMING ? 0 : -1)) bank (
    .clk, .rst, .forget, .deser, .first_half,
    .enable, .realign, .retrain, .phase_reference, .reference_hold,
    .tap_setting_write(tap_write), .tap_setting_lane(1'b0), .tap_setting(commission_tap),
    .retrain_threshold, .track_threshold,
    .delay_loadn, .delay_move, .delay_direction,
    .store_write, .store_label, .store_data, .store_locked, .frame_write, .frame_index, .frame_error,
    .locked, .sweeping, .zeroed, .offset, .label, .tap,
    .status_lane(1'b0), .status_tap_setting(), .status_retrain_count(retrain_count),
    .status_window_first(window_first), .status_window_last(window_last), .status_error_count(error_count),
    .disagree_count, .crc_error_count
  );

  // Commands as the pipeline decides them from the store
  assign command_valid   = TIMING && store_write;
  assign command         = store_locked ? majority(store_data) : 4'd0;
  assign command_trusted = store_locked && copies_agree(store_data);

endmodule
