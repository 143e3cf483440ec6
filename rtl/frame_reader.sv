// Pipeline-side read of all frame stores at label r = p - FRAME_DELAY.
// The stores are sampled at the end of the pipeline cycle that follows the
// earlier of the two sides' mark edges, which puts the read at a fixed time
// after the frame writes whatever the phase of the word clocks. The timing
// lane's three command copies are decided by majority here, and every lane's
// write label is checked against r.
module frame_reader
  import lane_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [1:0]        crossing_phase,

  input  logic [3:0]        frame_delay,
  input  logic [1:0]        mark_cycle,
  input  logic              mark_auto,
  input  logic              mark_error_clear,

  input  logic [15:0][11:0] left_data,
  input  logic [15:0]       left_error,
  input  logic [15:0]       left_locked,
  input  logic [15:0][3:0]  left_write_gray,
  input  logic [15:0][11:0] right_data,
  input  logic [15:0]       right_error,
  input  logic [15:0]       right_locked,
  input  logic [15:0][3:0]  right_write_gray,
  input  logic [11:0]       timing_data,
  input  logic              timing_error_in,
  input  logic              timing_read_locked,
  input  logic [3:0]        timing_write_gray,
  input  logic              timing_locked_async,
  input  logic              mark,
  input  logic              left_mark,

  input  logic              left_ready_async,
  input  logic              right_ready_async,
  input  logic [31:0]       locked_once_async,

  output logic [3:0]        read_address,
  output logic              read_strobe,
  output logic [63:0][5:0]  raw,
  output logic [31:0]       lane_error,
  output logic [3:0]        command,
  output logic              timing_flag,
  output logic              timing_error,
  output logic [3:0]        read_label,

  output logic [3:0]        crossing_label,
  output logic [11:0]       mark_status,
  output logic              mark_seen,
  output logic              mark_margin,
  output logic              mark_error,
  output logic              mark_error_latch,
  output logic              mark_cycle_learned,
  output logic [1:0]        mark_cycle_observed,
  output logic              left_phase_ready,
  output logic              right_phase_ready,
  output logic              lanes_locked_once,
  output logic              read_passed,
  output logic              read_placed,
  output logic [32:0]       margin_fault
);

  // Crossing label p
  logic [3:0] label;
  logic       label_loaded, left_anchored;
  logic       left_ready_sync;
  logic [1:0] target_cycle;
  logic [3:0] target_offset;

  crossing_mark marker (
    .clk, .rst, .crossing_phase,
    .mark_async(mark), .left_mark_async(left_mark), .timing_locked_async,
    .learn_enable(right_phase_ready), .left_enable(left_ready_sync), .learn_freeze(read_strobe && read_label == 4'd0 && command[2]),
    .mark_cycle, .mark_auto, .mark_error_clear,
    .label, .label_coming(),
    .mark_seen, .mark_margin, .mark_error, .mark_error_latch,
    .mark_cycle_learned, .mark_cycle_observed, .mark_status,
    .read_cycle(target_cycle), .read_offset(target_offset), .left_anchored, .label_loaded
  );

  assign crossing_label = label;

  // Status levels from the word-clock domains
  (* async_reg = "true" *) logic [33:0] status_meta, status_sync;

  always_ff @(posedge clk) begin
    status_meta <= {left_ready_async, right_ready_async, locked_once_async};
    status_sync <= status_meta;
  end

  // The left side counts as ready from the first sample at an anchor taken
  // with it
  logic left_applied;

  assign left_ready_sync   = status_sync[33];
  assign left_phase_ready  = left_ready_sync && left_applied;
  assign right_phase_ready = status_sync[32];
  assign lanes_locked_once = &status_sync[31:0];

  // Read phase
  //
  // Every crossing is sampled at the anchor that the marker fixed at its last
  // load, one cycle after the earlier mark edge, where the frame of r has
  // been written on every lane within the skew allowance (see doc/lanes.rst).
  // MARK_CYCLE does not move it. A new anchor is applied at a sample, a sample
  // whose address equals the last one read is skipped, and no sample comes
  // less than three cycles after the last, because the cluster finder needs
  // its inputs held for three cycles. Moving to a later anchor therefore reads
  // every crossing once. Moving to an earlier one, which only a reload can do,
  // passes over one crossing, and read_passed makes the crossing control
  // take the next BCR afresh, as after a mark error. The sample that applies
  // the anchor of a load is still taken at the old one, so reads count as
  // placed (read_placed) only from the sample after it.
  logic [1:0] read_phase;
  logic [3:0] applied_offset;
  logic [3:0] read_distance, distance_less, distance_mod, address_next;
  logic [4:0] distance_sum;
  logic [1:0] since_sample;
  logic       read_repeat, read_seen, read_settled;
  logic       sample;

  // The address of the next cycle comes from this cycle's label, one less
  // distance where the label steps, so the mark reload is not in its path.
  // A reload therefore reaches the address a cycle later, and the anchor
  // applied at the next sample takes its offset back out.
  assign distance_sum = {1'b0, frame_delay} + {1'b0, applied_offset};
  assign distance_mod = (distance_sum >= 5'd24) ? 4'(distance_sum - 5'd24) :
                        (distance_sum >= 5'd12) ? 4'(distance_sum - 5'd12) : distance_sum[3:0];
  assign address_next = label_sub(label, (crossing_phase == 2'd2) ? distance_less : read_distance);

  always_ff @(posedge clk) begin
    read_distance <= distance_mod;
    distance_less <= (distance_mod == 4'd0) ? 4'd11 : distance_mod - 4'd1;

    if (rst) begin
      read_phase     <= target_cycle;
      applied_offset <= target_offset;
      read_address   <= '0;
      read_repeat    <= 1'b0;
      read_seen      <= 1'b0;
      since_sample   <= 2'd2;
      left_applied   <= 1'b0;
      read_passed    <= 1'b0;
      read_settled   <= 1'b0;
      read_placed    <= 1'b0;
    end else begin
      if (!label_loaded) begin
        read_settled <= 1'b0;
        read_placed  <= 1'b0;
      end else if (sample) begin
        read_settled <= 1'b1;
        read_placed  <= read_settled;
      end
      if (sample) begin
        read_phase     <= target_cycle;
        applied_offset <= target_offset;
        left_applied   <= left_anchored;
        read_seen      <= 1'b1;
      end
      read_passed  <= crossing_phase == read_phase && !read_repeat && since_sample != 2'd2;
      since_sample <= sample ? 2'd0 : (since_sample == 2'd2) ? 2'd2 : since_sample + 2'd1;
      read_address <= address_next;
      read_repeat  <= (read_seen || sample) && address_next == (sample ? read_address : read_label);
    end
  end

  logic [31:0][11:0] data;
  logic              timing_locked_read;
  logic [11:0]       timing_payload;

  assign sample = (crossing_phase == read_phase) && !read_repeat && since_sample == 2'd2;

  always_ff @(posedge clk) begin
    read_strobe <= 1'b0;
    if (rst) begin
      read_label         <= '0;
      data               <= '0;
      lane_error         <= '1;
      timing_payload     <= '0;
      timing_locked_read <= 1'b0;
      timing_error       <= 1'b1;
    end else if (sample) begin
      read_strobe        <= 1'b1;
      read_label         <= read_address;
      data               <= {right_data, left_data};
      lane_error         <= {right_error, left_error};
      timing_payload     <= timing_data;
      timing_locked_read <= timing_read_locked;
      timing_error       <= timing_error_in;
    end
  end

  for (genvar l = 0; l < 32; l++) begin : strips
    assign raw[2 * l]     = data[l][11:6];
    assign raw[2 * l + 1] = data[l][5:0];
  end

  // Commands are blocked while the timing lane is not locked
  assign command     = timing_locked_read ? majority(timing_payload) : 4'd0;
  assign timing_flag = !timing_locked_read || !copies_agree(timing_payload);

  // Margin of every frame store
  //
  // The check runs in the cycle after the sample, where the synchronized write
  // label is the one taken a cycle before the sample. A read is safe when the
  // writer had then finished the frame of r (label r with bits 1:0 set) and not
  // yet come round to r again. Only entries of a locked lane on a side that is
  // phase ready are checked, and only reads at the anchor of the last load of
  // p, because any other read is flagged errored or cannot be placed.
  logic [32:0][3:0] write_gray;
  logic [32:0]      locked_read;
  logic [32:0]      margin_check;

  assign write_gray = {timing_write_gray, right_write_gray, left_write_gray};

  always_ff @(posedge clk)
    if (sample) locked_read <= {timing_read_locked, right_locked, left_locked};

  assign margin_check = {33{read_strobe && read_placed}} & locked_read &
                        {{17{right_phase_ready}}, {16{left_phase_ready}}};

  for (genvar l = 0; l < 33; l++) begin : margins
    margin_monitor #(.LOCAL_WRITES(1'b0)) monitor (
      .clk, .rst,
      .remote_gray(write_gray[l]), .check(margin_check[l]), .local_label(read_label),
      .fault(margin_fault[l])
    );
  end

endmodule
