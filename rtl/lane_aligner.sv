// Alignment search and delay sweep shared by the strip lanes of one side.
// We serve one lane at a time, picked round robin among the lanes that ask, and
// test all 14 of its bit offsets at once as lane_receiver does. The lane's deser
// word reaches us one cycle late through a registered multiplexer, so we name the
// candidate that can lock a cycle ahead (prepare_index) and the tracker builds
// its words at that offset until the lock is handed over in the cycle of the next
// word. The lane's own stepper moves its DELAYF to the targets we send. While
// reference_hold is set the reference clock is still moving, so no phase
// reference lane starts a sweep, and a sweep of one that is under way goes back
// into the queue.
module lane_aligner
  import lane_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [LANES-1:0][6:0] deser,
  input  logic                  first_half,
  input  logic [LANES-1:0]      request,
  input  logic [LANES-1:0]      request_sweep,
  input  logic [LANES-1:0]      holding,
  input  logic [LANES-1:0]      realign,
  input  logic [LANES-1:0]      retrain,
  input  logic [LANES-1:0]      phase_reference,
  input  logic                  reference_hold,
  input  logic [6:0]            commission_served,
  input  logic [LANES-1:0]      step_idle,

  output logic [LANES-1:0]      serve,
  output logic [(LANES > 1 ? $clog2(LANES) : 1)-1:0] served_lane,
  output logic                  prepare,
  output logic [2:0]            prepare_index,
  output logic                  handoff,
  output logic [1:0]            handoff_frame,
  output logic                  sweeping,
  output logic                  tap_load,
  output logic                  tap_write,
  output logic [6:0]            tap_target,
  output logic                  sweep_count,
  output logic                  window_write,
  output logic [6:0]            window_first,
  output logic [6:0]            window_last,
  output logic                  retry,
  output logic                  requeue
);

  localparam int SELECT_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [3:0] {
    IDLE, SETTLE, SEARCH,
    SWEEP_START, SWEEP_SETTLE, SWEEP_WATCH, SWEEP_FLUSH, SWEEP_CLOSE, SWEEP_PICK, SWEEP_END, RELEASE
  } state_t;

  // The timer counts crossings up to the longest wait and stops there. Every
  // state that waits starts it from zero, so a stopped timer is never seen.
  localparam int TIMER_LAST = (4 * SEARCH_FRAMES > WATCH_CROSSINGS) ? 4 * SEARCH_FRAMES - 1 : WATCH_CROSSINGS - 1;
  localparam int TIMER_BITS = $clog2(TIMER_LAST + 1);

  state_t                 state;
  logic [SELECT_BITS-1:0] pointer;
  logic [TIMER_BITS-1:0]  timer;
  logic                   tick;
  logic [LANES-1:0]       request_open;

  assign served_lane  = pointer;
  assign request_open = request & ~(phase_reference & request_sweep & {LANES{reference_hold}});

  // Selected lane, one cycle late
  logic [6:0] deser_selected, deser_previous, deser_older;
  logic       tick_selected, holding_selected, realign_selected, retrain_selected;
  logic       reference_selected, idle_selected;
  logic [6:0] commission_selected;
  logic [20:0] window;

  always_ff @(posedge clk) begin
    deser_selected      <= deser[pointer];
    deser_previous      <= deser_selected;
    deser_older         <= deser_previous;
    holding_selected    <= holding[pointer];
    realign_selected    <= realign[pointer];
    retrain_selected    <= retrain[pointer];
    reference_selected  <= phase_reference[pointer];
    commission_selected <= commission_served;
    idle_selected       <= step_idle[pointer];
  end

  assign window = {deser_selected, deser_previous, deser_older};
  always_ff @(posedge clk) tick_selected <= first_half;

  assign tick = tick_selected;

  function automatic logic [13:0] candidate_word(input logic [20:0] bits, input int k);
    logic [13:0] w;
    for (int j = 0; j < 14; j++) w[13 - j] = bits[k + 1 + j];
    return w;
  endfunction

  // Candidate search over seven boundaries per cycle, two banks as in lane_receiver
  logic [4:0] a_history_now [7], a_history_other [7], a_history_new [7];
  logic [3:0] crc_now [7],       crc_other [7],       crc_new [7];
  logic [2:0] c_bits_now [7],    c_bits_other [7],    c_bits_new [7];
  logic [3:0] good_now [7],      good_other [7],      good_new [7];
  logic [1:0] expect_now [7],    expect_other [7],    expect_new [7];
  logic [1:0] since_now [7],     since_other [7],     since_new [7];
  logic [1:0] frame_new [7];
  logic [6:0] frame_good, lock_ready;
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
      frame_good[k]    = good && (f == expect_now[k]);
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
      lock_ready[k] = (good_other[k] >= 4'(LOCK_FRAMES - 1)) && (since_other[k] == 2'd3);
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

  // Lock hand-off
  // The tracker builds each word from the half it selected one cycle earlier, so
  // it must know the offset a cycle before the lock. In every cycle we name the
  // lowest candidate that can end a third good frame in the next cycle, and the
  // tracker takes that offset. Only that candidate is handed over, which is the
  // one lane_receiver takes, and only if the offset is not renamed at the same
  // time. Should it fail while another one locks, that one follows a frame later.
  // The search must still be running in the next cycle, so every reason to leave
  // it is checked here.
  logic       search_continues, handoff_next;
  logic [2:0] handoff_index;
  logic [6:0] ready;

  always_comb begin
    prepare_index = '0;
    for (int k = 6; k >= 0; k--) if (lock_ready[k]) prepare_index = 3'(k);
  end

  assign prepare          = !candidates_clear && (|lock_ready);
  assign search_continues = (state == SEARCH) && !handoff && !candidates_clear && holding_selected &&
                            !retrain_selected && !realign_selected &&
                            !(tick && timer == TIMER_BITS'(4 * SEARCH_FRAMES - 1));
  assign handoff_next     = search_continues && !prepare && (|(ready & frame_good));

  always_ff @(posedge clk) begin
    if (rst) begin
      handoff       <= 1'b0;
      handoff_index <= '0;
      handoff_frame <= '0;
      ready         <= '0;
    end else begin
      handoff       <= handoff_next;
      handoff_frame <= frame_new[handoff_index];
      ready         <= prepare ? 7'(1) << prepare_index : '0;
      if (prepare) handoff_index <= prepare_index;
    end
  end

  // Sweep bookkeeping, the same rules as lane_receiver
  // Every sweep point is a multiple of SWEEP_STEP, so runs and windows are kept
  // as point numbers and a centre in half steps. They become taps only where
  // they leave the aligner, which saves the tap-wide adders.
  localparam int POINT_LAST = SWEEP_LAST / SWEEP_STEP;
  localparam int POINT_BITS = $clog2(POINT_LAST + 1);
  localparam int HALF_STEP  = SWEEP_STEP / 2;
  localparam int MIN_SPAN   = (MIN_WINDOW + SWEEP_STEP - 2) / SWEEP_STEP;

  if (SWEEP_STEP % 2 != 0 || SWEEP_LAST % SWEEP_STEP != 0) begin : step_check
    $error("lane_aligner: the sweep points must be an even step apart and end on a point");
  end

  logic [POINT_BITS-1:0] sweep_point, run_first;
  logic                  tap_clean, in_run;
  logic                  best_found;
  logic [POINT_BITS-1:0] best_first, best_last, best_span;
  logic [POINT_BITS:0]   best_centre;
  logic [6:0]            best_distance;

  logic                  run_close;
  logic [POINT_BITS-1:0] close_first, close_last, close_span;
  logic [POINT_BITS:0]   close_centre;
  logic                  closed_valid;
  logic [POINT_BITS-1:0] closed_first, closed_last, closed_span;
  logic [POINT_BITS:0]   closed_centre;
  logic [6:0]            closed_tap, closed_distance;
  logic                  closed_better;

  // A window runs from its first to its last clean point, so its width counts
  // the taps between them (span * SWEEP_STEP + 1) and the true eye may reach
  // up to SWEEP_STEP - 1 taps further out on either side
  always_comb begin
    run_close    = (!tap_clean && in_run) || (tap_clean && sweep_point == POINT_BITS'(POINT_LAST));
    close_first  = in_run ? run_first : sweep_point;
    close_last   = tap_clean ? sweep_point : sweep_point - 1'b1;
    close_span   = close_last - close_first;
    close_centre = {close_first, 1'b0} + {1'b0, close_span};
  end

  assign closed_tap      = 7'(closed_centre * HALF_STEP);
  assign closed_distance = (closed_tap > commission_selected) ? closed_tap - commission_selected
                                                              : commission_selected - closed_tap;
  assign closed_better   = closed_valid &&
                           (!best_found || (reference_selected ? (closed_distance < best_distance)
                                                               : (closed_span > best_span)));

  // Service state machine
  logic watch_end, watched, clean_seen;

  // A candidate's count is read back from its register a cycle after it is
  // written, to keep the clean flag out of the candidate path
  always_ff @(posedge clk) watched <= (state == SWEEP_WATCH);

  always_comb begin
    clean_seen = 1'b0;
    for (int k = 0; k < 7; k++) if (good_other[k] >= 4'(SWEEP_CLEAN)) clean_seen = watched;
  end

  assign watch_end = (state == SWEEP_WATCH) && tick && (timer == TIMER_BITS'(WATCH_CROSSINGS - 1));
  assign sweeping  = (state == SWEEP_START) || (state == SWEEP_SETTLE) || (state == SWEEP_WATCH) ||
                     (state == SWEEP_FLUSH) || (state == SWEEP_CLOSE) || (state == SWEEP_PICK) ||
                     (state == SWEEP_END);

  always_ff @(posedge clk) begin
    logic release_lane;
    release_lane     = 1'b0;
    candidates_clear <= 1'b0;
    tap_load         <= 1'b0;
    tap_write        <= 1'b0;
    sweep_count      <= 1'b0;
    window_write     <= 1'b0;
    retry            <= 1'b0;
    requeue          <= 1'b0;

    if (rst) begin
      state         <= IDLE;
      pointer       <= '0;
      serve         <= '0;
      timer         <= '0;
      sweep_point   <= '0;
      tap_target    <= '0;
      tap_clean     <= 1'b0;
      run_first     <= '0;
      in_run        <= 1'b0;
      best_found    <= 1'b0;
      best_first    <= '0;
      best_last     <= '0;
      best_centre   <= '0;
      best_span     <= '0;
      best_distance <= '0;
      closed_valid  <= 1'b0;
      closed_first  <= '0;
      closed_last   <= '0;
      closed_centre <= '0;
      closed_span   <= '0;
      window_first  <= '0;
      window_last   <= '0;
    end else begin
      if (tick && timer != TIMER_BITS'(TIMER_LAST)) timer <= timer + 1'b1;

      case (state)
        // Look at one lane per cycle until one asks
        IDLE: begin
          if (request_open[pointer]) begin
            if (request_sweep[pointer]) state <= SWEEP_START;
            else                        state <= SETTLE;
            serve <= LANES'(1) << pointer;
            timer <= '0;
          end else begin
            pointer <= (pointer == SELECT_BITS'(LANES - 1)) ? '0 : pointer + 1'b1;
          end
        end

        // The candidates still hold bits of the last lane, and the settle time refills them
        SETTLE: begin
          if (!idle_selected || tap_write) timer <= '0;
          else if (tick && timer >= TIMER_BITS'(SETTLE_CROSSINGS - 1)) begin
            state            <= SEARCH;
            timer            <= '0;
            candidates_clear <= 1'b1;
          end
        end

        SEARCH: begin
          if (handoff) begin
            release_lane = 1'b1;
          end else if (tick && timer == TIMER_BITS'(4 * SEARCH_FRAMES - 1)) begin
            requeue <= 1'b1;
            state   <= RELEASE;
          end
        end

        SWEEP_START: begin
          sweep_count <= 1'b1;
          tap_load    <= 1'b1;
          tap_write   <= 1'b1;
          tap_target  <= 7'd0;
          sweep_point <= '0;
          in_run      <= 1'b0;
          best_found  <= 1'b0;
          state       <= SWEEP_SETTLE;
          timer       <= '0;
        end

        // The lane's step flag comes back three cycles after a new target,
        // well inside the settle time, so the timer restarts when it does
        SWEEP_SETTLE: begin
          if (!idle_selected || tap_write) timer <= '0;
          else if (tick && timer >= TIMER_BITS'(SETTLE_CROSSINGS - 1)) begin
            state            <= SWEEP_WATCH;
            timer            <= '0;
            tap_clean        <= 1'b0;
            candidates_clear <= 1'b1;
          end
        end

        SWEEP_WATCH: begin
          if (clean_seen) tap_clean <= 1'b1;
          if (watch_end) state <= SWEEP_FLUSH;
        end

        SWEEP_FLUSH: begin
          if (clean_seen) tap_clean <= 1'b1;
          state <= SWEEP_CLOSE;
        end

        SWEEP_CLOSE: begin
          if (tap_clean && !in_run) run_first <= sweep_point;
          in_run        <= tap_clean;
          closed_valid  <= run_close && (close_span >= POINT_BITS'(MIN_SPAN));
          closed_first  <= close_first;
          closed_last   <= close_last;
          closed_centre <= close_centre;
          closed_span   <= close_span;
          state         <= SWEEP_PICK;
        end

        SWEEP_PICK: begin
          if (closed_better) begin
            best_found    <= 1'b1;
            best_first    <= closed_first;
            best_last     <= closed_last;
            best_centre   <= closed_centre;
            best_span     <= closed_span;
            best_distance <= closed_distance;
          end
          if (sweep_point == POINT_BITS'(POINT_LAST)) state <= SWEEP_END;
          else begin
            sweep_point <= sweep_point + 1'b1;
            tap_target  <= 7'(sweep_point * SWEEP_STEP + SWEEP_STEP);
            tap_write  <= 1'b1;
            state      <= SWEEP_SETTLE;
            timer      <= '0;
          end
        end

        SWEEP_END: begin
          if (best_found) begin
            window_write <= 1'b1;
            window_first <= 7'(best_first * SWEEP_STEP);
            window_last  <= 7'(best_last * SWEEP_STEP);
            tap_load     <= 1'b1;
            tap_target   <= 7'(best_centre * HALF_STEP);
            tap_write    <= 1'b1;
            state        <= SETTLE;
          end else begin
            retry <= 1'b1;
            state <= RELEASE;
          end
          timer <= '0;
        end

        // Hold the lane for the cycle in which it takes a retry or goes back
        // into the queue for its sweep. Queueing the sweep lets the lanes that
        // only need a search lock first.
        RELEASE: release_lane = 1'b1;

        default: release_lane = 1'b1;
      endcase

      // Requests of the served lane, taken as lane_receiver takes them from the side
      if (state != IDLE && state != RELEASE && !release_lane) begin
        if (!holding_selected) begin
          release_lane = 1'b1;
        end else if (reference_hold && reference_selected && (sweeping || retrain_selected)) begin
          requeue <= 1'b1;
          state   <= RELEASE;
        end else if (retrain_selected && state != SWEEP_START) begin
          state <= SWEEP_START;
        end else if (realign_selected && state == SEARCH) begin
          timer            <= '0;
          candidates_clear <= 1'b1;
        end
      end

      if (release_lane) begin
        state   <= IDLE;
        serve   <= '0;
        pointer <= (pointer == SELECT_BITS'(LANES - 1)) ? '0 : pointer + 1'b1;
      end
    end
  end

endmodule
