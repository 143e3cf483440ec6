// Lane receiver testbench: serial lanes through the primitive models, one test per run (+test=NAME)
`timescale 1ps/1fs
module lane_receiver_tb;

  localparam real BIT_PS      = 1782.15;
  localparam real CROSSING_PS = 14.0 * BIT_PS;
  localparam real T0          = 20.0 * CROSSING_PS;
  localparam real TAP_PS      = 25.0;
  localparam int  LANES       = 3;
  localparam int  DEPTH       = 1 << 17;
  localparam int  TIMING_LANE = 2;

  // Jitter: uniform deterministic part plus Gaussian random part
  real dj_ps = 300.0;
  real rj_ps = 40.0;
  real clean_margin_ps;

  string test_name;
  bit    configured = 1'b0;
  int    failures;
  int    plant;
  int    seed;

  task automatic fail(input string message);
    failures++;
    $display("  FAIL: %s", message);
  endtask

  // Clocks and divider
  logic eclk = 1'b0;
  logic sclk;
  logic divider_reset;
  logic divider_slip;

  always #(BIT_PS) eclk = ~eclk;

  CLKDIVF #(.DIV("3.5")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(divider_slip), .CDIVX(sclk));

  // Configuration
  logic       rst;
  logic       pll_locked;
  logic [3:0] target_offset;
  logic       reference_rule;
  logic       timing_enable;
  logic [LANES-1:0][6:0] commission_tap;
  logic [7:0] retrain_threshold = 8'd8;
  logic [7:0] track_threshold   = 8'd2;
  logic       settling          = 1'b0;
  logic       on_crystal        = 1'b0;
  logic       retrain_request   = 1'b0;

  // Pads
  logic [LANES-1:0] pad = '0;

  // Side controller
  logic       first_half, start_cycle, reference_enable, lanes_enable;
  logic       reference_realign, reference_retrain, side_ready;
  logic [3:0] slips;

  // Receivers
  wire  [LANES-1:0] delay_loadn, delay_move, delay_direction, delayed;
  wire  [LANES-1:0][6:0] deser;
  wire  [LANES-1:0] store_write, store_locked, frame_write, frame_error;
  wire  [LANES-1:0][3:0] store_label;
  wire  [LANES-1:0][11:0] store_data;
  wire  [LANES-1:0][1:0] frame_index;
  wire  [LANES-1:0] locked, sweeping, zeroed;
  wire  [LANES-1:0][3:0] offset;
  wire  [LANES-1:0][3:0] label;
  wire  [LANES-1:0][6:0] tap;
  wire  [LANES-1:0][7:0] retrain_count;
  wire  [LANES-1:0][15:0] error_count;
  wire  [LANES-1:0][6:0] window_first, window_last;
  wire  [LANES-1:0] command_valid, command_trusted;
  wire  [LANES-1:0][3:0] command;
  wire  [LANES-1:0][15:0] disagree_count, crc_error_count;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_reference;

  assign lane_enable    = {timing_enable && lanes_enable, lanes_enable, reference_enable};
  assign lane_reference = {1'b1, 1'b0, reference_rule};

  lane_side_control control (
    .clk(sclk), .rst(rst), .pll_locked(pll_locked),
    .reference_locked(locked[0]), .reference_offset(offset[0]), .target_offset(target_offset),
    .reference_sweeping(sweeping[0]), .reference_settling(settling), .reference_on_crystal(on_crystal),
    .first_half(first_half), .start_cycle(start_cycle), .divider_slip(divider_slip),
    .reference_enable(reference_enable), .lanes_enable(lanes_enable),
    .reference_realign(reference_realign), .reference_retrain(reference_retrain),
    .ready(side_ready), .slips(slips)
  );

  // One lane: delay, gearing and receiver
  `define LANE(N) \
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay_``N ( \
      .A(pad[N]), .LOADN(delay_loadn[N]), .MOVE(delay_move[N]), .DIRECTION(delay_direction[N]), \
      .Z(delayed[N]), .CFLAG() \
    ); \
 \
    IDDR71B gearing_``N ( \
      .D(delayed[N]), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0), \
      .Q6(deser[N][6]), .Q5(deser[N][5]), .Q4(deser[N][4]), .Q3(deser[N][3]), \
      .Q2(deser[N][2]), .Q1(deser[N][1]), .Q0(deser[N][0]) \
    ); \
 \
    lane_unit #(.TIMING(N == TIMING_LANE)) receiver_``N ( \
      .clk(sclk), .rst(rst), .forget(1'b0), \
      .deser(deser[N]), .first_half(first_half), \
      .enable(lane_enable[N]), \
      .realign(reference_realign), \
      .retrain(N == 0 ? reference_retrain || retrain_request : 1'b0), \
      .phase_reference(lane_reference[N]), .reference_hold(settling), \
      .commission_tap(commission_tap[N]), \
      .retrain_threshold(retrain_threshold), .track_threshold(track_threshold), \
      .delay_loadn(delay_loadn[N]), .delay_move(delay_move[N]), .delay_direction(delay_direction[N]), \
      .store_write(store_write[N]), .store_label(store_label[N]), .store_data(store_data[N]), \
      .store_locked(store_locked[N]), \
      .frame_write(frame_write[N]), .frame_index(frame_index[N]), .frame_error(frame_error[N]), \
      .locked(locked[N]), .sweeping(sweeping[N]), .zeroed(zeroed[N]), \
      .offset(offset[N]), .label(label[N]), .tap(tap[N]), \
      .retrain_count(retrain_count[N]), .error_count(error_count[N]), \
      .window_first(window_first[N]), .window_last(window_last[N]), \
      .command_valid(command_valid[N]), .command(command[N]), .command_trusted(command_trusted[N]), \
      .disagree_count(disagree_count[N]), .crc_error_count(crc_error_count[N]) \
    );

  `LANE(0)
  `LANE(1)
  `LANE(2)
  `undef LANE

  // Transmitters
  real         skew_ps [LANES];
  real         drift_ps [LANES];
  real         drift_total [LANES];
  logic [13:0] error_mask [LANES][DEPTH];
  logic [11:0] sent_payload [LANES][DEPTH];
  real         sent_time [LANES][DEPTH];
  logic [3:0]  sent_command [DEPTH];
  int          sent_last [LANES];

  function automatic logic [3:0] crc4_serial(input logic [47:0] bits);
    logic [3:0] r;
    r = 4'd0;
    for (int i = 47; i >= 0; i--) begin
      logic feedback;
      feedback = r[3] ^ bits[i];
      r = {r[2:0], 1'b0} ^ {2'b00, feedback, feedback};
    end
    return r;
  endfunction

  function automatic real jitter();
    real uniform;
    uniform = (real'($urandom % 100001) / 100000.0 - 0.5) * 2.0 * dj_ps;
    return uniform + real'($dist_normal(seed, 0, int'(rj_ps * 100.0))) / 100.0;
  endfunction

  for (genvar x = 0; x < LANES; x++) begin : transmitter
    initial begin
      logic [13:0] words [4];
      int first_crossing;
      sent_last[x]   = -1;
      drift_total[x] = 0.0;
      wait (configured);
      first_crossing = 12 * (int'(($realtime - T0) / CROSSING_PS) / 12 + 1);
      for (int n = first_crossing; n < DEPTH; n++) begin
        if (n % 4 == 0) begin
          logic [47:0] frame_bits;
          for (int i = 0; i < 4; i++) begin
            logic [11:0] payload;
            if (x == TIMING_LANE) begin
              logic [3:0] cmd;
              cmd = ($urandom % 4 == 0) ? 4'($urandom) : 4'd0;
              sent_command[n + i] = cmd;
              payload = {cmd, cmd, cmd};
            end else begin
              payload = 12'($urandom);
            end
            sent_payload[x][n + i] = payload;
            frame_bits[47 - 12 * i -: 12] = payload;
          end
          for (int i = 0; i < 4; i++) begin
            logic [3:0] crc;
            int         crossing_label;
            crc            = crc4_serial(frame_bits);
            crossing_label = (n + i) % 12;
            words[i] = {sent_payload[x][n + i], (crossing_label % 4) <= (crossing_label / 4), crc[3 - i]};
          end
        end
        sent_time[x][n] = T0 + real'(n) * CROSSING_PS + skew_ps[x] + drift_total[x];
        for (int j = 0; j < 14; j++) begin
          real t;
          t = T0 + real'(14 * n + j) * BIT_PS + skew_ps[x] + drift_total[x] + jitter();
          if (t > $realtime) #(t - $realtime);
          pad[x] = words[n % 4][13 - j] ^ error_mask[x][n][13 - j];
        end
        sent_last[x]    = n;
        drift_total[x] += drift_ps[x];
      end
    end
  end

  // Eye prediction from the transmitter model
  function automatic real sample_position(input int l, input int t);
    real u;
    u = -(T0 + skew_ps[l] + drift_total[l]) - TAP_PS * real'(t);
    u = u - BIT_PS * $floor(u / BIT_PS);
    return u;
  endfunction

  function automatic bit tap_clean(input int l, input int t);
    real u;
    u = sample_position(l, t);
    return (u > clean_margin_ps) && (u < BIT_PS - clean_margin_ps);
  endfunction

  // Window choice by the rule of the specification
  task automatic predict_window(input int l, input bit nearest, input int commission,
                                output int first, output int last, output int centre);
    int run_start, best_width, best_distance;
    bit found;
    found = 0;
    run_start = -1;
    first = -1; last = -1; centre = -1;
    best_width = 0; best_distance = 1000;
    for (int t = 0; t <= 128; t++) begin
      bit clean;
      clean = (t < 128) && tap_clean(l, t);
      if (clean && run_start < 0) run_start = t;
      if (!clean && run_start >= 0) begin
        int width, middle, distance;
        width    = t - run_start;
        middle   = run_start + (width - 1) / 2;
        distance = middle > commission ? middle - commission : commission - middle;
        if (width >= 8 && (!found || (nearest ? distance < best_distance : width > best_width))) begin
          found = 1; first = run_start; last = t - 1; centre = middle;
          best_width = width; best_distance = distance;
        end
        run_start = -1;
      end
    end
  endtask

  // Skew that puts the sample position of tap t at u
  function automatic real skew_for(input int t, input real u, input int whole_bits);
    real s;
    s = -T0 - TAP_PS * real'(t) - u;
    s = s - BIT_PS * $floor(s / BIT_PS);
    return s + real'(whole_bits) * BIT_PS;
  endfunction

  // Frame store writes against what was sent
  int   matched [LANES];
  int   mismatches [LANES];
  int   frame_checks [LANES], frame_mismatches [LANES], frames_flagged [LANES];
  real  latency_min [LANES], latency_max [LANES];
  int   gaps [LANES];
  int   false_commands, commands_checked, trust_mismatches;
  bit   checking;

  task automatic clear_statistics();
    for (int l = 0; l < LANES; l++) begin
      matched[l] = -1; mismatches[l] = 0; frame_checks[l] = 0; frame_mismatches[l] = 0;
      frames_flagged[l] = 0; latency_min[l] = 1.0e12; latency_max[l] = 0.0; gaps[l] = 0;
    end
    false_commands = 0; commands_checked = 0; trust_mismatches = 0;
  endtask

  always @(posedge sclk) begin
    for (int l = 0; l < LANES; l++) begin
      if (checking && store_write[l] && store_locked[l]) begin
        int n;
        n = -1;
        for (int m = sent_last[l]; m >= 0 && m > sent_last[l] - 4; m--)
          if (m % 12 == int'(store_label[l])) begin n = m; break; end
        if (n < 0) begin
          mismatches[l]++;
        end else begin
          logic [11:0] expected;
          real latency;
          expected = sent_payload[l][n] ^ error_mask[l][n][13:2] ^ 12'(plant);
          if (store_data[l] !== expected) mismatches[l]++;
          if (matched[l] >= 0 && n != matched[l] + 1) gaps[l]++;
          matched[l] = n;
          latency = $realtime - sent_time[l][n];
          if (latency < latency_min[l]) latency_min[l] = latency;
          if (latency > latency_max[l]) latency_max[l] = latency;
          if (frame_write[l]) begin
            logic flagged;
            flagged = 1'b0;
            for (int m = n - 3; m <= n; m++) flagged |= (error_mask[l][m] != 14'd0);
            frame_checks[l]++;
            if (frame_error[l] !== flagged) frame_mismatches[l]++;
            if (frame_error[l]) frames_flagged[l]++;
          end
          if (l == TIMING_LANE && command_valid[l]) begin
            logic [11:0] line;
            commands_checked++;
            line = sent_payload[l][n] ^ error_mask[l][n][13:2];
            if (command[l] !== sent_command[n]) false_commands++;
            if (command_trusted[l] !== (line[11:8] == line[7:4] && line[7:4] == line[3:0]))
              trust_mismatches++;
          end
        end
      end
    end
  end

  // Lock losses
  int lock_drops [LANES];
  logic [LANES-1:0] locked_before = '0;

  initial for (int l = 0; l < LANES; l++) lock_drops[l] = 0;

  always @(posedge sclk) begin
    for (int l = 0; l < LANES; l++) if (!rst && locked_before[l] && !locked[l]) lock_drops[l]++;
    locked_before <= locked;
  end

  // Drift tracking log
  initial if ($test$plusargs("track_log")) forever begin
    @(posedge sclk);
    if (receiver_2.bank.lane[0].tracker.tick && receiver_2.bank.lane[0].tracker.track_timer == 12'hFFF)
      $display("%t window soft %0d previous %0d tap %0d up %b step %b false %0d u %.0f", $realtime, receiver_2.bank.lane[0].tracker.soft_count,
               receiver_2.bank.lane[0].tracker.soft_previous, tap[2], receiver_2.bank.lane[0].tracker.track_up, receiver_2.bank.lane[0].tracker.track_step, false_commands,
               sample_position(2, tap[2]));
  end

  // Helpers
  task automatic wait_crossings(input int count);
    #(real'(count) * CROSSING_PS);
  endtask

  function automatic int crossing_now();
    return int'(($realtime - T0) / CROSSING_PS);
  endfunction

  task automatic inject(input int l, input int n, input int bit_index);
    error_mask[l][n][bit_index] = 1'b1;
  endtask

  task automatic start(input logic [3:0] reference_offset);
    configured    = 1'b1;
    rst           = 1'b1;
    pll_locked    = 1'b0;
    divider_reset = 1'b1;
    target_offset = reference_offset;
    #(20000.0);
    divider_reset = 1'b0;
    repeat (20) @(posedge sclk);
    rst = 1'b0;
    repeat (4) @(posedge sclk);
    pll_locked = 1'b1;
  endtask

  task automatic wait_locked(input int l, input int limit_crossings, output bit ok);
    int waited;
    waited = 0;
    ok = 0;
    while (waited < limit_crossings) begin
      if (locked[l] && (l != 0 || side_ready)) begin ok = 1; break; end
      wait_crossings(1);
      waited++;
    end
  endtask

  task automatic check_clean_traffic(input int l, input string what);
    if (mismatches[l] != 0) fail($sformatf("%s: lane %0d has %0d words unlike those sent", what, l, mismatches[l]));
    if (gaps[l] != 0)       fail($sformatf("%s: lane %0d skipped crossings %0d times", what, l, gaps[l]));
    if (frame_mismatches[l] != 0)
      fail($sformatf("%s: lane %0d has %0d wrong frame flags of %0d", what, l, frame_mismatches[l], frame_checks[l]));
    if (frame_checks[l] == 0) fail($sformatf("%s: lane %0d wrote no frame flags", what, l));
  endtask

  // Placement of the three lanes around the eye centres
  int centre [LANES];

  task automatic place_lanes(input int whole_bits_1, input int whole_bits_2);
    int first, last;
    skew_ps[0] = skew_for(64, BIT_PS / 2.0, 0);
    skew_ps[1] = skew_for(60, BIT_PS / 2.0, whole_bits_1);
    skew_ps[2] = skew_for(70, BIT_PS / 2.0, whole_bits_2);
    for (int l = 0; l < LANES; l++) begin
      predict_window(l, 1, 64, first, last, centre[l]);
      commission_tap[l] = 7'(centre[l]);
    end
  endtask

  // Tests
  task automatic test_lock();
    bit ok;
    place_lanes(3, 5);
    start(4'd0);
    wait_locked(0, 400, ok);
    if (!ok) fail("reference lane did not lock and reach phase ready");
    wait_locked(1, 200, ok);
    if (!ok) fail("data lane did not lock");
    wait_locked(2, 200, ok);
    if (!ok) fail("timing lane did not lock");
    wait_crossings(8);
    clear_statistics();
    checking = 1;
    wait_crossings(600);
    for (int l = 0; l < LANES; l++) begin
      check_clean_traffic(l, "lock");
      if (frames_flagged[l] != 0) fail($sformatf("lane %0d flagged %0d frames on a clean line", l, frames_flagged[l]));
      if (sweeping[l] || retrain_count[l] != 0) fail($sformatf("lane %0d swept from its commissioning tap", l));
      if (int'(tap[l]) != centre[l]) fail($sformatf("lane %0d tap %0d, expected %0d", l, tap[l], centre[l]));
    end
    if (offset[0] != 4'd0) fail($sformatf("reference offset %0d, expected 0", offset[0]));
    if (offset[1] != 4'd3) fail($sformatf("data lane offset %0d, expected 3", offset[1]));
    if (offset[2] != 4'd5) fail($sformatf("timing lane offset %0d, expected 5", offset[2]));
    $display("  offsets %0d %0d %0d, slips %0d, start cycle %0d", offset[0], offset[1], offset[2], slips, start_cycle);
    for (int l = 0; l < LANES; l++)
      $display("  lane %0d pad to frame store %.0f to %.0f ps (%.2f to %.2f crossings)", l,
               latency_min[l], latency_max[l], latency_min[l] / CROSSING_PS, latency_max[l] / CROSSING_PS);
  endtask

  task automatic test_errors();
    bit ok;
    int n;
    place_lanes(3, 5);
    start(4'd0);
    wait_locked(0, 400, ok);
    wait_locked(1, 200, ok);
    if (!ok) fail("data lane did not lock");
    wait_crossings(8);
    clear_statistics();
    checking = 1;
    n = crossing_now() + 20;
    n = n - n % 4;
    inject(1, n, 9);          // strip bit
    inject(1, n + 13, 1);     // A bit
    inject(1, n + 30, 0);     // C bit
    inject(1, n + 45, 13);    // two errors in one frame
    inject(1, n + 46, 2);
    wait_crossings(120);
    check_clean_traffic(1, "errors");
    if (frames_flagged[1] != 4) fail($sformatf("%0d frames flagged, expected 4", frames_flagged[1]));
    if (error_count[1] != 16'd4) fail($sformatf("LANE_ERRORS %0d, expected 4", error_count[1]));
    if (!locked[1]) fail("data lane lost lock on single errors");

    // four frames with a wrong A pattern lose alignment, then the lane locks again
    n = crossing_now() + 8;
    n = n - n % 4 + 4;
    for (int f = 0; f < 4; f++) inject(1, n + 4 * f + 3, 1);
    checking = 0;
    wait_crossings(40);
    if (lock_drops[1] != 1) fail($sformatf("data lane lost lock %0d times, expected once", lock_drops[1]));
    wait_locked(1, 100, ok);
    if (!ok) fail("data lane did not lock again after losing alignment");
    if (retrain_count[1] != 0) fail("data lane swept instead of searching again");
    clear_statistics();
    checking = 1;
    wait_crossings(100);
    check_clean_traffic(1, "relock");
  endtask

  task automatic test_sweep(input bit nearest);
    bit ok;
    int first, last, middle, commission;
    reference_rule = nearest;
    if (nearest) begin
      // two whole eyes, commissioning tap between them but nearer the upper one
      skew_ps[0] = skew_for(0, 1500.0, 0);
      predict_window(0, 1, 127, first, last, middle);
      commission = first - 12;
    end else begin
      // a partial eye at tap 0 and a whole one above it
      skew_ps[0] = skew_for(0, 1000.0, 0);
      predict_window(0, 0, 0, first, last, middle);
      commission = first - 10;
    end
    commission_tap[0] = 7'(commission);
    predict_window(0, nearest, commission, first, last, middle);
    $display("  predicted window %0d to %0d, centre %0d, commissioning tap %0d", first, last, middle, commission);
    skew_ps[1] = skew_for(64, BIT_PS / 2.0, 3);
    skew_ps[2] = skew_for(64, BIT_PS / 2.0, 5);
    commission_tap[1] = 7'd64;
    commission_tap[2] = 7'd64;
    start(4'd0);
    wait_locked(0, 128 * 68 + 800, ok);
    if (!ok) fail("reference lane did not lock after its sweep");
    if (retrain_count[0] != 8'd1) fail($sformatf("%0d sweeps, expected 1", retrain_count[0]));
    if (int'(tap[0]) < middle - 2 || int'(tap[0]) > middle + 2)
      fail($sformatf("tap %0d, expected %0d", tap[0], middle));
    // The sweep visits every SWEEP_STEP-th tap, so the window ends on the
    // points just inside the predicted eye
    if (int'(window_first[0]) < first - 3 || int'(window_first[0]) > first + 3 + lane_pkg::SWEEP_STEP - 1 ||
        int'(window_last[0]) < last - 3 - lane_pkg::SWEEP_STEP + 1 || int'(window_last[0]) > last + 3 ||
        window_first[0] % lane_pkg::SWEEP_STEP != 0 || window_last[0] % lane_pkg::SWEEP_STEP != 0)
      fail($sformatf("window %0d to %0d, expected %0d to %0d", window_first[0], window_last[0], first, last));
    $display("  chose tap %0d, window %0d to %0d", tap[0], window_first[0], window_last[0]);
    clear_statistics();
    checking = 1;
    wait_crossings(100);
    check_clean_traffic(0, "after sweep");
  endtask

  task automatic test_retrain();
    bit ok;
    int n;
    place_lanes(3, 5);
    start(4'd0);
    wait_locked(0, 400, ok);
    wait_locked(1, 200, ok);
    if (!ok) fail("data lane did not lock");
    n = crossing_now() + 8;
    for (int i = 0; i < 7; i++) inject(1, n + 8 * i, 5);
    wait_crossings(70);
    if (sweeping[1] || retrain_count[1] != 0) fail("data lane swept after 7 errored frames");
    inject(1, crossing_now() + 4, 5);
    wait_crossings(12);
    if (!sweeping[1]) fail("data lane did not sweep after 8 errored frames in a window");
    if (retrain_count[1] != 8'd1) fail($sformatf("retrain count %0d, expected 1", retrain_count[1]));
    wait_locked(1, 128 * 68 + 800, ok);
    if (!ok) fail("data lane did not lock after retraining");
    if (int'(tap[1]) < centre[1] - 2 || int'(tap[1]) > centre[1] + 2)
      fail($sformatf("retrained tap %0d, expected %0d", tap[1], centre[1]));
    clear_statistics();
    checking = 1;
    wait_crossings(100);
    check_clean_traffic(1, "after retrain");
  endtask

  task automatic test_timing();
    bit ok;
    int n, injected, injected_frames;
    place_lanes(3, 5);
    start(4'd0);
    wait_locked(2, 400, ok);
    if (!ok) fail("timing lane did not lock");
    wait_crossings(8);
    clear_statistics();
    checking = 1;
    n = crossing_now() + 8;
    n = n - n % 4;
    injected = 0;
    injected_frames = 0;
    for (int i = 0; i < 3000; i += 12) begin
      int copy, position;
      copy     = $urandom % 3;
      position = 2 + 4 * copy + $urandom % 4;
      inject(2, n + i + $urandom % 4, position);
      injected++;
      injected_frames++;
    end
    wait_crossings(3100);
    if (false_commands != 0) fail($sformatf("%0d false commands in %0d crossings", false_commands, commands_checked));
    if (trust_mismatches != 0) fail($sformatf("%0d crossings with a wrong trust flag", trust_mismatches));
    if (disagree_count[2] != 16'(injected))
      fail($sformatf("TIMING_DISAGREE %0d, expected %0d", disagree_count[2], injected));
    if (crc_error_count[2] != 16'(injected_frames))
      fail($sformatf("TIMING_CRC_ERRORS %0d, expected %0d", crc_error_count[2], injected_frames));
    if (!locked[2]) fail("timing lane lost lock");
    check_clean_traffic(2, "timing");
    $display("  %0d commands checked, %0d copy errors", commands_checked, injected);
  endtask

  task automatic test_drift();
    bit ok;
    int last_tap, steps, bad_steps, start_tap, windows;
    // a gentler eye edge than the other tests, and a start near its lower side
    dj_ps = 250.0;
    rj_ps = 60.0;
    clean_margin_ps = dj_ps + 1.5 * rj_ps;
    place_lanes(3, 5);
    commission_tap[2] = 7'(centre[2] + int'((BIT_PS / 2.0 - 440.0) / TAP_PS));
    drift_ps[2] = 8.0 / 4096.0;
    start(4'd0);
    wait_locked(2, 400, ok);
    if (!ok) fail("timing lane did not lock");
    clear_statistics();
    checking = 1;
    start_tap = tap[2];
    last_tap = tap[2];
    steps = 0;
    bad_steps = 0;
    windows = 16;
    for (int c = 0; c < windows * 4096; c++) begin
      wait_crossings(1);
      if (tap[2] != 7'(last_tap)) begin
        steps++;
        if (int'(tap[2]) - last_tap != 1 && last_tap - int'(tap[2]) != 1) bad_steps++;
        last_tap = tap[2];
      end
      if (!locked[2]) begin fail("timing lane lost lock while drifting"); break; end
    end
    $display("  tap %0d to %0d in %0d steps, drift %.0f ps, %0d commands, %0d untrusted", start_tap, tap[2], steps,
             drift_total[2], commands_checked, disagree_count[2]);
    if (bad_steps != 0) fail($sformatf("%0d tap changes larger than one step", bad_steps));
    if (start_tap - int'(tap[2]) < 2) fail("tap did not follow the drift");
    if (false_commands != 0) fail($sformatf("%0d false commands", false_commands));
    if (gaps[2] != 0) fail("timing lane skipped crossings");
  endtask

  // Side events while the reference settles
  int settle_slips, settle_swaps, settle_sweep_cycles, settle_ready_cycles;
  logic start_cycle_before;

  always @(posedge sclk) begin
    if (settling && !rst) begin
      if (divider_slip) settle_slips++;
      if (start_cycle != start_cycle_before) settle_swaps++;
      if (receiver_0.bank.aligner.sweeping) settle_sweep_cycles++;
      if (side_ready) settle_ready_cycles++;
    end
    start_cycle_before <= start_cycle;
  end

  task automatic clear_settle_counts();
    settle_slips = 0; settle_swaps = 0; settle_sweep_cycles = 0; settle_ready_cycles = 0;
  endtask

  task automatic pulse_retrain();
    @(posedge sclk);
    retrain_request <= 1'b1;
    @(posedge sclk);
    retrain_request <= 1'b0;
  endtask

  task automatic expect_settled(input string what, input int sweeps);
    bit ok;
    wait_locked(0, 2 * (128 * 68 + 800), ok);
    if (!ok) begin fail($sformatf("%s: side not ready again", what)); return; end
    if (retrain_count[0] != 8'(sweeps)) fail($sformatf("%s: %0d sweeps, expected %0d", what, retrain_count[0], sweeps));
    if (int'(tap[0]) < centre[0] - 2 || int'(tap[0]) > centre[0] + 2)
      fail($sformatf("%s: reference tap %0d, expected %0d", what, tap[0], centre[0]));
    if (offset[0] != target_offset) fail($sformatf("%s: reference offset %0d, expected %0d", what, offset[0], target_offset));
    $display("  %s: ready with %0d sweeps, tap %0d, offset %0d, %0d slips", what, retrain_count[0], tap[0], offset[0], slips);
  endtask

  // While the reference settles the side drains and waits, a reference sweep
  // waits or is dropped back into the queue, and after a move to the bunch
  // clock the reference lane sweeps once more
  task automatic test_settling();
    bit ok;
    place_lanes(3, 5);
    start(4'd0);
    wait_locked(0, 400, ok);
    if (!ok) begin fail("reference lane did not lock and reach phase ready"); return; end

    // Move to the crystal, with REF_OFFSET and a sweep request that must wait
    clear_settle_counts();
    on_crystal = 1'b1;
    settling   = 1'b1;
    target_offset = 4'd9;
    pulse_retrain();
    wait_crossings(40);
    if (side_ready) fail("crystal: side still ready 40 crossings into the settling");
    wait_crossings(1500);
    if (retrain_count[0] != 8'd0) fail("crystal: reference sweep started while the reference settles");
    if (!sweeping[0]) fail("crystal: reference sweep request lost");
    settling = 1'b0;
    if (settle_slips != 0 || settle_swaps != 0 || settle_ready_cycles > 4 || settle_sweep_cycles != 0)
      fail($sformatf("crystal: %0d slips, %0d swaps, %0d ready and %0d sweeping cycles while settling",
                     settle_slips, settle_swaps, settle_ready_cycles, settle_sweep_cycles));
    expect_settled("crystal", 1);

    // Move to the bunch clock in the middle of a reference sweep
    pulse_retrain();
    wait_crossings(400);
    if (!receiver_0.bank.aligner.sweeping) fail("bunch: reference lane not sweeping");
    clear_settle_counts();
    on_crystal = 1'b0;
    settling   = 1'b1;
    wait_crossings(4);
    clear_settle_counts();
    wait_crossings(1500);
    if (settle_sweep_cycles != 0) fail($sformatf("bunch: reference swept for %0d cycles while settling", settle_sweep_cycles));
    if (settle_slips != 0 || settle_swaps != 0 || settle_ready_cycles != 0)
      fail($sformatf("bunch: %0d slips, %0d swaps, %0d ready cycles while settling", settle_slips, settle_swaps,
                     settle_ready_cycles));
    settling = 1'b0;
    expect_settled("bunch during a sweep", 3);

    // Move to the bunch clock with the reference locked
    settling = 1'b1;
    wait_crossings(40);
    if (side_ready) fail("bunch: side still ready 40 crossings into the settling");
    wait_crossings(200);
    if (retrain_count[0] != 8'd3)
      fail($sformatf("bunch: %0d sweeps after 240 crossings of settling, expected 3", retrain_count[0]));
    settling = 1'b0;
    expect_settled("bunch", 4);
  endtask

  task automatic test_slip();
    bit ok;
    real reference_latency [2];
    place_lanes(3, 5);
    reference_latency[0] = -1.0;
    reference_latency[1] = -1.0;
    for (int round = 0; round < 8; round++) begin
      logic [3:0] target;
      int group;
      group  = round % 2;
      target = group ? 4'd9 : 4'd0;
      checking = 0;
      start(target);
      wait_locked(0, 2000, ok);
      if (!ok) begin fail($sformatf("round %0d: side not ready", round)); continue; end
      wait_locked(1, 200, ok);
      if (!ok) fail($sformatf("round %0d: data lane did not lock", round));
      wait_crossings(4);
      clear_statistics();
      checking = 1;
      wait_crossings(60);
      check_clean_traffic(0, "slip reference");
      check_clean_traffic(1, "slip data");
      if (offset[0] != target) fail($sformatf("round %0d: reference offset %0d, expected %0d", round, offset[0], target));
      if (offset[1] != 4'((target + 3) % 14))
        fail($sformatf("round %0d: data lane offset %0d, expected %0d", round, offset[1], (target + 3) % 14));
      if (slips > 4'd14) fail($sformatf("round %0d: %0d slips", round, slips));
      if (latency_max[0] - latency_min[0] > 1.0) fail($sformatf("round %0d: latency varies within a run", round));
      if (reference_latency[group] < 0.0) reference_latency[group] = latency_min[0];
      else if (latency_min[0] - reference_latency[group] > 1.0 || reference_latency[group] - latency_min[0] > 1.0)
        fail($sformatf("round %0d: latency %.0f ps, earlier %.0f ps", round, latency_min[0], reference_latency[group]));
      $display("  round %0d: REF_OFFSET %0d, %0d slips, start cycle %0d, pad to store %.0f ps",
               round, target, slips, start_cycle, latency_min[0]);
    end
  endtask

  initial begin
    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    void'($urandom(seed));
    clean_margin_ps = dj_ps + 1.5 * rj_ps;
    for (int l = 0; l < LANES; l++) begin
      skew_ps[l] = 0.0; drift_ps[l] = 0.0; commission_tap[l] = 7'd64;
      for (int n = 0; n < DEPTH; n++) error_mask[l][n] = '0;
    end
    reference_rule = 1'b1;
    timing_enable  = 1'b1;
    checking       = 0;
    rst            = 1'b1;
    pll_locked     = 1'b0;
    divider_reset  = 1'b1;
    target_offset  = 4'd0;
    clear_statistics();
    if (!$value$plusargs("test=%s", test_name)) test_name = "lock";
    case (test_name)
      "lock":            test_lock();
      "errors":          test_errors();
      "sweep_data":      test_sweep(1'b0);
      "sweep_reference": test_sweep(1'b1);
      "retrain":         test_retrain();
      "timing":          test_timing();
      "drift":           test_drift();
      "slip":            test_slip();
      "settling":        test_settling();
      default:           fail({"unknown test ", test_name});
    endcase
    if (failures == 0) $display("lane_receiver_tb %s: PASS", test_name);
    else               $display("lane_receiver_tb %s: FAIL (%0d)", test_name, failures);
    $finish;
  end

endmodule
