// Phase step and REF_OFFSET sequences, included in tb_top

  localparam logic [15:0] SIDE_STATUS_LEFT  = 16'h0191;
  localparam logic [15:0] SIDE_STATUS_RIGHT = 16'h01A1;

  // Plusargs of these sequences
  int  phase_step_at = -1;
  real phase_step_ps = 2000.0;
  real phase_stop_us = 5.0;
  int  offset_write_at [$];
  int  offset_write_side [$];
  int  ref_offset = 2;
  real realign_limit_us = 1000.0;
  int  min_valid_after = 96;
  bit  check_margins = 0;
  real phase_switch_us = 0.0;
  bit  step_lanes_back = 0;
  longint lanes_cleared;
  bit  lanes_locked = 1;
  int  force_crystal_at = -1;
  int  error_clear_at [$];

  task automatic lane_plusargs();
    string text;
    void'($value$plusargs("phase_step_at=%d", phase_step_at));
    void'($value$plusargs("phase_step_ps=%f", phase_step_ps));
    void'($value$plusargs("phase_stop_us=%f", phase_stop_us));
    if ($value$plusargs("offset_write_at=%s", text)) int_list(text, offset_write_at);
    if ($value$plusargs("offset_write_side=%s", text)) int_list(text, offset_write_side);
    void'($value$plusargs("ref_offset=%d", ref_offset));
    void'($value$plusargs("realign_limit_us=%f", realign_limit_us));
    void'($value$plusargs("min_valid_after=%d", min_valid_after));
    void'($value$plusargs("phase_switch_us=%f", phase_switch_us));
    if ($test$plusargs("step_lanes_back=1")) step_lanes_back = 1;
    void'($value$plusargs("force_crystal_at=%d", force_crystal_at));
    if ($test$plusargs("check_margins=1")) check_margins = 1;
    if ($value$plusargs("error_clear_at=%s", text)) int_list(text, error_clear_at);
    if (force_crystal_at >= 0 && !score.check_reference) $fatal(1, "force_crystal_at needs check_reference=1");
    if (offset_write_at.size() != offset_write_side.size())
      $fatal(1, "offset_write_at and offset_write_side differ in length");
    foreach (offset_write_side[i])
      if (offset_write_side[i] != 1 && offset_write_side[i] != 2)
        $fatal(1, "offset_write_side %0d is not 1 (left) or 2 (right)", offset_write_side[i]);
  endtask

  // Valid words after an event
  //
  // Waits until a valid word of a crossing after first_crossing has reached
  // the scoreboard, and returns that crossing and the time of its word at the
  // pins counted from since, or a negative time after limit_us.
  task automatic await_valid(input longint first_crossing, input real since, input real limit_us,
                             output real taken, output longint crossing);
    real deadline;
    deadline = since + limit_us * 1.0e6;
    taken = -1.0;
    crossing = -1;
    while ($realtime < deadline) begin
      if (score.last_valid_crossing > first_crossing) begin
        crossing = score.last_valid_crossing;
        foreach (score.valid_after[i])
          if (score.valid_after[i] > first_crossing) begin
            crossing = score.valid_after[i];
            break;
          end
        taken = crossing_time(crossing) + score.reference_latency - since;
        return;
      end
      wait_us(1.0);
    end
  endtask

  bit          watch_paused = 0;
  logic [31:0] watched [7] = '{default: '1};
  int          watched_errors = 0;

  task automatic watch_changes();
    logic [15:0] addresses [7] = '{TRIGGER_STATUS, SIDE_STATUS_LEFT, SIDE_STATUS_RIGHT, 16'h0100, 16'h0180,
                                   16'h0103, 16'h0183};
    logic [31:0] values [7];
    bit changed;
    changed = errors != watched_errors;
    // The write label of a lane moves every crossing and is left out
    foreach (addresses[i]) begin
      host.access(1'b0, addresses[i], 32'd0, reply_timeout, values[i], status);
      if (i == 3 || i == 4) values[i][11:8] = 4'd0;
      if (values[i] != watched[i]) changed = 1;
    end
    if (changed)
      $display("%t watch: trigger %02h, side %03h %03h, lane 0 %08h window %04h, timing lane %08h window %04h, %0d errors, last valid grid crossing %0d",
               $realtime, values[0][7:0], values[1][11:0], values[2][11:0], values[3], values[5][15:0], values[4],
               values[6][15:0], errors, score.last_valid_crossing);
    watched = values;
    watched_errors = errors;
  endtask

  // Phase step of the bunch clock and every lane
  //
  // The reference is forced to the crystal, the bunch clock and every lane
  // stop, and both come back phase_step_ps later on the grid. Once the bunch
  // clock is qualified again the reference returns to it, the PLLs pull in
  // over the step and the sides align again.
  int  step_valid_before;
  int  step_compared_before;

  task automatic phase_step();
    logic [31:0] clocks;
    real stopped, returned, switched, taken, deadline;
    longint stop_crossing, back_crossing;

    wait_crossing(data_start + phase_step_at);
    write_register(CLOCK_CONTROL, 32'h0000_0003);
    $display("%t reference forced to the crystal at data crossing %0d", $realtime, now_crossing() - data_start);

    // Every word read on the crystal is invalid, and those in flight leave first
    wait_us(2.0);
    step_valid_before = score.valid_words;
    stop_crossing = now_crossing();
    bunch_running = 0;
    lanes_running = 0;
    stopped = $realtime;
    $display("%t bunch clock and lanes stopped at crossing %0d for %.1f us", $realtime, stop_crossing, phase_stop_us);
    wait_us(phase_stop_us / 2.0);
    grid_start += phase_step_ps;
    #(stopped + phase_stop_us * 1.0e6 - $realtime);
    bunch_running = 1;
    lanes_running = 1;
    returned = $realtime;
    $display("%t bunch clock and lanes back, %.1f ps later on the grid", $realtime, phase_step_ps);

    // Side and reference-lane status until the words are back, printed on change
    fork
      begin
        while (score.last_valid_crossing <= stop_crossing && $realtime < returned + realign_limit_us * 1.0e6) begin
          if (!watch_paused) watch_changes();
          wait_us(2.0);
        end
      end
    join_none

    // A lane that searches again after the pull-in has its strips zeroed while
    // the words may be valid, so with step_lanes_back the crossings from the
    // stop up to the poll that finds every lane locked are not compared
    if (step_lanes_back) begin
      lanes_cleared = stop_crossing - data_start;
      lanes_locked = 0;
      fork
        while (!lanes_locked) begin
          for (longint n = lanes_cleared; n < now_crossing() - data_start + 2000 && n < data_crossings; n++)
            if (n >= 0) score.comparable[n] = 0;
          lanes_cleared = now_crossing() - data_start + 2000;
          wait_us(20.0);
        end
      join_none
    end

    deadline = returned + 400.0e6;
    do begin
      wait_us(2.0);
      read_register(CLOCK_STATUS, clocks);
    end while (!clocks[1] && $realtime < deadline);
    if (!clocks[1]) begin
      fail($sformatf("bunch clock not qualified 400 us after its return (CLOCK_STATUS %08h)", clocks));
      return;
    end
    if (score.valid_words != step_valid_before)
      fail($sformatf("%0d valid words while the reference was forced to the crystal",
                     score.valid_words - step_valid_before));
    // A round of the watch takes about 16 us of register traffic, so it is
    // paused ahead of a timed switch to keep the write on time
    if (returned + phase_switch_us * 1.0e6 > $realtime) begin
      if (returned + (phase_switch_us - 20.0) * 1.0e6 > $realtime)
        #(returned + (phase_switch_us - 20.0) * 1.0e6 - $realtime);
      watch_paused = 1;
      #(returned + phase_switch_us * 1.0e6 - $realtime);
    end
    write_register(CLOCK_CONTROL, 32'h0000_0001);
    watch_paused = 0;
    switched = $realtime;
    $display("%t bunch clock qualified, reference back to it %.1f us after the return", $realtime,
             (switched - returned) / 1.0e6);

    await_valid(stop_crossing, returned, realign_limit_us, taken, back_crossing);
    if (taken < 0.0) begin
      fail($sformatf("no valid word within %.0f us of the return", realign_limit_us));
      return;
    end
    step_compared_before = score.compared;
    $display("%t first valid word after the phase step %.1f us after the return, %.1f us after the switch",
             $realtime, taken / 1.0e6, (returned + taken - switched) / 1.0e6);
    if (step_lanes_back) lanes_after_step(returned);
  endtask

  // Every lane locked again, polled about every 100 us
  task automatic lanes_after_step(input real returned);
    logic [31:0] value;
    bit all_locked;
    do begin
      all_locked = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        host.access(1'b0, 16'h0100 + 16'(4 * lane), 32'd0, reply_timeout, value, status);
        if (status != 0 || !value[0] || value[1]) all_locked = 0;
      end
      if (!all_locked) wait_us(20.0);
    end while (!all_locked && $realtime < returned + realign_limit_us * 1.0e6);
    lanes_locked = 1;
    if (!all_locked) fail($sformatf("a lane still unlocked %.0f us after the return", realign_limit_us));
    else $display("%t every lane locked again %.1f us after the return, words compared from grid crossing %0d on",
                  $realtime, ($realtime - returned) / 1.0e6, lanes_cleared + data_start);
    step_compared_before = score.compared;
  endtask

  // Reference of the detector PLLs against the bunch grid
  //
  // An edge more than 1 ps from a grid crossing comes from the crystal, and
  // the PLLs start to pull at the first one. The scoreboard fails any valid
  // word that leaves between that edge and the first edge back on the grid.
  bit reference_on_grid = 0;

`ifndef NETLIST_SMOKE
  always @(posedge dut.plls.reference_clk)
    if (score.check_reference) begin
      real now;
      longint g;
      bit on;
      now = $realtime;
      g = longint'($floor((now - grid_start) / bunch_period + 0.5));
      on = now - crossing_time(g) < 1.0 && crossing_time(g) - now < 1.0;
      if (!on && (reference_on_grid || reference_off_start.size() == 0)) begin
        reference_off_start.push_back(now);
        reference_off_end.push_back(0.0);
        if (reference_on_grid) $display("%t reference off the bunch clock", $realtime);
      end else if (on && !reference_on_grid && reference_off_start.size() > 0) begin
        reference_off_end[reference_off_end.size() - 1] = now;
        $display("%t reference on the bunch clock", $realtime);
      end
      reference_on_grid = on;
    end
`endif

  // CLOCK_CONTROL bit 1 while valid words flow
  real forced_at = 0.0;

  task automatic force_crystal();
    wait_crossing(data_start + force_crystal_at);
    forced_at = $realtime;
    write_register(CLOCK_CONTROL, 32'h0000_0003);
    $display("%t reference forced to the crystal at data crossing %0d", $realtime, force_crystal_at);
  endtask

  // REF_OFFSET writes
  //
  // Each write sets REF_OFFSET of one side to ref_offset. The receiver is told
  // that this side's half moves by the change in bits, earlier for a higher
  // value, and takes the move at the first all-zero word.
  task automatic offset_writes();
    logic [15:0] address;
    logic [31:0] value;
    real written, taken;
    longint write_crossing, back_crossing;
    int side, change, valid_before;

    foreach (offset_write_at[i]) begin
      side = offset_write_side[i];
      address = side == 1 ? LEFT_SIDE_CONTROL : RIGHT_SIDE_CONTROL;
      wait_crossing(data_start + offset_write_at[i]);
      read_register(address, value);
      change = ref_offset - int'(value[3:0]);
      receiver.expect_move(side - 1, -change);
      valid_before = score.valid_words;
      write_crossing = now_crossing();
      written = $realtime;
      write_register(address, {value[31:4], 4'(ref_offset)});
      $display("%t %s SIDE_CONTROL %08h written at data crossing %0d, REF_OFFSET %0d to %0d", $realtime,
               side == 1 ? "left" : "right", {value[31:4], 4'(ref_offset)}, write_crossing - data_start,
               value[3:0], ref_offset);

      // The move is taken at the first zero word, and valid words follow it
      while (receiver.move_armed && $realtime < written + realign_limit_us * 1.0e6) wait_us(1.0);
      if (receiver.move_armed) begin
        fail($sformatf("no zero word within %.0f us of the REF_OFFSET write", realign_limit_us));
        return;
      end
      await_valid(receiver.move_slot + score.slot_offset, written, realign_limit_us, taken, back_crossing);
      if (taken < 0.0) begin
        fail($sformatf("no valid word within %.0f us of the REF_OFFSET write", realign_limit_us));
        return;
      end
      $display("%t zero words from grid crossing %0d, first valid word at the new boundary that of %s, %.1f us after the write",
               $realtime, receiver.move_slot + score.slot_offset, score.crossing_name(back_crossing), taken / 1.0e6);
      if (score.valid_words - valid_before < 1) fail("no valid word after the REF_OFFSET write");
    end
  endtask

  // A realigning side counts errors that the model does not know of, and the
  // readout headers carry the count
  task automatic error_clears();
    foreach (error_clear_at[i]) begin
      wait_crossing(data_start + error_clear_at[i]);
      write_register(ERROR_CLEAR, 32'd1);
      $display("%t ERROR_CLEAR written at data crossing %0d", $realtime, now_crossing() - data_start);
    end
  endtask

  task automatic lane_sequences();
    lane_plusargs();
    if (error_clear_at.size() > 0)
      fork
        error_clears();
      join_none
    if (force_crystal_at >= 0) force_crystal();
    if (phase_step_at >= 0) phase_step();
    if (offset_write_at.size() > 0) offset_writes();
  endtask

  // After the data
  task automatic lane_final();
    logic [31:0] value;
    if (!receiver.right_locked)
      $display("trigger receiver: no word boundary found, left boundary %s, left lanes %s, right lanes %s",
               receiver.left_locked ? "found" : "not found",
               receiver.phase_known[0] ? "toggled" : "stayed low", receiver.phase_known[1] ? "toggled" : "stayed low");
    if (phase_step_at >= 0 && score.valid_words - step_valid_before < min_valid_after)
      fail($sformatf("%0d valid words after the phase step, at least %0d required",
                     score.valid_words - step_valid_before, min_valid_after));
    if (phase_step_at >= 0)
      $display("%0d words compared after the phase step", score.compared - step_compared_before);
    if (receiver.move_armed) fail("a requested move of a side's word boundary was never taken");
    if (force_crystal_at >= 0) begin
      if (reference_off_start.size() == 0 || reference_off_start[reference_off_start.size() - 1] < forced_at)
        fail("the reference did not leave the bunch clock after CLOCK_CONTROL 3");
      else
        $display("reference off the bunch clock %.3f us after the CLOCK_CONTROL 3 write, last valid word ended %.3f us after it",
                 (reference_off_start[reference_off_start.size() - 1] - forced_at) / 1.0e6,
                 (score.last_valid_end - forced_at) / 1.0e6);
    end
    if (check_margins) begin
      read_register(TRIGGER_STATUS, value);
      if (!value[0] || !value[1]) fail($sformatf("TRIGGER_STATUS %08h at the end, words not valid", value));
      read_register(MARGIN_LATCH, value);
      if (value != 0) fail($sformatf("MARGIN_LATCH %08h", value));
      read_register(MARGIN_LATCH_OTHER, value);
      if (value != 0) fail($sformatf("MARGIN_LATCH_OTHER %08h", value));
    end
  endtask
