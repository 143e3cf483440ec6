// Out-of-context wrapper: 33 frame stores read by frame_reader, with error handling, inputs and outputs registered
module frame_reader_ooc (
  input  logic              write_clk,
  input  logic              clk,
  input  logic              rst,
  input  logic [1:0]        crossing_phase,
  input  logic [3:0]        frame_delay,
  input  logic [1:0]        mark_cycle,
  input  logic              mark_auto,
  input  logic [32:0]       store_write,
  input  logic [32:0][3:0]  store_label,
  input  logic [32:0][11:0] store_data,
  input  logic [32:0]       store_locked,
  input  logic [32:0]       frame_write,
  input  logic [1:0]        frame_index,
  input  logic [32:0]       frame_error,
  input  logic              timing_locked,
  input  logic              mark,
  input  logic              left_mark,
  input  logic [4:0]        status,
  input  logic [31:0]       locked_once,
  input  logic [1:0]        output_margin,
  input  logic              reg_strobe,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  output logic              read_strobe,
  output logic [63:0][5:0]  raw,
  output logic [31:0]       lane_error,
  output logic [9:0]        timing,
  output logic [31:0]       mark_out,
  output logic [31:0]       reg_rdata,
  output logic [1:0]        reg_done,
  output logic [31:0]       error_count
);

  // Write side
  logic [32:0]       write_q, locked_q, frame_q, error_q;
  logic [32:0][3:0]  label_q;
  logic [32:0][11:0] data_q;
  logic [1:0]        index_q;

  always_ff @(posedge write_clk) begin
    write_q <= store_write; label_q <= store_label; data_q <= store_data; locked_q <= store_locked;
    frame_q <= frame_write; index_q <= frame_index; error_q <= frame_error;
  end

  logic [3:0]        read_address;
  logic [32:0][11:0] read_data;
  logic [32:0]       read_locked, read_error;
  logic [32:0][3:0]  write_gray;

  for (genvar l = 0; l < 33; l++) begin : lane
    frame_store store (
      .clk(write_clk), .rst(1'b0),
      .store_write(write_q[l]), .store_label(label_q[l]), .store_data(data_q[l]), .store_locked(locked_q[l]),
      .frame_write(frame_q[l]), .frame_index(index_q), .frame_error(error_q[l]),
      .read_address, .read_data(read_data[l]), .read_locked(read_locked[l]), .read_error(read_error[l]),
      .write_gray(write_gray[l])
    );
  end

  // Pipeline side
  logic        rst_q, auto_q, timing_locked_q, mark_q, left_mark_q, strobe_q, write_reg_q;
  logic [1:0]  phase_q, cycle_q, output_margin_q;
  logic [3:0]  delay_q;
  logic [4:0]  status_q;
  logic [31:0] once_q;
  logic [15:0] addr_q;

  always_ff @(posedge clk) begin
    rst_q <= rst; phase_q <= crossing_phase; delay_q <= frame_delay; cycle_q <= mark_cycle; auto_q <= mark_auto;
    timing_locked_q <= timing_locked; mark_q <= mark; left_mark_q <= left_mark; status_q <= status; once_q <= locked_once;
    output_margin_q <= output_margin; strobe_q <= reg_strobe; write_reg_q <= reg_write; addr_q <= reg_addr;
  end

  logic              strobe_d, flag_d, terror_d, seen_d, margin_d, merr_d, mlatch_d, learned_d, left_d, right_d, once_d;
  logic              pass_d, skip_d, jump_d, placed_d;
  logic [63:0][5:0]  raw_d;
  logic [31:0]       lane_error_d;
  logic [3:0]        command_d, label_d, crossing_d;
  logic [11:0]       status_d;
  logic [1:0]        observed_d;
  logic [32:0]       margin_fault;
  logic              clear;

  frame_reader reader (
    .clk, .rst(rst_q), .crossing_phase(phase_q), .frame_delay(delay_q),
    .mark_cycle(cycle_q), .mark_auto(auto_q), .mark_error_clear(clear),
    .left_data(read_data[15:0]), .left_error(read_error[15:0]), .left_locked(read_locked[15:0]),
    .left_write_gray(write_gray[15:0]),
    .right_data(read_data[31:16]), .right_error(read_error[31:16]), .right_locked(read_locked[31:16]),
    .right_write_gray(write_gray[31:16]),
    .timing_data(read_data[32]), .timing_error_in(read_error[32]), .timing_read_locked(read_locked[32]),
    .timing_write_gray(write_gray[32]), .timing_locked_async(timing_locked_q), .mark(mark_q), .left_mark(left_mark_q),
    .on_bunch_clock_async(status_q[3]), .reference_settling_async(status_q[4]),
    .left_ready_async(status_q[0]), .right_ready_async(status_q[1]), .locked_once_async(once_q),
    .read_address, .read_strobe(strobe_d), .raw(raw_d), .lane_error(lane_error_d), .command(command_d),
    .timing_flag(flag_d), .timing_error(terror_d), .read_label(label_d), .crossing_label(crossing_d),
    .mark_status(status_d), .mark_seen(seen_d), .mark_margin(margin_d), .mark_error(merr_d),
    .mark_error_latch(mlatch_d), .mark_cycle_learned(learned_d), .mark_cycle_observed(observed_d),
    .left_phase_ready(left_d), .right_phase_ready(right_d), .lanes_locked_once(once_d),
    .read_pass(pass_d), .read_skip(skip_d), .read_jump(jump_d), .read_placed(placed_d),
    .margin_fault
  );

  logic [31:0] rdata_d, count_d;
  logic        ack_d, error_d;

  error_handling errors (
    .clk, .rst(rst_q), .read_strobe(strobe_d), .lane_error(lane_error_d), .timing_error(terror_d),
    .margin_fault({output_margin_q, margin_fault}),
    .reg_strobe(strobe_q), .reg_write(write_reg_q), .reg_addr(addr_q),
    .reg_rdata(rdata_d), .reg_ack(ack_d), .reg_error(error_d),
    .crossing_error(), .error_result(), .error_count(count_d), .error_latch(), .error_latch_timing(),
    .global_error(), .clear
  );

  always_ff @(posedge clk) begin
    read_strobe <= strobe_d; raw <= raw_d; lane_error <= lane_error_d;
    timing <= {command_d, flag_d, terror_d, label_d};
    mark_out <= {crossing_d, status_d, seen_d, margin_d, merr_d, mlatch_d, learned_d, observed_d, left_d, right_d,
                 once_d, pass_d, skip_d, jump_d, placed_d, 2'd0};
    reg_rdata <= rdata_d; reg_done <= {error_d, ack_d}; error_count <= count_d;
  end

endmodule
