// Top-level testbench of strip_trigger_top
module tb_top;
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::*;

  // Pins
  logic        bunch_clk_p;
  logic        crystal_clk;
  logic        osc25_clk;
  logic [31:0] strip_lane_p;
  logic        timing_lane_p;
  wire  [5:0]  trigger_lane_p;
  wire         rgmii_rxc;
  wire  [3:0]  rgmii_rxd;
  wire         rgmii_rx_ctl;
  wire         rgmii_txc;
  wire  [3:0]  rgmii_txd;
  wire         rgmii_tx_ctl;
  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_reset_n;
  wire  [3:0]  fe_scl;
  wire  [3:0]  fe_sda;
  wire  [3:0]  fe_reset_n;
  wire  [1:0]  led;

  pullup (phy_mdio);
  for (genvar b = 0; b < 4; b++) begin : bus_pullup
    pullup (fe_scl[b]);
    pullup (fe_sda[b]);
  end

  strip_trigger_top dut (
    .bunch_clk_p, .crystal_clk, .osc25_clk,
    .strip_lane_p, .timing_lane_p, .trigger_lane_p,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .fe_scl, .fe_sda, .fe_reset_n, .led
  );

  // Lanes and trigger outputs
  for (genvar lane = 0; lane < 32; lane++) begin : strip_driver
    tb_lane_driver #(.LANE(lane)) driver (.pin(strip_lane_p[lane]));
  end

  tb_lane_driver #(.LANE(TIMING_LANE)) timing_driver (.pin(timing_lane_p));

  tb_trigger_receiver receiver (.pins(trigger_lane_p));

  tb_scoreboard score ();

  tb_ethernet_host host (
    .rxc(rgmii_rxc), .rxd(rgmii_rxd), .rx_ctl(rgmii_rx_ctl),
    .txc(rgmii_txc), .txd(rgmii_txd), .tx_ctl(rgmii_tx_ctl)
  );

  // Clocks
  //
  // The bunch clock rises at the start of every crossing of the grid. When
  // stopped it stays low and comes back on the same grid.
  bit  bunch_running = 1;
  real crystal_ppm = 2.0;
  real crystal_phase = 99700.0;
  real osc_ppm = -15.0;

  initial begin
    longint g;
    g = 0;
    bunch_clk_p = 1'b0;
    wait (configured);
    forever begin
      #(crossing_time(g) - $realtime);
      if (bunch_running) bunch_clk_p = 1'b1;
      #(bunch_period / 2.0);
      bunch_clk_p = 1'b0;
      g++;
    end
  end

  initial begin
    real period;
    crystal_clk = 1'b0;
    wait (configured);
    period = bunch_period * (1.0 + crystal_ppm * 1.0e-6);
    #(crystal_phase - $realtime);
    crystal_clk = 1'b1;
    forever #(period / 2.0) crystal_clk = ~crystal_clk;
  end

  // The oscillator can be held low to drop the Ethernet PLL's lock
  bit osc_running = 1;

  initial begin
    real period;
    osc25_clk = 1'b0;
    wait (configured);
    period = 40000.0 * (1.0 + osc_ppm * 1.0e-6);
    forever #(period / 2.0) osc25_clk = osc_running ? ~osc25_clk : 1'b0;
  end

  // Register map
  localparam logic [15:0] DOMAIN_RESET       = 16'h0003;
  localparam logic [15:0] CLOCK_STATUS       = 16'h0010;
  localparam logic [15:0] CLOCK_CONTROL      = 16'h0011;
  localparam logic [15:0] RELOCK_COUNT       = 16'h0013;
  localparam logic [15:0] TRIGGER_STATUS     = 16'h0020;
  localparam logic [15:0] BCR_ERRORS         = 16'h0027;
  localparam logic [15:0] EVENT_COUNTER      = 16'h0028;
  localparam logic [15:0] TIMING_DISAGREE    = 16'h0029;
  localparam logic [15:0] TIMING_CRC_ERRORS  = 16'h002A;
  localparam logic [15:0] ERROR_STATUS       = 16'h0030;
  localparam logic [15:0] ERROR_COUNT        = 16'h0031;
  localparam logic [15:0] ERROR_LATCH        = 16'h0032;
  localparam logic [15:0] ERROR_LATCH_TIMING = 16'h0033;
  localparam logic [15:0] MARGIN_LATCH       = 16'h0034;
  localparam logic [15:0] MARGIN_LATCH_OTHER = 16'h0035;
  localparam logic [15:0] ERROR_CLEAR        = 16'h0036;
  localparam logic [15:0] LEFT_SIDE_CONTROL  = 16'h0190;
  localparam logic [15:0] RIGHT_SIDE_CONTROL = 16'h01A0;
  localparam logic [15:0] GAIN               = 16'h0240;

  // Register access
  logic [31:0] read_data;
  logic [2:0]  status;
  real reply_timeout = 40.0e6;

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    host.access(1'b1, address, data, reply_timeout, ignored, status);
    if (status != 0) fail($sformatf("write %04h = %08h answered with status %0d", address, data, status));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    host.access(1'b0, address, 32'd0, reply_timeout, data, status);
    if (status != 0) fail($sformatf("read %04h answered with status %0d", address, status));
  endtask

  function automatic string status_name(input logic [2:0] code);
    case (code)
      3'd0: return "done";
      3'd1: return "bad address";
      3'd2: return "domain error";
      3'd3: return "aborted";
      3'd4: return "bad request";
      3'd7: return "no reply";
      default: return "unknown";
    endcase
  endfunction

  // Plusargs
  string case_dir;
  int    crossings = 0;
  real   lock_timeout_us = 1500.0;
  int    sync_orbits = 2;
  int    tail_crossings = 48;
  int    min_compared = -1;
  int    max_invalid = 0;
  int    corrupt_expected = -1;
  bit    readback = 0;
  bit    print_lanes = 0;
  real   watch_us = 0.0;
  bit    check_counters = 0;
  bit    check_timing = 0;
  bit    check_events = 0;
  bit    bcr_from_start = 0;
  longint first_bcr;
  bit    check_errors = 0;
  int    reset_domain = -1;
  int    reset_at = -1;
  int    relock_at [$];
  int    min_wraps = 0;
  int    clock_stop_at = -1;
  real   clock_stop_us = 0.0;
  real   max_recovery_us = 1000.0;
  real   recovery_timeout_us = 2000.0;
  bit    retrain_all = 0;
  int    reset_gaps [$];
  real   half_expected [2] = '{-1.0, -1.0};

  function automatic void real_list(input string text, inout real values [LANES]);
    int start, index;
    string item;
    start = 0;
    index = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        item = text.substr(start, i - 1);
        if (index < LANES) values[index] = item.atoreal();
        index++;
        start = i + 1;
      end
    // A single value applies to every lane
    if (index == 1) for (int lane = 1; lane < LANES; lane++) values[lane] = values[0];
  endfunction

  function automatic void int_list(input string text, inout int values [$]);
    int start;
    string item;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        item = text.substr(start, i - 1);
        values.push_back(item.atoi());
        start = i + 1;
      end
  endfunction

  task automatic read_plusargs();
    string text;
    real base, number;
    if (!$value$plusargs("case_dir=%s", case_dir)) $fatal(1, "+case_dir is missing");
    if (!$value$plusargs("crossings=%d", crossings) || crossings <= 0) $fatal(1, "+crossings is missing");
    if ($value$plusargs("bunch_period_ps=%f", number)) bunch_period = number;
    bit_period = bunch_period / WORD_BITS;
    score.latency_limit = 18.0 * bunch_period;
    score.latency_tolerance = 5.0;

    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane] = 0.0;
      lane_drift[lane] = 0.0;
    end
    if ($value$plusargs("lane_skew_ps=%s", text)) real_list(text, lane_skew);
    if ($value$plusargs("drift_ps_per_us=%s", text)) real_list(text, lane_drift);
    if ($value$plusargs("drift_limit_ps=%f", number)) drift_limit = number;
    // Edge clock edges fall on the bit boundaries of the grid, and tap 64 delays
    // by 1,600 ps, so a lane starting 1,073 ps after the grid is sampled mid-bit.
    base = 1073.0;
    void'($value$plusargs("skew_base_ps=%f", base));
    for (int lane = 0; lane < LANES; lane++) lane_skew[lane] += base;

    void'($value$plusargs("crystal_ppm=%f", crystal_ppm));
    void'($value$plusargs("crystal_phase_ps=%f", crystal_phase));
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
    void'($value$plusargs("lock_timeout_us=%f", lock_timeout_us));
    void'($value$plusargs("sync_orbits=%d", sync_orbits));
    void'($value$plusargs("tail_crossings=%d", tail_crossings));
    void'($value$plusargs("min_compared=%d", min_compared));
    void'($value$plusargs("max_invalid=%d", max_invalid));
    void'($value$plusargs("corrupt_expected=%d", corrupt_expected));
    if ($value$plusargs("max_latency_ps=%f", number)) score.latency_limit = number;
    void'($value$plusargs("latency_tolerance_ps=%f", score.latency_tolerance));
    void'($value$plusargs("edge_tolerance_ps=%f", receiver.edge_tolerance));
    if ($value$plusargs("half_latency_ps=%s", text))
      if ($sscanf(text, "%f,%f", half_expected[0], half_expected[1]) != 2)
        $fatal(1, "half_latency_ps needs two values, left and right");
    if ($test$plusargs("check_reference=1")) begin
`ifdef NETLIST_SMOKE
      // The flattened netlist has no plls.reference_clk to watch
      $fatal(1, "check_reference needs the RTL");
`endif
      score.check_reference = 1;
    end
    if ($test$plusargs("readback=1")) readback = 1;
    if ($test$plusargs("print_lanes=1")) print_lanes = 1;
    void'($value$plusargs("watch_us=%f", watch_us));
    if ($test$plusargs("check_counters=1")) check_counters = 1;
    if ($test$plusargs("check_timing=1")) check_timing = 1;
    if ($test$plusargs("check_events=1")) check_events = 1;
    if ($test$plusargs("bcr_from_start=1")) bcr_from_start = 1;
    if ($test$plusargs("check_errors=1")) check_errors = 1;
    void'($value$plusargs("reset_domain=%d", reset_domain));
    void'($value$plusargs("reset_at=%d", reset_at));
    if ($value$plusargs("reset_gaps=%s", text)) int_list(text, reset_gaps);
    else reset_gaps.push_back(0);
    if ($value$plusargs("relock_at=%s", text)) int_list(text, relock_at);
    void'($value$plusargs("min_wraps=%d", min_wraps));
    void'($value$plusargs("clock_stop_at=%d", clock_stop_at));
    void'($value$plusargs("clock_stop_us=%f", clock_stop_us));
    void'($value$plusargs("max_recovery_us=%f", max_recovery_us));
    void'($value$plusargs("recovery_timeout_us=%f", recovery_timeout_us));
    if ($test$plusargs("retrain_all=1")) retrain_all = 1;
  endtask

  // Case files
  logic [15:0] register_address [$];
  logic [31:0] register_data [$];

  task automatic load_case();
    int fd, count;
    logic [15:0] word;
    logic [15:0] address;
    logic [31:0] data;

    fd = $fopen({case_dir, "/lanes.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/lanes.hex", case_dir);
    stimulus = new[crossings * LANES];
    for (int i = 0; i < crossings * LANES; i++) begin
      count = $fscanf(fd, "%h", word);
      if (count != 1) $fatal(1, "%s/lanes.hex: word %0d unreadable", case_dir, i);
      stimulus[i] = word[13:0];
    end
    $fclose(fd);
    data_crossings = crossings;

    score.load({case_dir, "/expected.hex"}, crossings);
    if (corrupt_expected >= 0) begin
      score.expected[corrupt_expected][12] = ~score.expected[corrupt_expected][12];
      $display("expected word of crossing %0d corrupted on purpose", corrupt_expected);
    end

    fd = $fopen({case_dir, "/registers.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/registers.txt", case_dir);
    while ($fscanf(fd, "%h %h\n", address, data) == 2) begin
      register_address.push_back(address);
      register_data.push_back(data);
      if (address == 16'h0022) orbit_length = int'(data[11:0]);
    end
    $fclose(fd);
    if (orbit_length < 48 || orbit_length % CYCLE != 0)
      $fatal(1, "ORBIT_LENGTH %0d must be a multiple of 12 and at least 48 for the scoreboard", orbit_length);
  endtask

  // Expectations taken from the stimulus
  function automatic int untrusted_crossings();
    int total;
    logic [11:0] payload;
    total = 0;
    for (int n = 0; n < data_crossings; n++) begin
      payload = stimulus[n * LANES + TIMING_LANE][13:2];
      if (payload[11:8] != payload[7:4] || payload[7:4] != payload[3:0]) total++;
    end
    return total;
  endfunction

  function automatic int timing_crc_frames();
    int total;
    logic [47:0] bits;
    logic [3:0] received;
    logic [13:0] word;
    total = 0;
    for (int f = 0; f < data_crossings / 4; f++) begin
      for (int i = 0; i < 4; i++) begin
        word = stimulus[(4 * f + i) * LANES + TIMING_LANE];
        bits[47 - 12 * i -: 12] = word[13:2];
        received[3 - i] = word[0];
      end
      if (crc4(bits) != received) total++;
    end
    return total;
  endfunction

  function automatic int accepts();
    int total;
    logic [11:0] payload;
    logic l1a;
    total = 0;
    for (int n = 0; n < data_crossings; n++) begin
      payload = stimulus[n * LANES + TIMING_LANE][13:2];
      l1a = (payload[11] & payload[7]) | (payload[11] & payload[3]) | (payload[7] & payload[3]);
      total += l1a;
    end
    return total;
  endfunction

  // Error count and latches of the model at the end of the data
  logic [31:0] model_error_count;
  logic [32:0] model_error_latch;

  task automatic load_model_errors();
    int fd, index, flag, check, fields;
    logic [11:0] bunch;
    logic [3:0]  command;
    logic [35:0] mask;
    logic [31:0] count;
    string line;
    fd = $fopen({case_dir, "/model.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/model.txt", case_dir);
    model_error_count = 0;
    model_error_latch = 0;
    while ($fgets(line, fd) > 0) begin
      fields = $sscanf(line, "%d %h %h %d %h %d %h", index, bunch, command, flag, mask, check, count);
      if (fields != 7) $fatal(1, "%s/model.txt: line unreadable: %s", case_dir, line);
      model_error_latch |= mask[32:0];
      model_error_count = count;
    end
    $fclose(fd);
  endtask

  // Waiting on the grid
  function automatic longint now_crossing();
    return crossing_at($realtime);
  endfunction

  task automatic wait_crossing(input longint g);
    if (crossing_time(g) > $realtime) #(crossing_time(g) - $realtime);
  endtask

  task automatic wait_us(input real us);
    #(us * 1.0e6);
  endtask

  // Bring-up
  //
  // Requests are dropped while the Ethernet domain is in reset, so polls
  // without a reply are expected here and are not counted as errors.
  int bring_up_timeouts = 0;

  task automatic wait_ready(input string why);
    real deadline;
    logic [31:0] clocks, trigger;
    deadline = $realtime + lock_timeout_us * 1.0e6;
    forever begin
      host.access(1'b0, CLOCK_STATUS, 32'd0, 4.0e6, clocks, status);
      if (status == 0 && clocks[5:2] == 4'b1110) begin
        host.access(1'b0, TRIGGER_STATUS, 32'd0, 4.0e6, trigger, status);
        if (status == 0 && trigger[4:2] == 3'b111) break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("%s: not ready after %.0f us (CLOCK_STATUS %08h, TRIGGER_STATUS %08h)",
                       why, lock_timeout_us, clocks, trigger));
        finish();
      end
      wait_us(2.0);
    end
    bring_up_timeouts = host.timeouts;
    print_status();
    $display("%t %s: clocks %08h, trigger status %08h, crossing %0d", $realtime, why, clocks, trigger,
             now_crossing());
  endtask

  task automatic configure();
    logic [31:0] value;
    for (int i = 0; i < register_address.size(); i++)
      write_register(register_address[i], register_data[i]);
    if (readback)
      for (int i = 0; i < register_address.size(); i++) begin
        read_register(register_address[i], value);
        if (value != register_data[i])
          fail($sformatf("register %04h reads %08h after writing %08h", register_address[i], value,
                         register_data[i]));
      end
    $display("%t %0d registers written%s", $realtime, register_address.size(),
             readback ? " and read back" : "");
  endtask

  // Counters before the data
  logic [31:0] bcr_errors_before, disagree_before, timing_crc_before, events_before;

  task automatic snapshot();
    read_register(TIMING_DISAGREE, disagree_before);
    read_register(TIMING_CRC_ERRORS, timing_crc_before);
    read_register(EVENT_COUNTER, events_before);
  endtask

  // Domain reset in mid-traffic
  //
  // Each round writes a scratch register of the domain, resets the domain,
  // waits the given number of receive-clock cycles after the reply and writes
  // the scratch register again. The second write must be answered, and a read
  // must then show its value if it was done and the first value otherwise.
  task automatic reset_rounds();
    logic [15:0] scratch;
    logic [31:0] first, second, value;
    logic [2:0]  second_status;
    real deadline;
    int round;

    case (reset_domain)
      0: begin scratch = GAIN + 16'd63; first = 32'd64; second = 32'd65; end
      1: begin scratch = LEFT_SIDE_CONTROL; first = 32'h0000_0800; second = 32'h0000_0900; end
      2: begin scratch = RIGHT_SIDE_CONTROL; first = 32'h0000_0800; second = 32'h0000_0900; end
      default: $fatal(1, "reset_domain %0d is not 0, 1 or 2", reset_domain);
    endcase

    round = 0;
    foreach (reset_gaps[i]) begin
      write_register(scratch, first);
      write_register(DOMAIN_RESET, 32'd1 << reset_domain);
      repeat (reset_gaps[i]) @(posedge rgmii_rxc);
      host.access(1'b1, scratch, second, reply_timeout, value, second_status);
      if (second_status == 3'd7 || second_status == 3'd1 || second_status == 3'd4)
        fail($sformatf("reset round %0d: write after the reset answered %s", round, status_name(second_status)));

      // Read back once the domain answers again
      deadline = $realtime + 200.0e6;
      forever begin
        host.access(1'b0, scratch, 32'd0, reply_timeout, value, status);
        if (status == 0 || $realtime > deadline) break;
        wait_us(1.0);
      end
      if (status != 0) fail($sformatf("reset round %0d: read of %04h answered %s", round, scratch, status_name(status)));
      else if (second_status == 0 && value != second)
        fail($sformatf("reset round %0d: done write of %08h reads %08h", round, second, value));
      else if (second_status != 0 && value != first)
        fail($sformatf("reset round %0d: refused write (%s) was executed, reads %08h", round,
                       status_name(second_status), value));
      $display("%t reset round %0d, gap %0d: write after reset %s, reads %08h", $realtime, round,
               reset_gaps[i], status_name(second_status), value);

      // Put the scratch register back
      write_register(scratch, first);
      round++;
    end
  endtask

  // Lost bunch clock
  //
  // The clock stops for clock_stop_us and comes back on the crossing grid. Its
  // phase against the crystal, on which the board runs meanwhile, is that of
  // crystal_phase_ps and the crystal's offset, so the PLLs pull in over it after
  // the switch back. Registers are read every 2 us throughout. With
  // retrain_all=1 both sides are told to sweep every lane once the PLLs have
  // pulled in and the sides are phase ready again, the worst case of the
  // recovery.
  localparam logic [15:0] SCRATCH_REGISTER = 16'h0002;
  localparam logic [15:0] RECOVERY_TIME    = 16'h0014;
  localparam logic [15:0] ORBIT_COUNTER    = 16'h002C;
  localparam logic [15:0] BCR_PERIOD       = 16'h002D;

  real    clock_returned;
  longint return_crossing;

  task automatic poll_lost_clock(input string phase, input bit lost, output logic [31:0] clocks,
                                 output logic [31:0] trigger, output logic [2:0] trigger_status);
    logic [31:0] value;
    host.access(1'b0, CLOCK_STATUS, 32'd0, reply_timeout, clocks, status);
    if (status != 0) fail($sformatf("%s: CLOCK_STATUS answered %s", phase, status_name(status)));
    host.access(1'b1, SCRATCH_REGISTER, 32'(now_crossing()), reply_timeout, value, status);
    if (status != 0) fail($sformatf("%s: SCRATCH write answered %s", phase, status_name(status)));
    host.access(1'b0, TRIGGER_STATUS, 32'd0, reply_timeout, trigger, trigger_status);
    if (trigger_status != 0 && trigger_status != 2)
      fail($sformatf("%s: TRIGGER_STATUS answered %s", phase, status_name(trigger_status)));
    if (lost && trigger_status == 0 && trigger[0]) fail($sformatf("%s: TRIGGER_STATUS shows valid words", phase));
  endtask

  task automatic lost_clock();
    logic [31:0] clocks, trigger, value;
    logic [2:0]  trigger_status;
    real    stopped, switched, retrained, recovery, lanes_time, recovery_error;
    int     valid_before, polls, sweep_polls, valid_polls;
    longint first_back, cleared;
    bit     retrain_done, lanes_back;

    wait_crossing(data_start + clock_stop_at);
    $display("%t bunch clock stopped at data crossing %0d for %.1f us", $realtime, now_crossing() - data_start,
             clock_stop_us);
    bunch_running = 0;
    stopped = $realtime;

    // The words in flight leave within a microsecond, and none is valid after them
    wait_us(2.0);
    valid_before = score.valid_words;
    while ($realtime < stopped + (clock_stop_us - 2.0) * 1.0e6) begin
      poll_lost_clock("clock lost", 1, clocks, trigger, trigger_status);
      if (clocks[0]) fail($sformatf("bunch clock reported present while stopped (CLOCK_STATUS %08h)", clocks));
      wait_us(2.0);
    end
    if (stopped + clock_stop_us * 1.0e6 > $realtime) #(stopped + clock_stop_us * 1.0e6 - $realtime);
    bunch_running = 1;
    clock_returned = $realtime;
    return_crossing = now_crossing();
    if (!clocks[2]) fail($sformatf("reference not on the crystal while the clock was lost (CLOCK_STATUS %08h)", clocks));
    if (score.valid_words != valid_before)
      fail($sformatf("%0d valid words while the bunch clock was lost", score.valid_words - valid_before));
    $display("%t bunch clock back at crossing %0d", $realtime, return_crossing);

    // Recovery, until the first valid word after the return and, with
    // retrain_all, until every lane is locked again after its sweep
    switched = 0.0;
    retrained = 0.0;
    retrain_done = !retrain_all;
    lanes_back = !retrain_all;
    lanes_time = 0.0;
    polls = 0;
    sweep_polls = 0;
    valid_polls = 0;
    while ((score.valid_words == valid_before || !lanes_back) && $realtime < clock_returned + recovery_timeout_us * 1.0e6) begin
      poll_lost_clock("recovery", switched == 0.0, clocks, trigger, trigger_status);

      // A lane that sweeps has its strips zeroed while the words may stay
      // valid, so the crossings of the sweeps are not compared with the model
      if (retrain_done && !lanes_back) begin
        sweep_polls++;
        if (trigger_status == 0 && trigger[0]) valid_polls++;

        // An iteration with the lane poll takes about 45 us, so clear 100 us ahead
        for (longint n = cleared; n < now_crossing() - data_start + 4000 && n < data_crossings; n++)
          if (n >= 0) score.comparable[n] = 0;
        cleared = now_crossing() - data_start + 4000;
        if (++polls % 5 == 0) begin
          lanes_back = 1;
          for (int lane = 0; lane < LANES; lane++) begin
            host.access(1'b0, 16'h0100 + 16'(4 * lane), 32'd0, reply_timeout, value, status);
            if (status != 0 || !value[0] || value[1]) lanes_back = 0;
          end
          if (lanes_back) begin
            lanes_time = $realtime;
            $display("%t every lane locked again after its sweep, %.1f us after the return", $realtime,
                     (lanes_time - clock_returned) / 1.0e6);
          end
        end
      end

      if (switched == 0.0 && !clocks[2]) begin
        switched = $realtime;
        $display("%t reference back on the bunch clock, %.1f us after the return", $realtime,
                 (switched - clock_returned) / 1.0e6);
      end
      // The PLLs pull in for up to 32 us after the switch, and sweeps during the
      // pull-in would measure a moving eye
      if (!retrain_done && switched != 0.0 && $realtime > switched + 35.0e6 && trigger_status == 0
          && trigger[3:2] == 2'b11) begin
        // The left side sweeps from its own write on, and its first zeroed
        // words leave before the four accesses over Ethernet are done, so
        // take the next 100 us out of the comparison now, from two frames back
        cleared = now_crossing() - data_start - 8;
        for (longint n = cleared; n < cleared + 4000 && n < data_crossings; n++)
          if (n >= 0) score.comparable[n] = 0;
        cleared += 4000;
        read_register(LEFT_SIDE_CONTROL, value);
        write_register(LEFT_SIDE_CONTROL, value | 32'h0001_0000);
        read_register(RIGHT_SIDE_CONTROL, value);
        write_register(RIGHT_SIDE_CONTROL, value | 32'h0001_0000);
        retrained = $realtime;
        retrain_done = 1;
        $display("%t every lane of both sides told to sweep, %.1f us after the return", $realtime,
                 (retrained - clock_returned) / 1.0e6);
      end
      wait_us(2.0);
    end
    if (score.valid_words == valid_before || !lanes_back) begin
      fail($sformatf("no valid word, or a lane still sweeping, %.0f us after the return", recovery_timeout_us));
      return;
    end

    first_back = score.last_valid_crossing;
    foreach (score.valid_after[i])
      if (score.valid_after[i] > return_crossing) begin
        first_back = score.valid_after[i];
        break;
      end
    recovery = crossing_time(first_back) + score.reference_latency - clock_returned;
    if (first_back <= return_crossing) fail($sformatf("valid word of crossing %0d, before the return", first_back));
    read_register(RECOVERY_TIME, value);
    $display("recovery: first valid word of grid crossing %0d, %.1f us after the return (RECOVERY_TIME %0d us)%s",
             first_back, recovery / 1.0e6, value,
             retrain_all ? $sformatf(", every lane back %.1f us after the return, the sweeps started at %.1f us",
                                     (lanes_time - clock_returned) / 1.0e6, (retrained - clock_returned) / 1.0e6) : "");
    if (retrain_all) $display("recovery: valid bit set in %0d of %0d polls during the sweeps", valid_polls, sweep_polls);

    // RECOVERY_TIME counts whole microseconds up to the valid bit of the
    // pipeline, which reaches the pins up to one latency later. Both ends go
    // through oscillator synchronizers, so 0.2 us is added on either side.
    recovery_error = recovery / 1.0e6 - value;
    if (recovery_error < -0.2 || recovery_error > 1.2 + score.reference_latency / 1.0e6)
      fail($sformatf("RECOVERY_TIME %0d us for a first valid word %.1f us after the return", value, recovery / 1.0e6));
    if (lanes_time - clock_returned > recovery) recovery = lanes_time - clock_returned;
    if (recovery > max_recovery_us * 1.0e6)
      fail($sformatf("recovery took %.1f us, above the limit of %.0f us", recovery / 1.0e6, max_recovery_us));
  endtask

  // Event numbers count from the last ECR of the data
  task automatic event_counter_check();
    logic [31:0] value;
    int expected, last_ecr;
    logic [11:0] payload;
    logic [3:0] command;

    last_ecr = -1;
    expected = 0;
    for (int n = 0; n < data_crossings; n++) begin
      payload = stimulus[n * LANES + TIMING_LANE][13:2];
      command = (payload[11:8] & payload[7:4]) | (payload[11:8] & payload[3:0]) | (payload[7:4] & payload[3:0]);
      if (command[1]) begin
        last_ecr = n;
        expected = 0;
      end
      if (command[3]) expected++;
    end
    read_register(EVENT_COUNTER, value);
    $display("EVENT_COUNTER %0d, %0d accepts since the last ECR (data crossing %0d)", value, expected, last_ecr);
    if (last_ecr < 0) fail("the case has no ECR in its data, so event numbers are not checked");
    else if (value != expected) fail("EVENT_COUNTER differs from the accepts since the last ECR");
  endtask

  // After a lost clock: event numbers and the timing counters
  task automatic lost_clock_final();
    logic [31:0] value, orbits;

    event_counter_check();
    read_register(BCR_PERIOD, value);
    read_register(ORBIT_COUNTER, orbits);
    $display("BCR_PERIOD %08h, ORBIT_COUNTER %0d", value, orbits);
    if (value[11:0] != 12'(orbit_length) || value[16])
      fail($sformatf("BCR_PERIOD %08h, expected %0d crossings and no flag", value, orbit_length));
    if (orbits == 0) fail("ORBIT_COUNTER did not move");
  endtask

  // Checks after the data
  task automatic final_checks();
    logic [31:0] value, latch, latch_timing, count;
    int expected;

    if (check_counters) begin
      read_register(BCR_ERRORS, value);
      if (value != bcr_errors_before) fail($sformatf("BCR_ERRORS went from %0d to %0d during the data", bcr_errors_before, value));
      read_register(TRIGGER_STATUS, value);
      if (value[7]) fail("mark error latch set");
      if (!value[1]) fail("bunch counter not synchronized at the end");
      read_register(MARGIN_LATCH, value);
      if (value != 0) fail($sformatf("MARGIN_LATCH %08h", value));
      read_register(MARGIN_LATCH_OTHER, value);
      if (value != 0) fail($sformatf("MARGIN_LATCH_OTHER %08h", value));
    end

    if (check_timing) begin
      read_register(TIMING_DISAGREE, value);
      expected = untrusted_crossings();
      if (value - disagree_before != expected)
        fail($sformatf("TIMING_DISAGREE moved by %0d, the stimulus has %0d untrusted crossings", value - disagree_before, expected));
      $display("TIMING_DISAGREE moved by %0d (stimulus %0d)", value - disagree_before, expected);
      read_register(TIMING_CRC_ERRORS, value);
      expected = timing_crc_frames();
      if (value - timing_crc_before != expected)
        fail($sformatf("TIMING_CRC_ERRORS moved by %0d, the stimulus has %0d failing frames", value - timing_crc_before, expected));
      $display("TIMING_CRC_ERRORS moved by %0d (stimulus %0d)", value - timing_crc_before, expected);
      read_register(EVENT_COUNTER, value);
      expected = accepts();
      if (value - events_before != expected)
        fail($sformatf("EVENT_COUNTER moved by %0d, the stimulus has %0d accepts", value - events_before, expected));
      $display("EVENT_COUNTER moved by %0d (stimulus %0d)", value - events_before, expected);
    end

    if (check_events && clock_stop_at < 0) event_counter_check();

    if (check_errors) begin
      load_model_errors();
      read_register(ERROR_COUNT, count);
      read_register(ERROR_LATCH, latch);
      read_register(ERROR_LATCH_TIMING, latch_timing);
      read_register(ERROR_STATUS, value);
      $display("ERROR_COUNT %0d (model %0d), ERROR_LATCH %08h (model %08h), timing %0d (model %0d), ERROR_STATUS %08h",
               count, model_error_count, latch, model_error_latch[31:0], latch_timing[0], model_error_latch[32], value);
      if (count != model_error_count) fail("ERROR_COUNT differs from the model");
      if (latch != model_error_latch[31:0]) fail("ERROR_LATCH differs from the model");
      if (latch_timing[0] != model_error_latch[32]) fail("ERROR_LATCH_TIMING differs from the model");
      if (value[1] != |model_error_latch) fail("global input error differs from the latches");
      write_register(ERROR_CLEAR, 32'd1);
      read_register(ERROR_COUNT, count);
      read_register(ERROR_LATCH, latch);
      read_register(ERROR_LATCH_TIMING, latch_timing);
      read_register(ERROR_STATUS, value);
      if (count != 0 || latch != 0 || latch_timing[0] || value[1:0] != 0)
        fail($sformatf("after one ERROR_CLEAR: count %0d, latch %08h, timing %0d, status %08h", count, latch,
                       latch_timing[0], value));
    end
  endtask

  // Status summary for the log
  task automatic print_status();
    logic [31:0] value;
    string line;
    logic [15:0] addresses [] = '{CLOCK_STATUS, TRIGGER_STATUS, 16'h0024, 16'h0025, BCR_ERRORS, ERROR_STATUS,
                                   MARGIN_LATCH, MARGIN_LATCH_OTHER, 16'h0191, 16'h01A1, 16'h0100, 16'h0180};
    line = "status";
    foreach (addresses[i]) begin
      host.access(1'b0, addresses[i], 32'd0, 4.0e6, value, status);
      line = {line, $sformatf(" %04h=%08h", addresses[i], value)};
    end
    $display("%s", line);
    if (print_lanes)
      for (int lane = 0; lane < LANES; lane++) begin
        line = $sformatf("lane %0d", lane);
        for (int offset = 0; offset < 4; offset++) begin
          host.access(1'b0, 16'h0100 + 16'(4 * lane + offset), 32'd0, 4.0e6, value, status);
          line = {line, $sformatf(" %08h", value)};
        end
        $display("%s", line);
      end
  endtask

  // Side and reference-lane status every 2 µs, for diagnosis
  task automatic watch(input real us);
    logic [31:0] left, right, lane0, timing, trigger;
    real stop;
    stop = $realtime + us * 1.0e6;
    while ($realtime < stop) begin
      host.access(1'b0, TRIGGER_STATUS, 32'd0, 4.0e6, trigger, status);
      host.access(1'b0, 16'h0191, 32'd0, 4.0e6, left, status);
      host.access(1'b0, 16'h01A1, 32'd0, 4.0e6, right, status);
      host.access(1'b0, 16'h0100, 32'd0, 4.0e6, lane0, status);
      host.access(1'b0, 16'h0180, 32'd0, 4.0e6, timing, status);
      $display("%t watch: trigger %02h, side %03h %03h, lane 0 %08h, timing lane %08h", $realtime, trigger[7:0],
               left[11:0], right[11:0], lane0, timing);
      wait_us(2.0);
    end
  endtask

  // Result
  task automatic finish();
    int comparable, wanted;
    comparable = 0;
    foreach (score.comparable[n]) comparable += score.comparable[n];
    wanted = min_compared < 0 ? comparable : min_compared;
    if (score.compared == 0) fail("no trigger word was compared");
    else if (score.compared < wanted)
      fail($sformatf("%0d words compared, at least %0d required", score.compared, wanted));
    if (score.invalid_in_data > max_invalid)
      fail($sformatf("%0d invalid words where the model has a word, at most %0d allowed", score.invalid_in_data, max_invalid));
    if (score.wraps < min_wraps)
      fail($sformatf("%0d orbit wraps compared, at least %0d required", score.wraps, min_wraps));
    if (receiver.eye_errors > 0) fail($sformatf("%0d trigger-lane edges off their bit phase", receiver.eye_errors));
    if (half_expected[0] >= 0.0 && score.have_reference)
      for (int side = 0; side < 2; side++)
        if (score.half_min[side] < half_expected[side] - score.latency_tolerance
            || score.half_max[side] > half_expected[side] + score.latency_tolerance)
          fail($sformatf("%s half %.1f to %.1f ps from the grid, expected %.1f ps", side == 0 ? "left" : "right",
                         score.half_min[side], score.half_max[side], half_expected[side]));
    if (host.timeouts > bring_up_timeouts)
      fail($sformatf("%0d register accesses had no reply", host.timeouts - bring_up_timeouts));
    print_status();

    $display("compared %0d of %0d comparable words, %0d mismatches, %0d valid and %0d invalid words received, %0d invalid in the data",
             score.compared, comparable, score.mismatches, score.valid_words, score.invalid_words, score.invalid_in_data);
    if (score.have_reference) begin
      $display("latency %.1f to %.1f ns, %.3f to %.3f crossings, from the earliest input lane",
               score.pin_latency_min / 1000.0, score.pin_latency_max / 1000.0,
               score.pin_latency_min / bunch_period, score.pin_latency_max / bunch_period);
      $display("halves from the grid: left %.1f to %.1f ps, right %.1f to %.1f ps, right half %.2f bits after the left",
               score.half_min[0], score.half_max[0], score.half_min[1], score.half_max[1],
               (score.half_min[1] - score.half_min[0]) / bit_period);
    end
    $display("trigger edges at most %.1f ps (left) and %.1f ps (right) off their bit phase once aligned, %0d words found with a half moved",
             receiver.edge_worst[0], receiver.edge_worst[1], score.half_moves);
    $display("%0d orbit wraps compared, %0d register accesses", score.wraps, host.accesses);
    if (errors == 0) $display("tb_top: PASS %s", case_dir);
    else $display("tb_top: FAIL %s (%0d errors)", case_dir, errors);
    $finish;
  endtask

  // Monitoring, supervision and front-end checks
  `include "tb_monitor_checks.sv"

  // Mark phase, crossing phase and pipeline-reset sequences
  `include "tb_mark_checks.sv"

  // Test sequence
  initial begin
    longint end_crossing;
    real stop_time;

    $timeformat(-9, 1, " ns", 12);
    read_plusargs();
    configured = 1;
    load_case();
    if (bcr_from_start) bcr_base = 0;
    if (check_errors) load_model_errors();

    wait_ready("bring-up");
    if (watch_us > 0.0) watch(watch_us);
    configure();
    write_register(ERROR_CLEAR, 32'd1);
    snapshot();

    // BCRs from the next whole orbit, data after sync_orbits more. With
    // bcr_from_start they have run on the same orbit grid since crossing 0.
    first_bcr = ((now_crossing() + 24) / orbit_length + 1) * orbit_length;
    if (!bcr_from_start) bcr_base = first_bcr;
    data_start = first_bcr + sync_orbits * orbit_length;
    $display("%t BCR from crossing %0d, data from crossing %0d", $realtime, bcr_base, data_start);
    end_crossing = data_start + crossings + tail_crossings;
    monitor_start();
    mark_start();

    // The first BCR comes at an arbitrary count, so BCR_ERRORS is taken after it
    wait_crossing(first_bcr + CYCLE);
    read_register(BCR_ERRORS, bcr_errors_before);

    if (reset_at >= 0) begin
      wait_crossing(data_start + reset_at);
      $display("%t reset of domain %0d at data crossing %0d", $realtime, reset_domain, now_crossing() - data_start);
      reset_rounds();
    end
    foreach (relock_at[i]) begin
      wait_crossing(data_start + relock_at[i]);
      $display("%t relock of the detector PLLs at data crossing %0d", $realtime, now_crossing() - data_start);
      write_register(CLOCK_CONTROL, 32'h0000_0005);
    end
    if (clock_stop_at >= 0) lost_clock();
    lane_sequences();

    wait_crossing(end_crossing);
    monitor_finish();
    mark_finish();
    final_checks();
    ethernet_checks();
    if (clock_stop_at >= 0) lost_clock_final();
    lane_final();
    finish();
  end

`include "tb_protocol_sequences.sv"
`include "tb_lane_sequences.sv"

endmodule
