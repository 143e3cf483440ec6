// Mark phase, crossing phase and pipeline-reset sequences, included in tb_top

  localparam logic [15:0] MARK_CONTROL = 16'h0023;
  localparam logic [15:0] MARK_STATUS  = 16'h0024;

  // Which checks run, from the case
  bit  check_mark_learn = 0;
  int  mark_cycle_expected = -1;
  int  mark_write_at [$];
  int  mark_write [$];
  int  phase_resets = 0;
  int  phase_reset_at = 0;
  int  phase_reset_spacing = 480;
  bit  check_read_strobe = 0;
  bit  check_read_labels = 0;
  int  corrupt_read_label = -1;
  real latency_expected = 0.0;
  int  skew_step_at = -1;
  real skew_step_ps = 0.0;
  bit  mark_done = 1;

  task automatic mark_plusargs();
    string text;
    check_mark_learn  = $test$plusargs("check_mark_learn=1");
    check_read_strobe = $test$plusargs("check_read_strobe=1");
    check_read_labels = $test$plusargs("check_read_labels=1");
    void'($value$plusargs("corrupt_read_label=%d", corrupt_read_label));
`ifdef NETLIST_SMOKE
    // The flattened netlist has no reader scope to see the passed labels' commands in
    if (check_read_labels) $fatal(1, "check_read_labels needs the RTL");
`endif
    void'($value$plusargs("mark_cycle_expected=%d", mark_cycle_expected));
    if ($value$plusargs("mark_write_at=%s", text)) int_list(text, mark_write_at);
    if ($value$plusargs("mark_write=%s", text)) int_list(text, mark_write);
    if (mark_write_at.size() != mark_write.size()) $fatal(1, "mark_write_at and mark_write differ in length");
    void'($value$plusargs("phase_resets=%d", phase_resets));
    void'($value$plusargs("phase_reset_at=%d", phase_reset_at));
    void'($value$plusargs("phase_reset_spacing=%d", phase_reset_spacing));
    void'($value$plusargs("latency_ps=%f", latency_expected));
    void'($value$plusargs("crossing_skew_step_at=%d", skew_step_at));
    void'($value$plusargs("crossing_skew_step_ps=%f", skew_step_ps));
  endtask

  // Crossing clock skew changed while running, as a clock tree that drifts
  // across the coincident pipeline edge would do
  task automatic crossing_skew_step();
    wait_crossing(data_start + skew_step_at);
`ifdef NETLIST_SMOKE
    // The flattened netlist has no plls.pipe_pll scope to write the skew into
    $fatal(1, "crossing_skew_step needs the RTL");
`else
    $display("%t crossing clock moved from %.1f to %.1f ps against the pipeline clock at data crossing %0d", $realtime,
             dut.plls.pipe_pll.os_skew_ps, skew_step_ps, now_crossing() - data_start);
    dut.plls.pipe_pll.os_skew_ps = skew_step_ps;
`endif
  endtask

  // Read strobe spacing
  //
  // The units behind the frame reader take three pipeline cycles for each
  // crossing (cluster_finder reports the same), so a strobe less than three
  // cycles after the last one is an error even where no crossing is read twice.
  int  strobe_cycles = 0;
  bit  strobe_seen = 0;
  bit  strobe_watch = 0;
  int  strobe_faults = 0;

  always @(posedge dut.pipe_clk)
    if (strobe_watch) begin
      strobe_cycles++;
      if (dut.read_strobe) begin
        if (strobe_seen && strobe_cycles < 3) begin
          strobe_faults++;
          if (strobe_faults <= 5)
            fail($sformatf("read strobe %0d pipeline cycles after the last one (grid crossing %0d)", strobe_cycles,
                           now_crossing()));
        end
        strobe_seen = 1;
        strobe_cycles = 0;
      end
    end

  // Read labels
  //
  // Each read must take the label after the last one, or the one after that
  // when read_skip says that a label was passed over. A passed label's
  // timing-lane entry must hold no command. Only the first read after a
  // pipeline reset or a read_jump may take any other label.
  bit  label_watch = 0;
  bit  label_seen = 0;
  bit  label_excused = 0;
  logic [3:0] label_last;
  logic [3:0] label_command [12];
  longint label_seen_at [12];
  longint label_cycle = 0;
  int  label_reads = 0;
  int  label_faults = 0;
  int  label_skips = 0;
  int  label_jumps = 0;

`ifndef NETLIST_SMOKE
  always @(posedge dut.pipe_clk)
    if (label_watch) begin
      logic [3:0] step, passed;
      longint passed_crossing;
      label_cycle++;
      if (dut.read_jump) begin
        label_excused = 1;
        label_jumps++;
      end
      if (dut.read_strobe) begin
        label_reads++;
        step = lane_pkg::label_sub(dut.read_label, label_last);
        passed = lane_pkg::label_sub(dut.read_label, 4'd1);
        if (label_seen && !label_excused && step != (dut.read_skip ? 4'd2 : 4'd1)) begin
          label_faults++;
          if (label_faults <= 5)
            fail($sformatf("read label %0d after %0d, not the next one (read_skip %0b, grid crossing %0d)", dut.read_label,
                           label_last, dut.read_skip, now_crossing()));
        end
        if (dut.read_skip) begin
          label_skips++;
          // The read of the label after the passed one comes well within 12
          // crossings of its crossing at the pins, so the label names it
          passed_crossing = now_crossing() - 1 - (now_crossing() - 1 - longint'(passed)) % 12;
          if (label_skips <= 5)
            $display("%t label %0d passed over, %s by its label", $realtime, passed, score.crossing_name(passed_crossing));
          if (step == 4'd2 && (label_command[passed] != 4'd0 || label_cycle - label_seen_at[passed] > 12)) begin
            label_faults++;
            if (label_faults <= 5)
              fail($sformatf("label %0d passed over with command %04b, at the read address %0d cycles before (grid crossing %0d)",
                             passed, label_command[passed], label_cycle - label_seen_at[passed], now_crossing()));
          end
        end
        label_seen = 1;
        label_excused = 0;
        label_last = dut.read_label;
        if (label_reads == corrupt_read_label) begin
          label_last = label_last == 4'd11 ? 4'd0 : label_last + 4'd1;
          $display("%t read label %0d taken as %0d on purpose", $realtime, dut.read_label, label_last);
        end
      end
      if (dut.rst_pipe) label_excused = 1;

      // Command of the entry at the read address, for a label passed later
      if (dut.reader.read_address < 4'd12) begin
        label_command[dut.reader.read_address] = dut.reader.timing_read_locked ?
                                                 lane_pkg::majority(dut.reader.timing_data) : 4'd0;
        label_seen_at[dut.reader.read_address] = label_cycle;
      end
    end
`endif

`ifndef NETLIST_SMOKE
  // Learning of MARK_CYCLE, for the log
  always @(posedge dut.pipe_clk)
    if (dut.mark_cycle_learned) begin
      string reference;
      if (dut.select_crystal) reference = "on the crystal";
      else reference = "on the bunch clock";
      if (dut.reference_settling) reference = {reference, ", settling"};
      $display("%t MARK_CYCLE learned as %0d at a BCR, reference %s", $realtime, dut.mark_cycle_observed, reference);
    end
`endif

  // Pipeline reset edges, to place each reset against the orbit
  real pipe_reset_time = 0.0;

  always @(posedge dut.rst_pipe)
    pipe_reset_time = $realtime;

  // Learned MARK_CYCLE and the BCR period
  //
  // MARK_CYCLE is learned at the first BCR, so the second BCR gives the first
  // period, half an orbit before this read. With bcr_from_start it is learned
  // during bring-up, and the read comes at the same point. A MARK_CYCLE
  // learned from the settled bunch clock leaves every later edge at d = 0,
  // with the mark margin flag clear.
  task automatic mark_settled_check(input string when, input logic [31:0] mark, input logic [31:0] trigger);
    if (mark[5:4] != 2'b00)
      fail($sformatf("MARK_STATUS %08h %s, the last edge at d = %0d", mark, when, $signed(mark[5:4])));
    if (trigger[6]) fail($sformatf("mark margin flag set %s (TRIGGER_STATUS %08h)", when, trigger));
  endtask

  task automatic mark_learn_checks();
    logic [31:0] control, mark, period, period_errors, trigger;
    wait_crossing(first_bcr + orbit_length + orbit_length / 2);
    read_register(MARK_CONTROL, control);
    read_register(MARK_STATUS, mark);
    read_register(BCR_PERIOD, period);
    read_register(BCR_PERIOD_ERRORS, period_errors);
    $display("%t after the second BCR: MARK_CONTROL %08h, MARK_STATUS %08h, BCR_PERIOD %08h, BCR_PERIOD_ERRORS %0d",
             $realtime, control, mark, period, period_errors);
    if (control[4]) fail($sformatf("MARK_AUTO still set after the first BCR (MARK_CONTROL %08h)", control));
    if (mark_cycle_expected >= 0 && control[1:0] != 2'(mark_cycle_expected))
      fail($sformatf("MARK_CYCLE learned as %0d, this case needs %0d", control[1:0], mark_cycle_expected));
    if (check_mark_learn) begin
      if (period[11:0] != 12'(orbit_length) || period[16])
        fail($sformatf("BCR_PERIOD %08h after the second BCR, expected %0d and no flag", period, orbit_length));
      if (period_errors != 0) fail($sformatf("BCR_PERIOD_ERRORS %0d after the second BCR", period_errors));
      // Read here only, since a read takes about 2 us and the MARK_CONTROL
      // writes of a case may follow closely
      read_register(TRIGGER_STATUS, trigger);
      mark_settled_check("after the second BCR", mark, trigger);
    end
  endtask

  // MARK_CONTROL writes while running
  //
  // The two status reads after a write take about 4 us, so they are left out
  // when the next write is due within 400 crossings.
  task automatic mark_writes();
    logic [31:0] mark, margin;
    foreach (mark_write_at[i]) begin
      if (now_crossing() > data_start + mark_write_at[i])
        fail($sformatf("MARK_CONTROL write %0d due at data crossing %0d, already at %0d", i, mark_write_at[i],
                       now_crossing() - data_start));
      wait_crossing(data_start + mark_write_at[i]);
      write_register(MARK_CONTROL, 32'(mark_write[i]));
      if (i + 1 < mark_write_at.size() && mark_write_at[i + 1] - mark_write_at[i] < 400) begin
        $display("%t MARK_CONTROL written %08h at data crossing %0d", $realtime, mark_write[i], mark_write_at[i]);
        continue;
      end
      read_register(MARK_STATUS, mark);
      read_register(MARGIN_LATCH_OTHER, margin);
      $display("%t MARK_CONTROL written %08h at data crossing %0d, then MARK_STATUS %08h, MARGIN_LATCH_OTHER %08h",
               $realtime, mark_write[i], mark_write_at[i], mark, margin);
    end
  endtask

  // Pipeline resets stepped through the 12-crossing cycle
  //
  // Round r is sent r x 12 / phase_resets crossings later in its crossing
  // cycle than round 0, so the rounds meet the mark edge at every phase. The
  // reset is placed by the edge of rst_pipe. After it the counter restarts,
  // the first BCR clears it and the second synchronizes it, so the first
  // valid word must be that of the crossing after the second BCR, with no
  // valid word before it and none missing after it.
  task automatic phase_reset_rounds();
    real step, sent;
    longint target, reset_crossing, next_bcr, first_expected, first_seen;
    int position, earlier, gaps;
    logic [31:0] trigger;

    step = CYCLE * bunch_period / phase_resets;
    for (int r = 0; r < phase_resets; r++) begin
      target = data_start + phase_reset_at + r * phase_reset_spacing;
      if (now_crossing() >= target)
        fail($sformatf("reset round %0d due at data crossing %0d, already at %0d", r, target - data_start,
                       now_crossing() - data_start));
      wait_crossing(target);
      #(r * step);
      earlier = score.valid_after.size();
      sent = $realtime;
      write_register(DOMAIN_RESET, 32'd1);
      if (pipe_reset_time < sent) begin
        fail($sformatf("reset round %0d: no pipeline reset seen", r));
        continue;
      end

      reset_crossing = crossing_at(pipe_reset_time);
      position = orbit_position(reset_crossing);
      next_bcr = reset_crossing - position + orbit_length;
      first_expected = next_bcr + orbit_length + 1;
      if (position < 24 || position > orbit_length - 24)
        fail($sformatf("reset round %0d at orbit position %0d, too close to a BCR to tell which BCR counts", r,
                       position));

      wait_crossing(first_expected + 60);
      read_register(TRIGGER_STATUS, trigger);
      gaps = score.valid_after.size() - earlier;
      first_seen = gaps > 0 ? score.valid_after[earlier] : -1;
      $display("%t reset round %0d: reset %.1f ns after the send, %.3f crossings into the orbit, first valid word of %s (expected %s), %0d restarts, TRIGGER_STATUS %08h",
               $realtime, r, (pipe_reset_time - sent) / 1000.0,
               position + (pipe_reset_time - crossing_time(reset_crossing)) / bunch_period,
               first_seen < 0 ? "none" : score.crossing_name(first_seen), score.crossing_name(first_expected), gaps,
               trigger);
      if (trigger[7]) fail($sformatf("reset round %0d: mark error latch set (TRIGGER_STATUS %08h)", r, trigger));
      if (!trigger[1]) fail($sformatf("reset round %0d: counter not synchronized (TRIGGER_STATUS %08h)", r, trigger));
      if (gaps == 0) fail($sformatf("reset round %0d: no valid word after the reset", r));
      else if (first_seen != first_expected)
        fail($sformatf("reset round %0d: first valid word of %s, expected %s after the second BCR", r,
                       score.crossing_name(first_seen), score.crossing_name(first_expected)));
      if (gaps > 1) fail($sformatf("reset round %0d: valid words restarted %0d times", r, gaps));
    end
  endtask

  // Sequence hooks, like those of the monitoring checks
  task automatic mark_start();
    mark_plusargs();
    strobe_watch = check_read_strobe;
    label_watch = check_read_labels;
    if (skew_step_at >= 0)
      fork
        crossing_skew_step();
      join_none
    if (check_mark_learn || mark_cycle_expected >= 0 || mark_write_at.size() > 0 || phase_resets > 0) begin
      mark_done = 0;
      fork
        begin
          if (check_mark_learn || mark_cycle_expected >= 0) mark_learn_checks();
          if (mark_write_at.size() > 0) mark_writes();
          if (phase_resets > 0) phase_reset_rounds();
          mark_done = 1;
        end
      join_none
    end
  endtask

  task automatic mark_finish();
    logic [31:0] control, mark, period, period_errors, trigger;
    wait (mark_done);
    strobe_watch = 0;
    label_watch = 0;
    if (check_read_strobe) begin
      $display("read strobes: %0d closer than three pipeline cycles", strobe_faults);
      if (!strobe_seen) fail("no read strobe seen");
    end
    if (check_read_labels) begin
      $display("read labels: %0d reads, %0d faults, %0d passed labels, %0d read jumps", label_reads, label_faults,
               label_skips, label_jumps);
      if (label_reads == 0) fail("no read label seen");
    end

    if (mark_write_at.size() > 0 || phase_resets > 0 || skew_step_at >= 0 || label_skips > 0) begin
      $write("valid words restarted at");
      foreach (score.valid_after[i]) $write(" %s", score.crossing_name(score.valid_after[i]));
      $display("%s", score.valid_after.size() == 0 ? " no crossing" : "");
    end

    if (check_mark_learn || mark_write_at.size() > 0) begin
      read_register(MARK_CONTROL, control);
      read_register(MARK_STATUS, mark);
      read_register(BCR_PERIOD, period);
      read_register(BCR_PERIOD_ERRORS, period_errors);
      $display("%t at the end: MARK_CONTROL %08h, MARK_STATUS %08h, BCR_PERIOD %08h, BCR_PERIOD_ERRORS %0d",
               $realtime, control, mark, period, period_errors);
      if (period[11:0] != 12'(orbit_length) || period[16])
        fail($sformatf("BCR_PERIOD %08h at the end, expected %0d and no flag", period, orbit_length));
      if (period_errors != 0) fail($sformatf("BCR_PERIOD_ERRORS %0d at the end", period_errors));
      if (mark_write.size() > 0 && control != 32'(mark_write[mark_write.size() - 1]))
        fail($sformatf("MARK_CONTROL reads %08h after the last write of %08h", control, mark_write[mark_write.size() - 1]));
      if (check_mark_learn && mark_write.size() == 0) begin
        read_register(TRIGGER_STATUS, trigger);
        if (mark_cycle_expected >= 0 && control != 32'(mark_cycle_expected))
          fail($sformatf("MARK_CONTROL reads %08h at the end, expected %08h", control, mark_cycle_expected));
        mark_settled_check("at the end", mark, trigger);
      end
    end

    if (latency_expected > 0.0) begin
      if (!score.have_reference) fail("no valid word, so the latency is unknown");
      else if (score.reference_latency > latency_expected + score.latency_tolerance
               || score.reference_latency < latency_expected - score.latency_tolerance)
        fail($sformatf("latency %.1f ps from the grid, %.1f ps away from the usual %.1f ps", score.reference_latency,
                       score.reference_latency - latency_expected, latency_expected));
      else $display("latency %.1f ps from the grid, the usual %.1f ps", score.reference_latency, latency_expected);
    end
  endtask
