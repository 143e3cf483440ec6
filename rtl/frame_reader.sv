// Pipeline-side read of all frame stores at label r = p - FRAME_DELAY.
// Every label is read once and in order. The stores are sampled at the end of
// the pipeline cycle that follows the earlier of the two sides' mark edges,
// which puts the read at a fixed time after the frame writes whatever the
// phase of the word clocks, or later while the reads catch up with a new
// anchor. The timing lane's three command copies are decided by majority
// here, and every lane's write label is checked against r.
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

  input  logic              on_bunch_clock_async,
  input  logic              reference_settling_async,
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
  output logic              read_pass,
  output logic              read_skip,
  output logic              read_jump,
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
    .on_bunch_clock_async, .reference_settling_async,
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

  // Read sequence
  //
  // Labels are read in order, one per read strobe and never less than three
  // cycles apart, because the cluster finder needs its inputs held for three
  // cycles. The anchor only decides when each label is read: slot_address is
  // the label due at the read phase, and read_address the next label in order.
  // A label whose slot came too soon after the last read, or went by, is read
  // late, once three cycles have passed. The reads get back to the anchor by
  // passing over one such label whose timing-lane entry holds no command, and
  // the crossing control and the readout count the passed crossing. A move of
  // the labels by more than one crossing restarts the reads at the anchor and,
  // once reads have been placed since the reset, raises read_jump, which is
  // taken like a mark error.
  //
  // The label and the anchor are taken two cycles early, in pairs, so the
  // slot address never mixes a reloaded label with the offset before the
  // reload. Every three cycles hold exactly one label step, so the label due
  // in the next cycle is that label plus one, less the distance, with no
  // look at the phase. The slot classes are then decided a cycle ahead, for
  // each way read_address can move, so that sample fans out from a few
  // flip-flops.
  logic [3:0] label_before;
  logic [1:0] cycle_before, cycle_earlier, phase_next;
  logic [3:0] distance_less, distance_lesser, distance_mod;
  logic [4:0] distance_sum;
  logic [3:0] natural_next, natural_after, slot_address, slot_after;
  logic [3:0] address_after, address_later, address_before;
  logic [1:0] since_sample;
  logic       read_seen, late, address_held, peek_free, skip_pending, read_settled, placed_once;
  logic [1:0] history_wait;
  logic       read_anchored;
  logic       slot_next, due_next, overdue_next, ahead_next, seen_next;
  logic       due, overdue, ahead, lost, ready;
  logic       sample, pass, restart, advance;

  assign distance_sum = {1'b0, frame_delay} + {1'b0, target_offset};
  assign distance_mod = (distance_sum >= 5'd24) ? 4'(distance_sum - 5'd24) :
                        (distance_sum >= 5'd12) ? 4'(distance_sum - 5'd12) : distance_sum[3:0];
  assign phase_next   = (crossing_phase == 2'd2) ? 2'd0 : crossing_phase + 2'd1;

  always_ff @(posedge clk) begin
    label_before    <= label;
    cycle_earlier   <= target_cycle;
    cycle_before    <= cycle_earlier;
    distance_less   <= (distance_mod == 4'd0) ? 4'd11 : distance_mod - 4'd1;
    distance_lesser <= (distance_mod == 4'd0) ? 4'd10 : (distance_mod == 4'd1) ? 4'd11 : distance_mod - 4'd2;
    natural_next    <= label_sub(label_before, distance_less);
    natural_after   <= label_sub(label_before, distance_lesser);
    slot_address    <= natural_next;
    slot_after      <= natural_after;
  end

  // Slot classes of the next cycle
  assign advance   = sample || pass;
  assign slot_next = phase_next == cycle_before;
  assign seen_next = read_seen || restart;

  always_comb begin
    if (restart) begin
      due_next     = natural_next == slot_after;
      overdue_next = 1'b0;
      ahead_next   = 1'b0;
    end else if (advance) begin
      due_next     = natural_next == address_after;
      overdue_next = natural_next == address_later;
      ahead_next   = natural_next == read_address;
    end else begin
      due_next     = natural_next == read_address;
      overdue_next = natural_next == address_after;
      ahead_next   = natural_next == address_before;
    end
  end

  // A label a crossing late can only be read at once. If the last read is too
  // recent for that, the reads are more than a crossing behind and restart.
  logic ready_next;

  assign ready_next = !sample && since_sample != 2'd0;

  always_ff @(posedge clk)
    if (rst) begin
      due     <= 1'b0;
      overdue <= 1'b0;
      ahead   <= 1'b0;
      lost    <= 1'b0;
    end else begin
      due     <= slot_next && seen_next && due_next;
      overdue <= slot_next && seen_next && overdue_next && ready_next;
      ahead   <= slot_next && seen_next && ahead_next;
      lost    <= slot_next && !(seen_next && (due_next || overdue_next && ready_next || ahead_next));
    end

  assign ready = since_sample == 2'd2;

  assign pass    = read_seen && !lost && late && address_held && peek_free;
  assign sample  = read_seen && !lost && !pass && ready && (due || overdue || late && !ahead);
  assign restart = lost;

  always_ff @(posedge clk) begin
    peek_free    <= !timing_read_locked || majority(timing_data) == 4'd0;
    address_held <= !(sample || pass || restart);

    if (rst) begin
      read_address   <= '0;
      address_after  <= 4'd1;
      address_later  <= 4'd2;
      address_before <= 4'd11;
      read_seen      <= 1'b0;
      late           <= 1'b0;
      skip_pending   <= 1'b0;
      since_sample   <= 2'd2;
      left_applied   <= 1'b0;
      read_settled   <= 1'b0;
      history_wait   <= 2'd0;
      read_anchored  <= 1'b0;
      read_placed    <= 1'b0;
      read_skip      <= 1'b0;
      read_pass      <= 1'b0;
      read_jump      <= 1'b0;
      placed_once    <= 1'b0;
    end else begin
      read_pass <= pass;
      read_jump <= restart && placed_once;
      if (read_placed) placed_once <= 1'b1;

      if (advance || restart) begin
        read_address   <= restart ? slot_after : address_after;
        address_after  <= restart ? label_next(slot_after) : address_later;
        address_later  <= label_next(label_next(restart ? slot_after : address_after));
        address_before <= restart ? slot_address : read_address;
      end

      // A label read at an overdue slot leaves the next one late as well,
      // because that one's slot is the present one
      if (restart) begin
        read_seen <= 1'b1;
        late      <= 1'b0;
      end else if (sample || pass) begin
        late <= sample && overdue;
      end else if (ahead) begin
        late <= 1'b0;
      end else if (due) begin
        late <= 1'b1;
      end

      if (pass)          skip_pending <= 1'b1;
      else if (sample)   skip_pending <= 1'b0;
      if (sample)        read_skip    <= skip_pending;

      // Reads count as placed from the second one at the anchor of the last
      // load of p, and never while late. After a passed or repeated label the
      // shaping and the peak test of the next three crossings see a history
      // that is not the crossings' own, so those three are not placed either.
      if (pass || restart)
        history_wait <= 2'd3;
      else if (sample && history_wait != 2'd0)
        history_wait <= history_wait - 2'd1;

      if (!label_loaded || pass || restart || sample && !due) begin
        read_settled  <= 1'b0;
        read_anchored <= 1'b0;
        read_placed   <= 1'b0;
      end else if (sample) begin
        read_settled  <= 1'b1;
        read_anchored <= read_settled;
        read_placed   <= read_settled && history_wait == 2'd0;
      end

      if (sample) left_applied <= left_anchored;
      since_sample <= sample ? 2'd0 : (since_sample == 2'd2) ? 2'd2 : since_sample + 2'd1;
    end
  end

  logic [31:0][11:0] data;
  logic              timing_locked_read;
  logic [11:0]       timing_payload;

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

  assign margin_check = {33{read_strobe && read_anchored}} & locked_read &
                        {{17{right_phase_ready}}, {16{left_phase_ready}}};

  for (genvar l = 0; l < 33; l++) begin : margins
    margin_monitor #(.LOCAL_WRITES(1'b0)) monitor (
      .clk, .rst,
      .remote_gray(write_gray[l]), .check(margin_check[l]), .local_label(read_label),
      .fault(margin_fault[l])
    );
  end

endmodule
