// Out-of-context wrapper: the right side's lane_bank with its timing lane, every input and output registered
module lane_bank_timing_ooc #(
  parameter int LANES = 17
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   forget,
  input  logic [LANES-1:0][6:0]  deser,
  input  logic                   first_half,
  input  logic [LANES-1:0]       enable,
  input  logic [LANES-1:0]       realign,
  input  logic [LANES-1:0]       retrain,
  input  logic [LANES-1:0]       phase_reference,
  input  logic                   reference_hold,
  input  logic                   tap_setting_write,
  input  logic [4:0]             tap_setting_lane,
  input  logic [6:0]             tap_setting,
  input  logic [7:0]             retrain_threshold,
  input  logic [7:0]             track_threshold,
  output logic [31:0]            timing_counts,
  output logic [LANES-1:0][2:0]  delay,
  output logic [LANES-1:0][17:0] store,
  output logic [LANES-1:0][3:0]  frame,
  output logic [LANES-1:0][2:0]  lane_status,
  output logic [LANES-1:0][3:0]  offset,
  output logic [LANES-1:0][3:0]  label,
  output logic [LANES-1:0][6:0]  tap,
  input  logic [4:0]             status_lane,
  output logic [44:0]            status
);

  logic                  rst_q, forget_q, first_half_q;
  logic [LANES-1:0][6:0] deser_q;
  logic                  setting_write_q;
  logic [4:0]            setting_lane_q;
  logic [6:0]            setting_q;
  logic [LANES-1:0]      enable_q, realign_q, retrain_q, reference_q;
  logic                  hold_q;
  logic [4:0]            status_lane_q;
  logic [7:0]            threshold_q, track_q;
  logic [15:0]           disagree_d, crc_errors_d;

  always_ff @(posedge clk) begin
    rst_q <= rst; forget_q <= forget; first_half_q <= first_half; deser_q <= deser;
    enable_q <= enable; realign_q <= realign; retrain_q <= retrain; reference_q <= phase_reference;
    hold_q <= reference_hold;
    setting_write_q <= tap_setting_write; setting_lane_q <= tap_setting_lane; setting_q <= tap_setting;
    threshold_q <= retrain_threshold;
    status_lane_q <= status_lane;
    track_q <= track_threshold;
  end

  logic [LANES-1:0]       loadn_d, move_d, direction_d, write_d, locked_store_d, frame_write_d, frame_error_d;
  logic [LANES-1:0]       locked_d, sweeping_d, zeroed_d;
  logic [LANES-1:0][3:0]  store_label_d, offset_d, label_d;
  logic [LANES-1:0][11:0] store_data_d;
  logic [LANES-1:0][1:0]  frame_index_d;
  logic [LANES-1:0][6:0]  tap_d;
  logic [6:0]             first_d, last_d, setting_d;
  logic [7:0]             retrain_count_d;
  logic [15:0]            error_count_d;

  lane_bank #(.LANES(LANES), .TIMING_LANE(LANES - 1)) bank (
    .clk, .rst(rst_q), .forget(forget_q), .deser(deser_q), .first_half({LANES{first_half_q}}),
    .enable(enable_q), .realign(realign_q), .retrain(retrain_q), .phase_reference(reference_q), .reference_hold(hold_q),
    .tap_setting_write(setting_write_q), .tap_setting_lane(setting_lane_q[$clog2(LANES)-1:0]),
    .tap_setting(setting_q), .retrain_threshold(threshold_q), .track_threshold(track_q),
    .delay_loadn(loadn_d), .delay_move(move_d), .delay_direction(direction_d),
    .store_write(write_d), .store_label(store_label_d), .store_data(store_data_d), .store_locked(locked_store_d),
    .frame_write(frame_write_d), .frame_index(frame_index_d), .frame_error(frame_error_d),
    .locked(locked_d), .sweeping(sweeping_d), .zeroed(zeroed_d),
    .offset(offset_d), .label(label_d), .tap(tap_d),
    .status_lane(status_lane_q[$clog2(LANES)-1:0]), .status_tap_setting(setting_d),
    .status_retrain_count(retrain_count_d),
    .status_window_first(first_d), .status_window_last(last_d), .status_error_count(error_count_d),
    .disagree_count(disagree_d), .crc_error_count(crc_errors_d)
  );

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      delay[l]  <= {direction_d[l], move_d[l], loadn_d[l]};
      store[l]  <= {locked_store_d[l], store_data_d[l], store_label_d[l], write_d[l]};
      frame[l]  <= {frame_error_d[l], frame_index_d[l], frame_write_d[l]};
      lane_status[l] <= {zeroed_d[l], sweeping_d[l], locked_d[l]};
    end
    offset <= offset_d; label <= label_d; tap <= tap_d;
    status <= {error_count_d, setting_d, retrain_count_d, last_d, first_d};
    timing_counts <= {disagree_d, crc_errors_d};
  end

endmodule
