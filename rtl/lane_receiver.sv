// Reference model of one lane receiver for the unit tests, no longer part of the
// design: every lane of a side, the timing lane included, is served by the one
// aligner of its lane_bank. The model searches and sweeps on its own, tap by tap,
// and the bank's lanes are compared with it word for word once both are locked.
module lane_receiver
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

  typedef enum logic [3:0] {
    RESTORE, IDLE, SETTLE, SEARCH, LOCKED,
    SWEEP_START, SWEEP_SETTLE, SWEEP_WATCH, SWEEP_CLOSE, SWEEP_PICK, SWEEP_END, RETRY_WAIT
  } state_t;

  state_t state;
  logic   tick;
  logic   parity;
  logic [9:0] timer;

  assign tick = first_half;

  always_ff @(posedge clk) parity <= ~parity;

  // Word assembly
  logic [6:0]  deser_previous, deser_older;
  logic [20:0] window;

  always_ff @(posedge clk) begin
    deser_older    <= deser_previous;
    deser_previous <= deser;
  end

  assign window = {deser, deser_previous, deser_older};

  // Candidate k starts at window bit k + 1, so that every candidate ends in the
  // newest deser word and none waits a cycle longer than it must.
  function automatic logic [13:0] candidate_word(input logic [20:0] bits, input int k);
    logic [13:0] w;
    for (int j = 0; j < 14; j++) w[13 - j] = bits[k + 1 + j];
    return w;
  endfunction

  // Candidate search over seven boundaries per cycle
  // Two banks of state rotate every cycle, so bank "now" always holds the
  // candidates whose words end in this cycle.
  logic [4:0] a_history_now [7], a_history_other [7], a_history_new [7];
  logic [3:0] crc_now [7],       crc_other [7],       crc_new [7];
  logic [2:0] c_bits_now [7],    c_bits_other [7],    c_bits_new [7];
  logic [3:0] good_now [7],      good_other [7],      good_new [7];
  logic [1:0] expect_now [7],    expect_other [7],    expect_new [7];
  logic [1:0] since_now [7],     since_other [7],     since_new [7];
  logic [1:0] frame_new [7];
  logic [6:0] lock_hit, clean_hit;
  logic       candidates_clear;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      logic [13:0] w;
      logic        pattern_ok, good;
      logic [1:0]  f;
      w = candidate_word(window, k);
      a_history_new[k] = {a_history_now[k][3:0], w[1]};
      c_bits_new[k]    = {c_bits_now[k][1:0], w[0]};
      crc_new[k]       = crc4_step((!a_history_now[k][0] && w[1]) ? 4'd0 : crc_now[k], w[13:2]);
      f                = a_frame(a_history_new[k][3:0]);
      pattern_ok       = !a_history_new[k][4] && (f != 2'd3);
      good             = pattern_ok && (crc_new[k] == {c_bits_now[k], w[0]});
      frame_new[k]     = f;
      good_new[k]      = good_now[k];
      expect_new[k]    = expect_now[k];
      since_new[k]     = since_now[k] + 2'd1;
      if (good_now[k] == 4'd0) begin
        if (good) begin
          good_new[k]   = 4'd1;
          expect_new[k] = (f == 2'd2) ? 2'd0 : f + 2'd1;
          since_new[k]  = 2'd0;
        end
      end else if (since_now[k] == 2'd3) begin
        if (good) begin
          good_new[k]   = (f == expect_now[k]) ? ((good_now[k] == 4'd15) ? 4'd15 : good_now[k] + 4'd1) : 4'd1;
          expect_new[k] = (f == 2'd2) ? 2'd0 : f + 2'd1;
          since_new[k]  = 2'd0;
        end else begin
          good_new[k]   = 4'd0;
        end
      end
      if (candidates_clear) good_new[k] = 4'd0;
      lock_hit[k]  = (good_now[k] == 4'(LOCK_FRAMES - 1)) && (good_new[k] == 4'(LOCK_FRAMES));
      clean_hit[k] = (good_new[k] >= 4'(SWEEP_CLEAN));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      a_history_now[k]   <= a_history_other[k];
      crc_now[k]         <= crc_other[k];
      c_bits_now[k]      <= c_bits_other[k];
      good_now[k]        <= candidates_clear ? 4'd0 : good_other[k];
      expect_now[k]      <= expect_other[k];
      since_now[k]       <= since_other[k];
      a_history_other[k] <= a_history_new[k];
      crc_other[k]       <= crc_new[k];
      c_bits_other[k]    <= c_bits_new[k];
      good_other[k]      <= good_new[k];
      expect_other[k]    <= expect_new[k];
      since_other[k]     <= since_new[k];
    end
  end

  // First candidate to lock, lowest boundary first, registered so that the
  // state machine does not sit behind the candidate CRC
  logic       lock_found;
  logic [2:0] lock_index;
  logic [1:0] lock_frame;

  always_ff @(posedge clk) begin
    lock_found <= 1'b0;
    for (int k = 6; k >= 0; k--) begin
      if (lock_hit[k]) begin
        lock_found <= !candidates_clear;
        lock_index <= 3'(k);
        lock_frame <= frame_new[k];
      end
    end
  end

  // Delay line stepping
  logic [6:0] tap_target;
  logic       load_request;
  logic       step_idle;

  always_ff @(posedge clk) begin
    if (rst || load_request) begin
      delay_loadn     <= !load_request;
      delay_move      <= 1'b0;
      tap             <= 7'd0;
      if (rst) delay_direction <= 1'b0;
    end else begin
      delay_loadn <= 1'b1;
      if (delay_move) begin
        delay_move <= 1'b0;
        tap        <= delay_direction ? tap - 7'd1 : tap + 7'd1;
      end else if (delay_loadn && tap != tap_target) begin
        if (delay_direction != (tap_target < tap)) delay_direction <= (tap_target < tap);
        else                                       delay_move      <= 1'b1;
      end
    end
  end

  assign step_idle = delay_loadn && !delay_move && !load_request && (tap == tap_target);

  // The last good tap survives a word-clock reset, so that a relock starts
  // from it. Only configuration and the configuration reset clear it.
  /* verilator lint_off PROCASSINIT */
  logic [6:0] good_tap   = 7'd64;
  logic       good_valid = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // Locked word path
  logic [2:0]  locked_index;
  logic        locked_parity;
  logic [13:0] locked_word;
  logic        word_cycle;
  logic [3:0]  word_label;
  logic [3:0]  frame_crc;
  logic [2:0]  frame_c_bits;
  logic        frame_a_error;
  logic        frame_crc_bad, frame_a_bad, frame_bad;
  logic [2:0]  loss_count;
  logic        lose_lock;

  assign locked_word = candidate_word(window, int'(locked_index));
  assign word_cycle  = (state == LOCKED) && (parity == locked_parity);
  assign word_label  = label_next(label);

  logic [3:0] frame_crc_new;
  assign frame_crc_new = crc4_step((word_label[1:0] == 2'd0) ? 4'd0 : frame_crc, locked_word[13:2]);
  assign frame_crc_bad = frame_crc_new != {frame_c_bits, locked_word[0]};
  assign frame_a_bad   = frame_a_error || (locked_word[1] != a_bit(word_label));
  assign frame_bad     = frame_crc_bad || frame_a_bad;
  assign lose_lock     = word_cycle && (word_label[1:0] == 2'd3) && frame_a_bad &&
                         (loss_count == 3'(LOSS_FRAMES - 1));

  // Retrain window of a data lane
  logic [7:0] window_frames, window_errors;
  logic       retrain_due;

  assign retrain_due = !TIMING && word_cycle && (word_label[1:0] == 2'd3) && frame_bad &&
                       (retrain_threshold != 8'd0) && (window_errors + 8'd1 >= retrain_threshold);

  // Drift tracking of the timing lane
  logic [11:0] track_timer;
  logic [15:0] soft_count, soft_previous;
  logic        stepped_previous;
  logic        track_up;
  logic        track_step;
  logic        track_direction_up;

  always_comb begin
    track_direction_up = track_up;
    if (stepped_previous && soft_count > soft_previous) track_direction_up = !track_up;
    if (track_direction_up && tap == 7'd127) track_direction_up = 1'b0;
    if (!track_direction_up && tap == 7'd0)  track_direction_up = 1'b1;
  end

  assign track_step = TIMING && (state == LOCKED) && tick && (track_timer == 12'(TRACK_WINDOW - 1)) &&
                      (soft_count > {8'd0, track_threshold});

  // Sweep bookkeeping
  logic       tap_clean;
  logic [6:0] run_first;
  logic [7:0] run_length;
  logic       best_found;
  logic [6:0] best_first, best_last, best_centre;
  logic [7:0] best_width;
  logic [6:0] best_distance;

  // A window is closed in one cycle and compared in the next, which keeps the
  // candidate logic and the adders out of one path.
  logic       run_close;
  logic [6:0] close_first, close_last, close_centre;
  logic [7:0] close_width;
  logic       closed_valid;
  logic [6:0] closed_first, closed_last, closed_centre, closed_distance;
  logic [7:0] closed_width;
  logic       closed_better;

  always_comb begin
    run_close    = (!tap_clean && run_length != 8'd0) || (tap_clean && tap == 7'd127);
    close_first  = (run_length == 8'd0) ? tap : run_first;
    close_last   = tap_clean ? tap : tap - 7'd1;
    close_width  = tap_clean ? run_length + 8'd1 : run_length;
    close_centre = close_first + 7'((close_width - 8'd1) >> 1);
  end

  assign closed_distance = (closed_centre > commission_tap) ? closed_centre - commission_tap
                                                            : commission_tap - closed_centre;
  assign closed_better   = closed_valid &&
                           (!best_found || (phase_reference ? (closed_distance < best_distance)
                                                            : (closed_width > best_width)));

  // Training state machine
  logic watch_end;
  assign watch_end = (state == SWEEP_WATCH) && tick && (timer == 10'(WATCH_CROSSINGS - 1));

  always_ff @(posedge clk) begin
    load_request     <= 1'b0;
    candidates_clear <= 1'b0;
    store_write      <= 1'b0;
    frame_write      <= 1'b0;
    command_valid    <= 1'b0;

    if (forget) good_valid <= 1'b0;

    if (rst) begin
      state          <= RESTORE;
      load_request   <= 1'b1;
      tap_target     <= (good_valid && !forget) ? good_tap : commission_tap;
      timer          <= '0;
      label          <= '0;
      locked_index   <= '0;
      locked_parity  <= 1'b0;
      offset         <= '0;
      zeroed         <= 1'b1;
      retrain_count  <= '0;
      error_count    <= '0;
      window_first   <= '0;
      window_last    <= '0;
      loss_count     <= '0;
      window_frames  <= '0;
      window_errors  <= '0;
      frame_crc      <= '0;
      frame_c_bits   <= '0;
      frame_a_error  <= 1'b0;
      tap_clean      <= 1'b0;
      run_first      <= '0;
      run_length     <= '0;
      best_found     <= 1'b0;
      best_first     <= '0;
      best_last      <= '0;
      best_centre    <= '0;
      best_width     <= '0;
      best_distance  <= '0;
      closed_valid   <= 1'b0;
      closed_first   <= '0;
      closed_last    <= '0;
      closed_centre  <= '0;
      closed_width   <= '0;
      track_timer    <= '0;
      soft_count     <= '0;
      soft_previous  <= '0;
      stepped_previous <= 1'b0;
      track_up       <= 1'b1;
      command        <= '0;
      command_trusted <= 1'b0;
      disagree_count <= '0;
      crc_error_count <= '0;
      store_label    <= '0;
      store_data     <= '0;
      store_locked   <= 1'b0;
      frame_index    <= '0;
      frame_error    <= 1'b1;
    end else begin

      // Free-running label while not locked, every frame flagged
      if (state != LOCKED && tick) begin
        label        <= word_label;
        store_write  <= 1'b1;
        store_label  <= word_label;
        store_data   <= '0;
        store_locked <= 1'b0;
        if (word_label[1:0] == 2'd3) begin
          frame_write <= 1'b1;
          frame_index <= word_label[3:2];
          frame_error <= 1'b1;
          zeroed      <= 1'b1;
        end
        if (TIMING) begin
          command_valid   <= 1'b1;
          command         <= 4'd0;
          command_trusted <= 1'b0;
        end
      end

      // Locked words
      if (word_cycle) begin
        label        <= word_label;
        offset       <= {1'b0, locked_index} + (first_half ? 4'd0 : 4'd7);
        store_write  <= 1'b1;
        store_label  <= word_label;
        store_data   <= locked_word[13:2];
        store_locked <= 1'b1;
        frame_crc    <= frame_crc_new;
        frame_c_bits <= {frame_c_bits[1:0], locked_word[0]};
        frame_a_error <= (word_label[1:0] == 2'd3) ? 1'b0 : frame_a_bad;

        if (word_label[1:0] == 2'd3) begin
          frame_write <= 1'b1;
          frame_index <= word_label[3:2];
          frame_error <= frame_bad;
          zeroed      <= frame_bad;
          if (frame_bad && error_count != 16'hFFFF) error_count <= error_count + 16'd1;
          loss_count  <= frame_a_bad ? loss_count + 3'd1 : 3'd0;
          window_frames <= window_frames + 8'd1;
          if (window_frames == 8'(RETRAIN_WINDOW - 1)) window_errors <= '0;
          else if (frame_bad)                           window_errors <= window_errors + 8'd1;
          if (TIMING && frame_crc_bad && crc_error_count != 16'hFFFF)
            crc_error_count <= crc_error_count + 16'd1;
        end

        if (TIMING) begin
          command_valid   <= 1'b1;
          command         <= majority(locked_word[13:2]);
          command_trusted <= copies_agree(locked_word[13:2]);
          if (!copies_agree(locked_word[13:2]) && disagree_count != 16'hFFFF)
            disagree_count <= disagree_count + 16'd1;
        end
      end

      // Drift tracking window
      if (TIMING) begin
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
            logic [1:0] add;
            add = 2'd0;
            if (word_cycle && !copies_agree(locked_word[13:2])) add = add + 2'd1;
            if (word_cycle && word_label[1:0] == 2'd3 && frame_crc_bad) add = add + 2'd1;
            if (soft_count < 16'hFFFE) soft_count <= soft_count + 16'(add);
          end
        end
      end

      if (tick && timer != 10'h3FF) timer <= timer + 10'd1;

      case (state)
        RESTORE: begin
          if (step_idle) state <= IDLE;
        end

        IDLE: begin
          if (enable) begin
            state <= SETTLE;
            timer <= '0;
          end
        end

        SETTLE: begin
          if (!step_idle) timer <= '0;
          else if (tick && timer >= 10'(SETTLE_CROSSINGS - 1)) begin
            state            <= SEARCH;
            timer            <= '0;
            candidates_clear <= 1'b1;
          end
        end

        SEARCH: begin
          if (lock_found) begin
            state         <= LOCKED;
            locked_index  <= lock_index;
            locked_parity <= ~parity;
            label         <= {lock_frame, 2'b11};
            loss_count    <= '0;
            window_frames <= '0;
            window_errors <= '0;
            frame_a_error <= 1'b0;
            good_tap      <= tap;
            good_valid    <= !forget;
          end else if (tick && timer == 10'(4 * SEARCH_FRAMES - 1)) begin
            state <= SWEEP_START;
          end
        end

        LOCKED: begin
          if (lose_lock) begin
            state            <= SEARCH;
            timer            <= '0;
            candidates_clear <= 1'b1;
          end else if (retrain_due) begin
            state <= SWEEP_START;
          end
        end

        SWEEP_START: begin
          if (retrain_count != 8'hFF) retrain_count <= retrain_count + 8'd1;
          load_request <= 1'b1;
          tap_target   <= 7'd0;
          run_length   <= '0;
          best_found   <= 1'b0;
          state        <= SWEEP_SETTLE;
          timer        <= '0;
        end

        SWEEP_SETTLE: begin
          if (!step_idle || load_request) timer <= '0;
          else if (tick && timer >= 10'(SETTLE_CROSSINGS - 1)) begin
            state            <= SWEEP_WATCH;
            timer            <= '0;
            tap_clean        <= 1'b0;
            candidates_clear <= 1'b1;
          end
        end

        SWEEP_WATCH: begin
          if (|clean_hit) tap_clean <= 1'b1;
          if (watch_end) state <= SWEEP_CLOSE;
        end

        SWEEP_CLOSE: begin
          if (tap_clean) begin
            if (run_length == 8'd0) run_first <= tap;
            run_length <= run_length + 8'd1;
          end else begin
            run_length <= '0;
          end
          closed_valid  <= run_close && (close_width >= 8'(MIN_WINDOW));
          closed_first  <= close_first;
          closed_last   <= close_last;
          closed_centre <= close_centre;
          closed_width  <= close_width;
          state         <= SWEEP_PICK;
        end

        SWEEP_PICK: begin
          if (closed_better) begin
            best_found    <= 1'b1;
            best_first    <= closed_first;
            best_last     <= closed_last;
            best_centre   <= closed_centre;
            best_width    <= closed_width;
            best_distance <= closed_distance;
          end
          if (tap == 7'd127) state <= SWEEP_END;
          else begin
            tap_target <= tap + 7'd1;
            state      <= SWEEP_SETTLE;
            timer      <= '0;
          end
        end

        SWEEP_END: begin
          if (best_found) begin
            window_first <= best_first;
            window_last  <= best_last;
            tap_target   <= best_centre;
            state        <= SETTLE;
          end else begin
            state <= RETRY_WAIT;
          end
          timer <= '0;
        end

        RETRY_WAIT: begin
          if (tick && timer == 10'(SWEEP_RETRY - 1)) state <= SWEEP_START;
        end

        default: state <= RESTORE;
      endcase

      // Requests from the side
      if (state != RESTORE) begin
        if (!enable) begin
          if (!sweeping) state <= IDLE;
        end else if (retrain && state != SWEEP_START) begin
          state <= SWEEP_START;
        end else if (realign && (state == SEARCH || state == LOCKED)) begin
          state            <= SEARCH;
          timer            <= '0;
          candidates_clear <= 1'b1;
        end
      end
    end
  end

  assign locked   = (state == LOCKED);
  assign sweeping = (state == SWEEP_START) || (state == SWEEP_SETTLE) || (state == SWEEP_WATCH) ||
                    (state == SWEEP_CLOSE) || (state == SWEEP_PICK) || (state == SWEEP_END);

endmodule
