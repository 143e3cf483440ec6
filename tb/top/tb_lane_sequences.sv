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
    if ($test$plusargs("check_margins=1")) check_margins = 1;
    if (offset_write_at.size() != offset_write_side.size())
      $fatal(1, "offset_write_at and offset_write_side differ in length");
    foreach (offset_write_side[i])
      if (offset_write_side[i] != 1 && offset_write_side[i] != 2)
        $fatal(1, "offset_write_side %0d is not 1 (left) or 2 (right)", offset_write_side[i]);
  endtask

  // Valid words after an event
  //
  // Waits until a valid word of a crossing after first_crossing has reached
  // the scoreboard, and returns the time of that crossing's word at the pins
  // counted from since, or a negative value after limit_us.
  task automatic await_valid(input longint first_crossing, input real since, input real limit_us,
                             output real taken);
    real deadline;
    deadline = since + limit_us * 1.0e6;
    taken = -1.0;
    while ($realtime < deadline) begin
      if (score.last_valid_crossing > first_crossing) begin
        foreach (score.valid_after[i])
          if (score.valid_after[i] > first_crossing) begin
            taken = crossing_time(score.valid_after[i]) + score.reference_latency - since;
            break;
          end
        if (taken < 0.0) taken = crossing_time(score.last_valid_crossing) + score.reference_latency - since;
        return;
      end
      wait_us(1.0);
    end
  endtask

  logic [31:0] watched [5] = '{default: '1};
  int          watched_errors = 0;

  task automatic watch_changes();
    logic [15:0] addresses [5] = '{TRIGGER_STATUS, SIDE_STATUS_LEFT, SIDE_STATUS_RIGHT, 16'h0100, 16'h0180};
    logic [31:0] values [5];
    bit changed;
    changed = errors != watched_errors;
    // The write label of a lane moves every crossing and is left out
    foreach (addresses[i]) begin
      host.access(1'b0, addresses[i], 32'd0, reply_timeout, values[i], status);
      if (i >= 3) values[i][11:8] = 4'd0;
      if (values[i] != watched[i]) changed = 1;
    end
    if (changed)
      $display("%t watch: trigger %02h, side %03h %03h, lane 0 %08h, timing lane %08h, %0d errors, last valid grid crossing %0d",
               $realtime, values[0][7:0], values[1][11:0], values[2][11:0], values[3], values[4], errors,
               score.last_valid_crossing);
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
    longint stop_crossing;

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
    write_register(CLOCK_CONTROL, 32'h0000_0001);
    switched = $realtime;
    $display("%t bunch clock qualified, reference back to it %.1f us after the return", $realtime,
             (switched - returned) / 1.0e6);

    // Side and reference-lane status until the words are back, printed on change
    deadline = returned + realign_limit_us * 1.0e6;
    while (score.last_valid_crossing <= stop_crossing && $realtime < deadline) begin
      watch_changes();
      wait_us(2.0);
    end

    await_valid(stop_crossing, returned, realign_limit_us, taken);
    if (taken < 0.0) begin
      fail($sformatf("no valid word within %.0f us of the return", realign_limit_us));
      return;
    end
    step_compared_before = score.compared;
    $display("%t first valid word after the phase step %.1f us after the return, %.1f us after the switch",
             $realtime, taken / 1.0e6, (returned + taken - switched) / 1.0e6);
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
    longint write_crossing;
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
      await_valid(receiver.move_slot + score.slot_offset, written, realign_limit_us, taken);
      if (taken < 0.0) begin
        fail($sformatf("no valid word within %.0f us of the REF_OFFSET write", realign_limit_us));
        return;
      end
      $display("%t zero words from grid crossing %0d, first valid word at the new boundary %.1f us after the write",
               $realtime, receiver.move_slot + score.slot_offset, taken / 1.0e6);
      if (score.valid_words - valid_before < 1) fail("no valid word after the REF_OFFSET write");
    end
  endtask

  task automatic lane_sequences();
    lane_plusargs();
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
    if (check_margins) begin
      read_register(TRIGGER_STATUS, value);
      if (!value[0] || !value[1]) fail($sformatf("TRIGGER_STATUS %08h at the end, words not valid", value));
      read_register(MARGIN_LATCH, value);
      if (value != 0) fail($sformatf("MARGIN_LATCH %08h", value));
      read_register(MARGIN_LATCH_OTHER, value);
      if (value != 0) fail($sformatf("MARGIN_LATCH_OTHER %08h", value));
    end
  endtask
