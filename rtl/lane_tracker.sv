// Word path of one lane whose alignment and sweep are done by lane_aligner.
// Once the aligner hands over an offset and a label, we take the word at that
// offset, check every frame's A pattern and CRC, write the frame store and count
// errors in retrain windows. The bank keeps the lane's sweep count, window,
// LANE_TAP and errored-frame count. A word is built from two 7-bit halves, each
// selected in the cycle its last bit arrives. The lane asks the aligner again
// when it loses alignment, must retrain, or is enabled. With TIMING set the lane
// carries the timing commands: it never sweeps on errors, counts untrusted
// crossings and CRC errors, and follows drift one tap at a time.
module lane_tracker
  import lane_pkg::*;
#(
  parameter bit TIMING = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        forget,
  input  logic        parity,
  input  logic [9:0]  crossing_count,
  input  logic [9:0]  crossing_next,

  input  logic [6:0]  deser,
  input  logic        first_half,

  input  logic        enable,
  input  logic        realign,
  input  logic        retrain,
  input  logic        tap_setting_write,
  input  logic [6:0]  tap_setting,
  input  logic [7:0]  retrain_limit,
  input  logic        retrain_off,
  input  logic [7:0]  track_threshold,

  // Aligner
  output logic        request,
  output logic        request_sweep,
  output logic        holding,
  output logic        step_idle,
  input  logic        serve,
  input  logic        prepare,
  input  logic [2:0]  prepare_index,
  input  logic        handoff,
  input  logic [1:0]  handoff_frame,
  input  logic        aligner_sweeping,
  input  logic        tap_load,
  input  logic        tap_write,
  input  logic [6:0]  aligner_target,
  input  logic        retry,
  input  logic        requeue,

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
  output logic        frame_errored,

  output logic [15:0] disagree_count,
  output logic [15:0] crc_error_count
);

  typedef enum logic [2:0] {RESTORE, IDLE, WAIT, SERVED, LOCKED, RETRY_WAIT} state_t;

  state_t state;
  logic   tick;
  logic   served, taken;

  assign tick   = first_half;
  assign served = serve && (state == WAIT || state == SERVED);
  assign taken  = served && handoff;

  // Word assembly
  // The oldest bit of the previous deser word never starts a word
  logic [6:1]  deser_previous;
  logic [12:0] recent;

  always_ff @(posedge clk) deser_previous <= deser[6:1];

  assign recent = {deser, deser_previous};

  // Delay line stepping
  // A strip lane only moves up from a load to 0, so its DIRECTION stays low, and
  // a sweep ends with a load and a climb to the chosen tap. The timing lane also
  // steps down while it follows drift, and then holds DIRECTION for a cycle
  // before it raises MOVE.
  logic [6:0] tap_target;
  logic       load_request;
  logic       step_down;

  always_ff @(posedge clk) begin
    if (rst || load_request) begin
      delay_loadn <= !load_request;
      delay_move  <= 1'b0;
      tap         <= 7'd0;
      if (rst) step_down <= 1'b0;
    end else begin
      delay_loadn <= 1'b1;
      if (delay_move) begin
        delay_move <= 1'b0;
        tap        <= step_down ? tap - 7'd1 : tap + 7'd1;
      end else if (delay_loadn && tap != tap_target) begin
        if (TIMING && step_down != (tap_target < tap)) step_down <= (tap_target < tap);
        else                                           delay_move <= 1'b1;
      end
    end
  end

  assign delay_direction = TIMING && step_down;
  assign step_idle       = delay_loadn && !delay_move && !load_request && (tap == tap_target);

  // The last good tap survives a word-clock reset, so that a relock starts
  // from it. Only configuration and the configuration reset clear it. Until
  // the lane has a good tap, good_tap follows LANE_TAP, whose only copy is
  // otherwise the bank's LUT RAM.
  /* verilator lint_off PROCASSINIT */
  logic [6:0] good_tap   = LANE_TAP_RESET;
  logic       good_valid = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // Locked word path
  // While served, the halves are selected at the aligner's candidate, so that the
  // first word after the hand-off is complete.
  logic [2:0]  locked_index;
  logic        locked_parity;
  logic [6:0]  half, half_previous;
  logic [13:0] locked_word;
  logic        word_cycle;
  logic [3:0]  current_label, label_now, word_label;
  logic        locked_cycle, frame_end;
  logic [3:0]  frame_crc, frame_crc_new;
  logic [2:0]  frame_c_bits;
  logic        frame_a_error;
  logic        frame_crc_bad, frame_a_bad, end_a_bad, frame_bad;
  logic [1:0]  loss_count;
  logic        lose_lock;

  // Shift in three stages of two-way selects, which maps to fewer LUTs than
  // a seven-way select per bit
  logic [9:0] shift_four;
  logic [7:0] shift_two;
  logic [6:0] shift_one;

  always_comb begin
    shift_four = locked_index[2] ? {1'b0, recent[12:4]} : recent[9:0];
    shift_two  = locked_index[1] ? shift_four[9:2] : shift_four[7:0];
    shift_one  = locked_index[0] ? shift_two[7:1] : shift_two[6:0];
    for (int i = 0; i < 7; i++) half[6 - i] = shift_one[i];
  end

  always_ff @(posedge clk) half_previous <= half;

  assign locked_word   = {half_previous, half};
  assign label_now     = taken ? {handoff_frame, 2'b11} : current_label;
  assign locked_cycle  = (state == LOCKED) && (parity == locked_parity);
  assign word_cycle    = taken || locked_cycle;
  assign word_label    = label_next(label_now);

  // A frame never ends on the hand-off word, and the A bit of a last word is
  // always 0, so the frame-end checks are kept free of the hand-off and the label.
  // The CRC is cleared after each last word and while unlocked instead of at each
  // first word, for the same reason.
  assign frame_end     = locked_cycle && (current_label[1:0] == 2'd2);
  assign frame_crc_new = crc4_step(frame_crc, locked_word[13:2]);
  assign frame_crc_bad = frame_crc_new != {frame_c_bits, locked_word[0]};
  assign frame_a_bad   = frame_a_error || (locked_word[1] != a_bit(word_label));
  assign end_a_bad     = frame_a_error || locked_word[1];
  assign frame_bad     = frame_crc_bad || end_a_bad;
  assign lose_lock     = frame_end && end_a_bad && (loss_count == 2'(LOSS_FRAMES - 1));

  // Frame store writes
  // Each register below is cleared or set in its own block, with the clear
  // ahead of the load, so that the clear maps to the flip-flop's LSR. The
  // free-running writes while unlocked never meet a word cycle.
  logic unlocked_tick, unlocked_frame;

  assign unlocked_tick  = !word_cycle && state != LOCKED && tick;
  assign unlocked_frame = unlocked_tick && (word_label[1:0] == 2'd3);
  assign store_label    = current_label;
  assign zeroed         = frame_error;

  always_ff @(posedge clk) begin
    store_write <= !rst && (word_cycle || unlocked_tick);
    frame_write <= !rst && (frame_end || unlocked_frame);

    if (rst || unlocked_tick) begin
      store_data   <= '0;
      store_locked <= 1'b0;
    end else if (word_cycle) begin
      store_data   <= locked_word[13:2];
      store_locked <= 1'b1;
    end

    if (rst)                                frame_index <= '0;
    else if (frame_end || unlocked_frame)   frame_index <= word_label[3:2];

    if (rst || unlocked_frame) frame_error <= 1'b1;
    else if (frame_end)        frame_error <= frame_bad;
  end

  // Frame checks, restarted with every lock
  // The hand-off word is the first word of a frame and is checked, although
  // the state is not yet LOCKED.
  always_ff @(posedge clk) begin
    if (rst || (state != LOCKED && !taken) || frame_end) begin
      frame_crc     <= '0;
      frame_a_error <= 1'b0;
    end else if (word_cycle) begin
      frame_crc     <= frame_crc_new;
      frame_a_error <= frame_a_bad;
    end

    if (rst || state != LOCKED) loss_count <= '0;
    else if (frame_end)         loss_count <= end_a_bad ? loss_count + 2'd1 : 2'd0;
  end

  assign frame_errored = frame_end && frame_bad;

  // Retrain window, against the bank's threshold less one
  // The last frame of a window clears the error count in the reset term, so
  // that the clear maps to the flip-flops' LSR and not to LUTs behind the load.
  logic [7:0] window_frames, window_errors;
  logic       window_end, retrain_due;

  assign window_end  = frame_end && (window_frames == 8'(RETRAIN_WINDOW - 1));
  assign retrain_due = !TIMING && frame_end && frame_bad && !retrain_off && (window_errors >= retrain_limit);

  always_ff @(posedge clk) begin
    if (rst || state != LOCKED) window_frames <= '0;
    else if (frame_end)         window_frames <= window_frames + 8'd1;

    if (rst || state != LOCKED || window_end) window_errors <= '0;
    else if (frame_end && frame_bad)          window_errors <= window_errors + 8'd1;
  end

  // Drift tracking of the timing lane
  // A window of 4,096 crossings holds at most 5,120 soft errors, one untrusted
  // word per crossing and one CRC error per frame, so 13 bits never overflow.
  logic [11:0] track_timer;
  logic [12:0] soft_count, soft_previous;
  logic        stepped_previous, track_up, track_step, track_direction_up;
  logic [1:0]  soft_add;

  always_comb begin
    track_direction_up = track_up;
    if (stepped_previous && soft_count > soft_previous) track_direction_up = !track_up;
    if (track_direction_up && tap == 7'd127) track_direction_up = 1'b0;
    if (!track_direction_up && tap == 7'd0)  track_direction_up = 1'b1;
    soft_add = 2'(word_cycle && !copies_agree(locked_word[13:2])) + 2'(frame_end && frame_crc_bad);
  end

  assign track_step = TIMING && (state == LOCKED) && tick && (track_timer == 12'(TRACK_WINDOW - 1)) &&
                      (soft_count > {5'd0, track_threshold});

  // Retry after a sweep without a window, timed on the bank's crossing count.
  // The wait ends 1,023 crossings on, where the next count equals the one at the retry.
  logic [9:0] retry_start;

  // Lane control
  always_ff @(posedge clk) begin
    load_request <= 1'b0;

    if (forget) good_valid <= 1'b0;

    if (rst) begin
      state          <= RESTORE;
      load_request   <= 1'b1;
      tap_target     <= forget ? LANE_TAP_RESET : good_tap;
      request_sweep  <= 1'b0;
      current_label  <= '0;
      locked_index   <= '0;
      locked_parity  <= 1'b0;
      offset         <= '0;
      frame_c_bits   <= '0;
      retry_start    <= '0;
      track_timer    <= '0;
      soft_count     <= '0;
      soft_previous  <= '0;
      stepped_previous <= 1'b0;
      track_up       <= 1'b1;
      disagree_count <= '0;
      crc_error_count <= '0;
    end else begin

      if (word_cycle || unlocked_tick) current_label <= word_label;

      if (word_cycle) begin
        offset       <= {1'b0, locked_index} + (first_half ? 4'd0 : 4'd7);
        frame_c_bits <= {frame_c_bits[1:0], locked_word[0]};
      end

      // Timing commands and drift
      if (TIMING) begin
        if (word_cycle && !copies_agree(locked_word[13:2]) && disagree_count != 16'hFFFF)
          disagree_count <= disagree_count + 16'd1;
        if (frame_end && frame_crc_bad && crc_error_count != 16'hFFFF)
          crc_error_count <= crc_error_count + 16'd1;

        if (state != LOCKED) begin
          track_timer <= '0;
          soft_count  <= '0;
        end else begin
          if (tick) track_timer <= track_timer + 12'd1;
          if (tick && track_timer == 12'(TRACK_WINDOW - 1)) begin
            soft_previous    <= soft_count;
            stepped_previous <= track_step;
            soft_count       <= '0;
            if (track_step) begin
              track_up   <= track_direction_up;
              tap_target <= track_direction_up ? tap + 7'd1 : tap - 7'd1;
            end
          end else begin
            soft_count <= soft_count + 13'(soft_add);
          end
        end
      end

      // Aligner commands
      if (served) begin
        if (prepare && !handoff) locked_index <= prepare_index;
        if (tap_load)  load_request <= 1'b1;
        if (tap_write) tap_target   <= aligner_target;
      end

      case (state)
        RESTORE: begin
          if (step_idle) state <= IDLE;
        end

        IDLE: begin
          if (enable) begin
            state         <= WAIT;
            request_sweep <= 1'b0;
          end
        end

        WAIT: begin
          if (serve) state <= SERVED;
        end

        SERVED: begin
          if (taken) begin
            state         <= LOCKED;
            locked_parity <= parity;
            good_valid    <= !forget;
          end else if (serve && retry) begin
            state       <= RETRY_WAIT;
            retry_start <= crossing_count;
          end else if (serve && requeue) begin
            state         <= WAIT;
            request_sweep <= 1'b1;
          end else if (!serve) begin
            state <= WAIT;
          end
        end

        LOCKED: begin
          if (lose_lock) begin
            state         <= WAIT;
            request_sweep <= 1'b0;
          end else if (retrain_due) begin
            state         <= WAIT;
            request_sweep <= 1'b1;
          end
        end

        RETRY_WAIT: begin
          if (tick && crossing_next == retry_start) begin
            state         <= WAIT;
            request_sweep <= 1'b1;
          end
        end

        default: state <= RESTORE;
      endcase

      // Requests from the side. The aligner takes those of the lane it serves.
      if (state != RESTORE) begin
        if (!enable) begin
          if (!sweeping) state <= IDLE;
        end else if (retrain && !served) begin
          state         <= WAIT;
          request_sweep <= 1'b1;
        end else if (realign && state == LOCKED) begin
          state         <= WAIT;
          request_sweep <= 1'b0;
        end
      end
    end
  end

  // Good tap
  always_ff @(posedge clk) begin
    if (forget)                                good_tap <= LANE_TAP_RESET;
    else if (!rst && state == SERVED && taken) good_tap <= tap;
    else if (tap_setting_write && !good_valid) good_tap <= tap_setting;
  end

  assign request  = (state == WAIT) && !serve;
  assign holding  = (state == WAIT) || (state == SERVED);
  assign locked   = (state == LOCKED) || taken;
  assign label    = label_now;
  assign sweeping = ((state == WAIT) && request_sweep) || (served && aligner_sweeping);

endmodule
