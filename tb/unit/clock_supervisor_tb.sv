// Unit testbench of the clock supervisor, all cases in one run (+seed=N)
`timescale 1ps/1fs
module clock_supervisor_tb;

  localparam real OSC_PS     = 40000.0;
  localparam real NOMINAL_PS = 1.0e6 / 40.08;
  localparam real US         = 1.0e6;

  // Limits of the documents. Presence and the move back are checked against
  // the edge times seen here, so each limit has a few oscillator cycles added
  // for the synchronizers and is rounded to 0.1 us.
  localparam real SILENT_US        = 1.0;
  localparam real PRESENCE_US      = 2.0;
  localparam real QUALIFY_US       = 100.0;
  localparam real QUALIFY_LATEST   = 201.0;
  localparam int  SWITCH_CYCLES    = 8;
  localparam real SYNCHRONIZER_US  = 0.2;
  localparam real SETTLE_US        = 32.0;

  int unsigned seed = 1;
  int failures;
  longint cycle = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) $display("  FAIL at cycle %0d (%.3f us): %s", cycle, $realtime / US, message);
  endtask

  // Oscillator domain
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #(OSC_PS / 2.0) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_us(input real time_us);
    #(time_us * US);
    @(negedge clk);
  endtask

  // Bunch clock. It stops at whatever level it has, and a restart takes its
  // first edge half a period after bunch_running rises.
  logic   bunch_clk = 1'b0;
  logic   bunch_running = 1'b1;
  real    bunch_period = NOMINAL_PS;
  realtime last_edge, first_edge;
  logic   restarted = 1'b0;

  initial forever begin
    if (!bunch_running) wait (bunch_running);
    #(bunch_period / 2.0);
    if (bunch_running) bunch_clk = ~bunch_clk;
  end

  always @(posedge bunch_clk) begin
    last_edge = $realtime;
    if (restarted) begin
      first_edge = $realtime;
      restarted = 1'b0;
    end
  end

  task automatic stop_bunch();
    #($urandom_range(40000, 0) * 1.0);
    bunch_running = 1'b0;
  endtask

  // Restart at any phase against the oscillator and against the old grid
  task automatic start_bunch(input real period_ps);
    #($urandom_range(40000, 0) * 1.0 + $urandom_range(999, 0) * 0.001);
    bunch_period = period_ps;
    restarted = 1'b1;
    bunch_running = 1'b1;
    wait (!restarted);
  endtask

  // Asynchronous inputs, moved away from the oscillator edges
  logic automatic_switching = 1'b1;
  logic force_crystal = 1'b0;
  logic relock_request = 1'b0;
  logic [3:0] locked_async = '0;
  logic trigger_valid_async = 1'b0;

  task automatic set_locks(input logic [3:0] value);
    #($urandom_range(39000, 1000) * 1.0);
    locked_async = value;
  endtask

  task automatic set_valid(input logic value);
    #($urandom_range(39000, 1000) * 1.0);
    trigger_valid_async = value;
  endtask

  // Device under test
  logic        select_crystal, mux_mode, detector_pll_reset, on_bunch_clock, reference_settling;
  logic        bunch_present, bunch_qualified;
  logic [3:0]  pll_locked;
  logic [15:0] bunch_frequency, relock_count, recovery_time;

  clock_supervisor supervisor (
    .clk,
    .rst,
    .bunch_clk,
    .automatic_switching,
    .force_crystal,
    .relock_request,
    .left_locked_async   (locked_async[0]),
    .right_locked_async  (locked_async[1]),
    .pipe_locked_async   (locked_async[2]),
    .eth_locked_async    (locked_async[3]),
    .trigger_valid_async,
    .select_crystal,
    .mux_mode,
    .detector_pll_reset,
    .on_bunch_clock,
    .reference_settling,
    .bunch_present,
    .bunch_qualified,
    .pll_locked,
    .bunch_frequency,
    .relock_count,
    .recovery_time
  );

  // Event times
  realtime present_rise, present_fall, qualified_rise, select_fall, select_rise;
  realtime reset_rise, reset_fall, request_time;
  int moves_to_bunch = 0;
  int reset_pulses = 0;

  always @(posedge bunch_present)   present_rise = $realtime;
  always @(negedge bunch_present)   present_fall = $realtime;
  always @(posedge bunch_qualified) qualified_rise = $realtime;
  always @(posedge select_crystal)  select_rise = $realtime;
  always @(negedge select_crystal)  select_fall = $realtime;
  always @(posedge detector_pll_reset) begin
    reset_rise = $realtime;
    reset_pulses++;
  end
  always @(negedge detector_pll_reset) reset_fall = $realtime;

  // Reference settling: raised by every move of the select and by nothing
  // else, held for 32 us after the latest move and for 1 us after the
  // detector PLLs are locked again
  realtime settle_rise, settle_fall, detector_lock_time, latest_move;
  int settle_periods = 0;

  always @(posedge (&locked_async[2:0])) detector_lock_time = $realtime;

  always @(posedge reference_settling) begin
    settle_rise = $realtime;
    latest_move = (select_rise > select_fall) ? select_rise : select_fall;
    if (settle_rise - latest_move > 2.0 * OSC_PS)
      fail($sformatf("settling raised %.3f us after the last move of the select", (settle_rise - latest_move) / US));
  end

  always @(negedge reference_settling) if (!rst) begin
    realtime due;
    settle_fall = $realtime;
    settle_periods++;
    latest_move = (select_rise > select_fall) ? select_rise : select_fall;
    due = latest_move + SETTLE_US * US;
    if (detector_lock_time + 1.0 * US > due) due = detector_lock_time + 1.0 * US;
    if (settle_fall < due || settle_fall > due + 4.0 * OSC_PS)
      fail($sformatf("settling ended %.3f us after the move and %.3f us after the lock, expected %.3f and %.3f", 
                     (settle_fall - latest_move) / US, (settle_fall - detector_lock_time) / US,
                     (due - latest_move) / US, (due - detector_lock_time) / US));
  end

  // Rules checked every cycle
  logic mux_mode_before, select_before, automatic_before, force_before, qualified_before, present_before;
  int   valid_off_cycles = 0;

  always @(negedge clk)
    if (!rst) begin
      // Only a lost clock may move the reference off the bunch clock without
      // first holding the valid bit off for 1 us
      if (!select_before && select_crystal && present_before && valid_off_cycles < 25)
        fail($sformatf("reference moved to the crystal %0d cycles after on_bunch_clock fell, expected 25", valid_off_cycles));
      valid_off_cycles <= on_bunch_clock ? 0 : valid_off_cycles + 1;
      if (select_before && !select_crystal) begin
        moves_to_bunch++;
        if (mux_mode_before) fail("reference moved to the bunch clock in the forced mode");
        if (!qualified_before) fail("reference moved to the bunch clock before qualification");
        if (!automatic_before) fail("reference moved to the bunch clock with automatic switching off");
        if (force_before) fail("reference moved to the bunch clock while forced to the crystal");
      end
      if (on_bunch_clock && select_crystal) fail("on_bunch_clock set while the reference is the crystal");
      // Qualification is registered, so it may trail a loss by one cycle
      if (bunch_qualified && !bunch_present && !present_before) fail("qualified without the bunch clock present");
      mux_mode_before  <= mux_mode;
      select_before    <= select_crystal;
      automatic_before <= automatic_switching;
      force_before     <= force_crystal;
      qualified_before <= bunch_qualified;
      present_before   <= bunch_present;
    end

  // The level follows a move within a cycle
  int   cycles_since_move = 1000;
  logic select_seen = 1'b1;

  always @(negedge clk)
    if (!rst) begin
      select_seen       <= select_crystal;
      cycles_since_move <= (select_crystal != select_seen) ? 0 : cycles_since_move + 1;
      if (cycles_since_move >= 1 && cycles_since_move < 790 && !reference_settling)
        fail($sformatf("settling low %0d cycles after a move", cycles_since_move));
    end

  // Case steps
  task automatic expect_on_crystal_forced(input string where);
    if (!select_crystal || !mux_mode) fail($sformatf("%s: select_crystal %b, mux_mode %b, expected the crystal in the forced mode",
                                                     where, select_crystal, mux_mode));
    if (on_bunch_clock) fail($sformatf("%s: on_bunch_clock set", where));
  endtask

  // Waits for the bunch clock to be seen, qualified and selected, counted
  // from the first edge after a restart (or after the reset)
  task automatic expect_switch_back(input string where, input realtime from);
    realtime deadline;

    deadline = from + (QUALIFY_LATEST + 1.0) * US;
    while (!bunch_present && $realtime < from + PRESENCE_US * US) @(negedge clk);
    if (!bunch_present) fail($sformatf("%s: bunch clock not present %.1f us after its first edge", where, PRESENCE_US));

    while (select_crystal && $realtime < deadline) @(negedge clk);
    if (select_crystal) begin
      fail($sformatf("%s: still on the crystal %.0f us after the return", where, QUALIFY_LATEST + 1.0));
      return;
    end
    if (qualified_rise - from < QUALIFY_US * US)
      fail($sformatf("%s: qualified %.2f us after the return, before a whole window", where, (qualified_rise - from) / US));
    if (select_fall - qualified_rise < SWITCH_CYCLES * OSC_PS - 1.0 || select_fall - qualified_rise > (SWITCH_CYCLES + 2) * OSC_PS)
      fail($sformatf("%s: move %.0f oscillator cycles after qualification, expected %0d", where,
                     (select_fall - qualified_rise) / OSC_PS, SWITCH_CYCLES));
    cycles(2);
    if (!on_bunch_clock) fail($sformatf("%s: on_bunch_clock clear after the move", where));
    $display("%s: present %.2f us, qualified %.2f us, on the bunch clock %.2f us after the first edge", where,
             (present_rise - from) / US, (qualified_rise - from) / US, (select_fall - from) / US);
  endtask

  // The PLLs drop lock when their reference stops and relock on the crystal
  task automatic lose_clock(input string where, input real stop_us);
    realtime stopped;
    logic on_bunch;
    logic [15:0] relocks;

    on_bunch = !select_crystal;
    relocks = relock_count;
    stop_bunch();
    cycles(1);
    set_valid(1'b0);
    while (bunch_present && $realtime < last_edge + PRESENCE_US * US) @(negedge clk);
    if (bunch_present) fail($sformatf("%s: bunch clock still present %.1f us after its last edge", where, PRESENCE_US));
    else if (present_fall - last_edge < SILENT_US * US)
      fail($sformatf("%s: presence lost %.2f us after the last edge, before %.1f us of silence", where,
                     (present_fall - last_edge) / US, SILENT_US));
    cycles(1);
    expect_on_crystal_forced(where);
    if (bunch_qualified) fail($sformatf("%s: still qualified after the loss", where));
    if (on_bunch) begin
      if (select_rise < present_fall - OSC_PS) fail($sformatf("%s: crystal selected before the clock was lost", where));
      $display("%s: presence lost %.2f us after the last edge, crystal selected %.0f ns later", where,
               (present_fall - last_edge) / US, (select_rise - present_fall) / 1000.0);
    end else begin
      $display("%s: presence lost %.2f us after the last edge", where, (present_fall - last_edge) / US);
    end

    stopped = $realtime;
    set_locks(4'b1000);
    wait_us(5.0);
    set_locks(4'b1111);
    cycles(4);
    if (relock_count != relocks + 16'd1)
      fail($sformatf("%s: RELOCK_COUNT %0d after the relock on the crystal, expected %0d", where, relock_count, relocks + 1));
    while ($realtime < stopped + stop_us * US) @(negedge clk);
    expect_on_crystal_forced(where);
    if (bunch_present) fail($sformatf("%s: bunch clock present while stopped", where));
  endtask

  // Valid words come back a given time after the move, and RECOVERY_TIME
  // must hold that time from the first edge to the valid bit, in us
  task automatic recover(input string where, input real after_switch_us);
    realtime returned, valid_time;
    real measured;

    returned = first_edge;
    wait_us(after_switch_us);
    set_valid(1'b1);
    valid_time = $realtime;
    measured = (valid_time - returned) / US;
    cycles(8);
    $display("%s: first valid word %.3f us after the return, RECOVERY_TIME %0d us", where, measured, recovery_time);
    if (real'(recovery_time) > measured + SYNCHRONIZER_US || real'(recovery_time) < measured - 1.0 - SYNCHRONIZER_US)
      fail($sformatf("%s: RECOVERY_TIME %0d us for %.3f us", where, recovery_time, measured));
  endtask

  logic [15:0] value;
  realtime returned;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("clock_supervisor_tb: seed %0d", seed);

    // Power-on on the crystal
    cycles(20);
    #($urandom_range(30000, 1000) * 1.0);
    rst = 1'b0;
    returned = $realtime;
    cycles(1);
    expect_on_crystal_forced("power-on");
    if (relock_count != 0 || recovery_time != 0)
      fail($sformatf("power-on: RELOCK_COUNT %0d, RECOVERY_TIME %0d, expected 0", relock_count, recovery_time));
    wait_us(3.0);
    set_locks(4'b1000);
    wait_us(2.0);
    set_locks(4'b1111);
    cycles(4);
    if (pll_locked != 4'b1111) fail($sformatf("pll_locked %b after the first lock", pll_locked));
    expect_switch_back("power-on", returned);
    if (relock_count != 0) fail($sformatf("RELOCK_COUNT %0d after the first lock, expected 0", relock_count));
    if (reset_pulses != 0) fail("detector PLL reset without a relock request");
    wait_us(32.0);
    set_valid(1'b1);

    // Lock levels, one PLL at a time
    for (int pll = 0; pll < 4; pll++) begin
      value = relock_count;
      set_locks(4'b1111 & ~(4'b0001 << pll));
      cycles(4);
      if (pll_locked != (4'b1111 & ~(4'b0001 << pll))) fail($sformatf("pll_locked %b with PLL %0d unlocked", pll_locked, pll));
      wait_us(3.0);
      set_locks(4'b1111);
      cycles(4);
      if (pll_locked != 4'b1111) fail($sformatf("pll_locked %b after PLL %0d relocked", pll_locked, pll));
      if (relock_count != value + (pll < 3 ? 16'd1 : 16'd0))
        fail($sformatf("RELOCK_COUNT %0d after a relock of PLL %0d, expected %0d", relock_count, pll, value + (pll < 3)));
    end

    // All three detector PLLs return to lock one after the other, which is one relock
    value = relock_count;
    set_locks(4'b1000);
    wait_us(1.0);
    set_locks(4'b1001);
    wait_us(1.0);
    set_locks(4'b1101);
    wait_us(1.0);
    set_locks(4'b1111);
    cycles(4);
    if (relock_count != value + 16'd1) fail($sformatf("RELOCK_COUNT %0d after a staggered relock, expected %0d", relock_count, value + 1));

    // Relock request: valid held off for 1 us, then the PLLs reset for 1 us
    value = relock_count;
    @(posedge clk);
    #1000;
    relock_request = 1'b1;
    @(posedge clk);
    request_time = $realtime;
    #1000;
    relock_request = 1'b0;
    cycles(2);
    if (on_bunch_clock) fail("relock: on_bunch_clock still set after the request");
    while (!detector_pll_reset && $realtime < request_time + 3.0 * US) @(negedge clk);
    if (!detector_pll_reset) fail("relock: no detector PLL reset");
    set_locks(4'b1000);
    while (detector_pll_reset && $realtime < reset_rise + 3.0 * US) @(negedge clk);
    if (reset_rise - request_time < 0.95 * US || reset_rise - request_time > 1.1 * US)
      fail($sformatf("relock: PLL reset %.3f us after the request, expected 1 us", (reset_rise - request_time) / US));
    if (reset_fall - reset_rise < 0.95 * US || reset_fall - reset_rise > 1.1 * US)
      fail($sformatf("relock: PLL reset held %.3f us, expected 1 us", (reset_fall - reset_rise) / US));
    if (select_crystal) fail("relock: reference moved to the crystal");
    $display("relock: PLL reset %.3f us after the request, held %.3f us", (reset_rise - request_time) / US,
             (reset_fall - reset_rise) / US);
    wait_us(5.0);
    set_locks(4'b1111);
    cycles(4);
    if (!on_bunch_clock) fail("relock: on_bunch_clock clear after the relock");
    if (relock_count != value + 16'd1) fail($sformatf("relock: RELOCK_COUNT %0d, expected %0d", relock_count, value + 1));
    if (reset_pulses != 1) fail($sformatf("%0d detector PLL resets for one request", reset_pulses));
    if (settle_rise > request_time) fail("relock: settling raised without a move of the reference");

    // Edges counted over 1 ms
    while ($realtime < 2.1e3 * US) @(negedge clk);
    $display("frequency: BUNCH_FREQUENCY %0d at 40.08 MHz", bunch_frequency);
    if (bunch_frequency < 16'd40079 || bunch_frequency > 16'd40081)
      fail($sformatf("BUNCH_FREQUENCY %0d at 40.08 MHz, expected 40,080", bunch_frequency));

    // A gap below 1 us keeps the clock present
    stop_bunch();
    #($urandom_range(800, 300) * 1000.0);
    start_bunch(NOMINAL_PS);
    wait_us(2.0);
    if (!bunch_present || select_crystal) fail("short gap: bunch clock lost");

    // Lost clock, valid words back some 35 us after the move
    reset_pulses = 0;
    lose_clock("lost clock", 20.0);
    start_bunch(NOMINAL_PS);
    expect_switch_back("lost clock", first_edge);
    recover("lost clock", 31.9 + $urandom_range(5000, 0) * 0.001);

    // The valid bit drops and returns without a lost clock
    value = recovery_time;
    set_valid(1'b0);
    wait_us(7.0);
    set_valid(1'b1);
    cycles(8);
    if (recovery_time != value) fail($sformatf("RECOVERY_TIME went from %0d to %0d without a lost clock", value, recovery_time));

    // Lost clock with a long recovery
    lose_clock("long recovery", 20.0);
    start_bunch(NOMINAL_PS);
    expect_switch_back("long recovery", first_edge);
    recover("long recovery", 500.0 + $urandom_range(700000, 0) * 0.001);

    // The clock comes back, goes again before it is qualified and returns
    lose_clock("second return", 20.0);
    start_bunch(NOMINAL_PS);
    wait_us(40.0);
    value = recovery_time;
    lose_clock("second return", 10.0);
    if (recovery_time != value) fail("second return: RECOVERY_TIME changed without a valid word");
    start_bunch(NOMINAL_PS);
    expect_switch_back("second return", first_edge);
    recover("second return", 40.0);
    if (reset_pulses != 0) $display("lost clock: %0d detector PLL resets from the supervisor", reset_pulses);

    // Forced to the crystal and back. The valid bit goes off 1 us ahead of the move.
    value = relock_count;
    #($urandom_range(39000, 1000) * 1.0);
    force_crystal = 1'b1;
    request_time = $realtime;
    cycles(3);
    if (on_bunch_clock) fail("force: on_bunch_clock still set after the write");
    while (!select_crystal && $realtime < request_time + 3.0 * US) @(negedge clk);
    if (!select_crystal) fail("force: reference not on the crystal");
    else if (select_rise - request_time < 0.95 * US || select_rise - request_time > 1.1 * US)
      fail($sformatf("force: crystal selected %.3f us after the write, expected 1 us", (select_rise - request_time) / US));
    $display("force: crystal selected %.3f us after the write, mux_mode %b", (select_rise - request_time) / US, mux_mode);
    wait_us(250.0);
    if (!select_crystal) fail("force: reference left the crystal while forced");
    if (!bunch_present || !bunch_qualified) fail("force: bunch clock no longer present and qualified");
    #($urandom_range(39000, 1000) * 1.0);
    force_crystal = 1'b0;
    returned = $realtime;
    while (select_crystal && $realtime < returned + (QUALIFY_LATEST + 1.0) * US) @(negedge clk);
    if (select_crystal) fail("force: still on the crystal after the release");
    else $display("force: back on the bunch clock %.2f us after the release", (select_fall - returned) / US);
    cycles(2);
    if (!on_bunch_clock) fail("force: on_bunch_clock clear after the move back");
    if (reset_pulses != 0) fail("force: detector PLL reset without a relock request");

    // The PLLs lose lock in the pull-in and lock again after the 32 us
    set_locks(4'b1000);
    wait_us(40.0);
    if (!reference_settling) fail("relock in the pull-in: settling ended while the PLLs are unlocked");
    set_locks(4'b1111);
    wait_us(2.0);
    if (reference_settling) fail("relock in the pull-in: settling still high 2 us after the lock");
    $display("relock in the pull-in: settling ended %.3f us after the lock", (settle_fall - detector_lock_time) / US);

    // Automatic switching off: a lost clock still moves to the crystal, and
    // the clock is qualified but never taken
    automatic_switching = 1'b0;
    wait_us(10.0);
    lose_clock("automatic off", 20.0);
    start_bunch(NOMINAL_PS);
    returned = first_edge;
    wait_us(300.0);
    if (!bunch_qualified) fail("automatic off: bunch clock not qualified");
    if (!select_crystal) fail("automatic off: reference moved to the bunch clock");
    #($urandom_range(39000, 1000) * 1.0);
    automatic_switching = 1'b1;
    returned = $realtime;
    while (select_crystal && $realtime < returned + (QUALIFY_LATEST + 1.0) * US) @(negedge clk);
    if (select_crystal) fail("automatic on: still on the crystal");
    else $display("automatic on: back on the bunch clock %.2f us after the write", (select_fall - returned) / US);
    set_valid(1'b1);

    // A stopped clock reads no edges, and 40.00 MHz and 40.20 MHz are never qualified
    lose_clock("stopped", 2100.0);
    $display("stopped: BUNCH_FREQUENCY %0d", bunch_frequency);
    if (bunch_frequency != 0) fail($sformatf("BUNCH_FREQUENCY %0d with the clock stopped, expected 0", bunch_frequency));
    start_bunch(1.0e6 / 40.00);
    wait_us(400.0);
    if (!bunch_present) fail("40.00 MHz: bunch clock not present");
    if (bunch_qualified || !select_crystal) fail("40.00 MHz: bunch clock qualified");
    wait_us(1700.0);
    $display("40.00 MHz: BUNCH_FREQUENCY %0d", bunch_frequency);
    if (bunch_frequency < 16'd39999 || bunch_frequency > 16'd40001)
      fail($sformatf("BUNCH_FREQUENCY %0d at 40.00 MHz, expected 40,000", bunch_frequency));
    bunch_period = 1.0e6 / 40.20;
    wait_us(400.0);
    if (bunch_qualified || !select_crystal) fail("40.20 MHz: bunch clock qualified");
    bunch_period = NOMINAL_PS;
    returned = $realtime;
    while (select_crystal && $realtime < returned + (QUALIFY_LATEST + 1.0) * US) @(negedge clk);
    if (select_crystal) fail("40.08 MHz again: still on the crystal");
    else $display("40.08 MHz again: on the bunch clock %.2f us after the change", (select_fall - returned) / US);

    $display("moves to the bunch clock %0d, RELOCK_COUNT %0d, settling periods %0d", moves_to_bunch, relock_count,
             settle_periods);
    // Every move here starts a period of its own, and the last one is still running
    if (settle_periods != 2 * moves_to_bunch - 1)
      fail($sformatf("%0d settling periods for %0d moves each way", settle_periods, moves_to_bunch));
    if (failures == 0) $display("clock_supervisor_tb: PASS");
    else $display("clock_supervisor_tb: FAIL, %0d errors", failures);
    if (failures != 0) $fatal(1, "clock_supervisor_tb failed");
    $finish;
  end

  initial begin
    #(20.0e3 * US);
    $fatal(1, "clock_supervisor_tb: time-out");
  end

endmodule
