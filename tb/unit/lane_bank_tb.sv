// Lane bank testbench: serial lanes through the primitive models, one test per run (+test=NAME)
`timescale 1ps/1fs
module lane_bank_tb #(
  parameter int LANES = 4
);

  localparam real BIT_PS      = 1782.15;
  localparam real CROSSING_PS = 14.0 * BIT_PS;
  localparam real T0          = 20.0 * CROSSING_PS;
  localparam real TAP_PS      = 25.0;
  localparam int  DEPTH       = 1 << 15;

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
  logic [LANES-1:0][6:0] commission_tap;
  logic [7:0] retrain_threshold = 8'd8;

  // Pads
  logic [LANES-1:0] pad = '0;

  // Side controller, lane 0 is the reference lane
  logic       first_half, start_cycle, reference_enable, lanes_enable;
  logic       reference_realign, reference_retrain, side_ready;
  logic [3:0] slips;

  wire  [LANES-1:0] delay_loadn, delay_move, delay_direction, delayed;
  wire  [LANES-1:0][6:0] deser;
  wire  [LANES-1:0] store_write, store_locked, frame_write, frame_error;
  wire  [LANES-1:0][3:0] store_label;
  wire  [LANES-1:0][11:0] store_data;
  wire  [LANES-1:0][1:0] frame_index;
  wire  [LANES-1:0] locked, sweeping, zeroed;
  wire  [LANES-1:0][3:0] offset, label;
  wire  [LANES-1:0][6:0] tap;
  logic [$clog2(LANES)-1:0] status_lane = '0;
  wire  [7:0] status_retrain_count;
  wire  [6:0] status_window_first, status_window_last;
  wire  [15:0] status_error_count;

  // Sweep count and window of one lane, read through the bank's status port
  int retrain_count, window_first, window_last;

  task automatic read_sweep(input int l);
    status_lane = $bits(status_lane)'(l);
    #1;
    retrain_count = int'(status_retrain_count);
    window_first  = int'(status_window_first);
    window_last   = int'(status_window_last);
  endtask

  // LANE_ERRORS of one lane, which lags the lane by up to LANES + 1 cycles
  int lane_errors;

  task automatic read_errors(input int l);
    status_lane = $bits(status_lane)'(l);
    #1;
    lane_errors = int'(status_error_count);
  endtask
  logic [LANES-1:0] lane_enable, lane_reference, lane_realign, lane_retrain;

  always_comb begin
    lane_enable    = {LANES{lanes_enable}};
    lane_enable[0] = reference_enable;
    lane_reference = '0;
    lane_reference[0] = reference_rule;
    lane_realign   = '0;
    lane_realign[0] = reference_realign;
    lane_retrain   = '0;
    lane_retrain[0] = reference_retrain;
  end

  lane_side_control control (
    .clk(sclk), .rst(rst), .pll_locked(pll_locked),
    .reference_locked(locked[0]), .reference_offset(offset[0]), .target_offset(target_offset),
    .reference_sweeping(sweeping[0]), .reference_settling(1'b0), .reference_on_crystal(1'b0),
    .first_half(first_half), .start_cycle(start_cycle), .divider_slip(divider_slip),
    .reference_enable(reference_enable), .lanes_enable(lanes_enable),
    .reference_realign(reference_realign), .reference_retrain(reference_retrain),
    .ready(side_ready), .slips(slips)
  );

  for (genvar l = 0; l < LANES; l++) begin : lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay (
      .A(pad[l]), .LOADN(delay_loadn[l]), .MOVE(delay_move[l]), .DIRECTION(delay_direction[l]),
      .Z(delayed[l]), .CFLAG()
    );

    IDDR71B gearing (
      .D(delayed[l]), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
      .Q6(deser[l][6]), .Q5(deser[l][5]), .Q4(deser[l][4]), .Q3(deser[l][3]),
      .Q2(deser[l][2]), .Q1(deser[l][1]), .Q0(deser[l][0])
    );
  end

  // LANE_TAP is written one lane per cycle whenever the testbench changes commission_tap
  logic [LANES-1:0][6:0]     tap_written = {LANES{lane_pkg::LANE_TAP_RESET}};
  logic                      tap_write;
  logic [$clog2(LANES)-1:0]  tap_lane;

  always_comb begin
    tap_write = 1'b0;
    tap_lane  = '0;
    for (int l = LANES - 1; l >= 0; l--) if (commission_tap[l] != tap_written[l]) begin
      tap_write = 1'b1;
      tap_lane  = $bits(tap_lane)'(l);
    end
  end

  always @(posedge sclk) if (tap_write) tap_written[tap_lane] <= commission_tap[tap_lane];

  lane_bank #(.LANES(LANES)) bank (
    .clk(sclk), .rst(rst), .forget(1'b0),
    .deser(deser), .first_half({LANES{first_half}}),
    .enable(lane_enable), .realign(lane_realign), .retrain(lane_retrain),
    .phase_reference(lane_reference), .reference_hold(1'b0),
    .tap_setting_write(tap_write), .tap_setting_lane(tap_lane), .tap_setting(commission_tap[tap_lane]),
    .retrain_threshold(retrain_threshold),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .store_write(store_write), .store_label(store_label), .store_data(store_data),
    .store_locked(store_locked),
    .frame_write(frame_write), .frame_index(frame_index), .frame_error(frame_error),
    .locked(locked), .sweeping(sweeping), .zeroed(zeroed),
    .offset(offset), .label(label), .tap(tap),
    .status_lane(status_lane), .status_tap_setting(), .status_retrain_count(status_retrain_count),
    .status_window_first(status_window_first), .status_window_last(status_window_last),
    .status_error_count(status_error_count)
  );

  // A lane_receiver on its own delay and gearing next to every data lane, to
  // compare the two word for word once both are locked
  wire  [LANES-1:0] model_loadn, model_move, model_direction, model_delayed;
  wire  [LANES-1:0][6:0] model_deser;
  wire  [LANES-1:0] model_store_write, model_store_locked, model_frame_write, model_frame_error;
  wire  [LANES-1:0][3:0] model_store_label, model_offset, model_label;
  wire  [LANES-1:0][11:0] model_store_data;
  wire  [LANES-1:0][1:0] model_frame_index;
  wire  [LANES-1:0] model_locked, model_zeroed;
  wire  [LANES-1:0][15:0] model_error_count;

  for (genvar l = 1; l < LANES; l++) begin : model
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay (
      .A(pad[l]), .LOADN(model_loadn[l]), .MOVE(model_move[l]), .DIRECTION(model_direction[l]),
      .Z(model_delayed[l]), .CFLAG()
    );

    IDDR71B gearing (
      .D(model_delayed[l]), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
      .Q6(model_deser[l][6]), .Q5(model_deser[l][5]), .Q4(model_deser[l][4]), .Q3(model_deser[l][3]),
      .Q2(model_deser[l][2]), .Q1(model_deser[l][1]), .Q0(model_deser[l][0])
    );

    lane_receiver #(.TIMING(1'b0)) receiver (
      .clk(sclk), .rst(rst), .forget(1'b0),
      .deser(model_deser[l]), .first_half(first_half),
      .enable(lane_enable[l]), .realign(1'b0), .retrain(1'b0), .phase_reference(1'b0),
      .commission_tap(commission_tap[l]), .retrain_threshold(retrain_threshold), .track_threshold(8'd2),
      .delay_loadn(model_loadn[l]), .delay_move(model_move[l]), .delay_direction(model_direction[l]),
      .store_write(model_store_write[l]), .store_label(model_store_label[l]), .store_data(model_store_data[l]),
      .store_locked(model_store_locked[l]),
      .frame_write(model_frame_write[l]), .frame_index(model_frame_index[l]), .frame_error(model_frame_error[l]),
      .locked(model_locked[l]), .sweeping(), .zeroed(model_zeroed[l]),
      .offset(model_offset[l]), .label(model_label[l]), .tap(),
      .retrain_count(), .error_count(model_error_count[l]),
      .window_first(), .window_last(),
      .command_valid(), .command(), .command_trusted(), .disagree_count(), .crc_error_count()
    );
  end

  // The frame flag and zeroed hold the last frame's result, which differs
  // until both have finished a frame locked, so they are compared from then on.
  bit comparing;
  int compared [LANES], differences [LANES];
  logic [LANES-1:0] both_locked = '0, both_framed = '0;

  always @(posedge sclk) begin
    for (int l = 1; l < LANES; l++) begin
      if (comparing && both_locked[l]) begin
        compared[l]++;
        if ({store_write[l], store_label[l], store_data[l], store_locked[l], frame_write[l],
             locked[l], offset[l], label[l]} !==
            {model_store_write[l], model_store_label[l], model_store_data[l], model_store_locked[l],
             model_frame_write[l], model_locked[l], model_offset[l], model_label[l]})
          differences[l]++;
        else if (both_framed[l] && {frame_index[l], frame_error[l], zeroed[l]} !==
                                   {model_frame_index[l], model_frame_error[l], model_zeroed[l]})
          differences[l]++;
      end
      both_locked[l] <= locked[l] && model_locked[l];
      if (!(locked[l] && model_locked[l])) both_framed[l] <= 1'b0;
      else if (both_locked[l] && frame_write[l]) both_framed[l] <= 1'b1;
    end
  end

  // The model's error count LANES + 2 cycles ago, the oldest that LANE_ERRORS may show
  logic [LANES-1:0][15:0] model_errors_history [LANES + 2];

  always @(posedge sclk) begin
    model_errors_history[0] <= model_error_count;
    for (int i = 1; i < LANES + 2; i++) model_errors_history[i] <= model_errors_history[i - 1];
  end

  task automatic check_against_model(input string what);
    for (int l = 1; l < LANES; l++) begin
      if (compared[l] == 0) fail($sformatf("%s: lane %0d never locked next to its lane_receiver", what, l));
      if (differences[l] != 0)
        fail($sformatf("%s: lane %0d differs from lane_receiver in %0d of %0d cycles", what, l, differences[l], compared[l]));
      read_errors(l);
      if (both_locked[l] && (lane_errors < int'(model_errors_history[LANES + 1][l]) ||
                             lane_errors > int'(model_error_count[l])))
        fail($sformatf("%s: lane %0d LANE_ERRORS %0d, lane_receiver %0d now and %0d %0d cycles before", what, l,
                       lane_errors, model_error_count[l], model_errors_history[LANES + 1][l], LANES + 2));
    end
  endtask

  // Transmitters
  real         skew_ps [LANES];
  logic [13:0] error_mask [LANES][DEPTH];
  logic [11:0] sent_payload [LANES][DEPTH];
  real         sent_time [LANES][DEPTH];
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
      sent_last[x] = -1;
      wait (configured);
      first_crossing = 12 * (int'(($realtime - T0) / CROSSING_PS) / 12 + 1);
      for (int n = first_crossing; n < DEPTH; n++) begin
        if (n % 4 == 0) begin
          logic [47:0] frame_bits;
          for (int i = 0; i < 4; i++) begin
            sent_payload[x][n + i] = 12'($urandom);
            frame_bits[47 - 12 * i -: 12] = sent_payload[x][n + i];
          end
          for (int i = 0; i < 4; i++) begin
            logic [3:0] crc;
            int         crossing_label;
            crc            = crc4_serial(frame_bits);
            crossing_label = (n + i) % 12;
            words[i] = {sent_payload[x][n + i], (crossing_label % 4) <= (crossing_label / 4), crc[3 - i]};
          end
        end
        sent_time[x][n] = T0 + real'(n) * CROSSING_PS + skew_ps[x];
        for (int j = 0; j < 14; j++) begin
          real t;
          t = T0 + real'(14 * n + j) * BIT_PS + skew_ps[x] + jitter();
          if (t > $realtime) #(t - $realtime);
          pad[x] = words[n % 4][13 - j] ^ error_mask[x][n][13 - j];
        end
        sent_last[x] = n;
      end
    end
  end

  // Eye prediction from the transmitter model
  function automatic bit tap_clean(input int l, input int t);
    real u;
    u = -(T0 + skew_ps[l]) - TAP_PS * real'(t);
    u = u - BIT_PS * $floor(u / BIT_PS);
    return (u > clean_margin_ps) && (u < BIT_PS - clean_margin_ps);
  endfunction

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
  int   gaps [LANES];
  int   first_label [LANES];
  bit   checking;

  task automatic clear_statistics();
    for (int l = 0; l < LANES; l++) begin
      matched[l] = -1; mismatches[l] = 0; frame_checks[l] = 0; frame_mismatches[l] = 0;
      frames_flagged[l] = 0; gaps[l] = 0;
    end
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
          expected = sent_payload[l][n] ^ error_mask[l][n][13:2] ^ 12'(plant);
          if (store_data[l] !== expected) mismatches[l]++;
          if (matched[l] >= 0 && n != matched[l] + 1) gaps[l]++;
          if (matched[l] < 0) first_label[l] = n % 12;
          matched[l] = n;
          if (frame_write[l]) begin
            logic flagged;
            flagged = 1'b0;
            for (int m = n - 3; m <= n; m++) flagged |= (error_mask[l][m] != 14'd0);
            frame_checks[l]++;
            if (frame_error[l] !== flagged) frame_mismatches[l]++;
            if (frame_error[l]) frames_flagged[l]++;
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

  task automatic wait_all_locked(input int limit_crossings, output bit ok, output int waited);
    waited = 0;
    ok = 0;
    while (waited < limit_crossings) begin
      if (&locked && side_ready) begin ok = 1; break; end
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

  // Placement of the lanes around their eye centres, each a different number of bits late
  int centre [LANES];
  int whole_bits [LANES];
  int centre_tap [LANES];

  task automatic place_lanes();
    int first, last;
    for (int l = 0; l < LANES; l++) begin
      whole_bits[l] = (l == 0) ? 0 : (5 * l + 3) % 14;
      centre_tap[l] = 64 + ((l * 7) % 15) - 7;
      skew_ps[l]    = skew_for(centre_tap[l], BIT_PS / 2.0, whole_bits[l]);
      predict_window(l, 1, 64, first, last, centre[l]);
      commission_tap[l] = 7'(centre[l]);
    end
  endtask

  task automatic bring_up(input logic [3:0] reference_offset, input int limit, output bit ok);
    int waited, enabled_at;
    start(reference_offset);
    wait_locked(0, 2000, ok);
    if (!ok) begin fail("reference lane did not lock and reach phase ready"); return; end
    wait_all_locked(limit, ok, waited);
    if (!ok) fail($sformatf("not every lane locked within %0d crossings of phase ready", limit));
    else     $display("  all %0d lanes locked %0d crossings after phase ready", LANES, waited);
  endtask

  task automatic check_offsets(input logic [3:0] reference_offset, input string what);
    for (int l = 0; l < LANES; l++) begin
      int expected;
      expected = (int'(reference_offset) + whole_bits[l]) % 14;
      if (int'(offset[l]) != expected) fail($sformatf("%s: lane %0d offset %0d, expected %0d", what, l, offset[l], expected));
    end
  endtask

  // Tests
  // Lanes other than the reference lock once, so they are checked from their
  // first locked word, which must start a frame
  task automatic test_lock();
    bit ok;
    place_lanes();
    clear_statistics();
    checking  = 1;
    comparing = 1;
    bring_up(4'd0, 20 * LANES + 40, ok);
    wait_crossings(300);
    for (int l = 1; l < LANES; l++) begin
      check_clean_traffic(l, "from the first locked word");
      if (first_label[l] % 4 != 0) fail($sformatf("lane %0d first locked word has label %0d", l, first_label[l]));
    end
    clear_statistics();
    wait_crossings(300);
    for (int l = 0; l < LANES; l++) begin
      check_clean_traffic(l, "lock");
      if (frames_flagged[l] != 0) fail($sformatf("lane %0d flagged %0d frames on a clean line", l, frames_flagged[l]));
      read_sweep(l);
      if (sweeping[l] || retrain_count != 0) fail($sformatf("lane %0d swept from its commissioning tap", l));
      if (int'(tap[l]) != centre[l]) fail($sformatf("lane %0d tap %0d, expected %0d", l, tap[l], centre[l]));
    end
    check_offsets(4'd0, "lock");
    check_against_model("lock");
    $write("  offsets");
    for (int l = 0; l < LANES; l++) $write(" %0d", offset[l]);
    $write("\n");
  endtask

  task automatic test_errors();
    bit ok;
    int n, lane_under_test;
    lane_under_test = LANES - 1;
    place_lanes();
    comparing = 1;
    bring_up(4'd0, 20 * LANES + 40, ok);
    wait_crossings(8);
    clear_statistics();
    checking = 1;
    n = crossing_now() + 20;
    n = n - n % 4;
    inject(lane_under_test, n, 9);          // strip bit
    inject(lane_under_test, n + 13, 1);     // A bit
    inject(lane_under_test, n + 30, 0);     // C bit
    inject(lane_under_test, n + 45, 13);    // two errors in one frame
    inject(lane_under_test, n + 46, 2);
    inject(1, n + 5, 7);
    wait_crossings(120);
    for (int l = 0; l < LANES; l++) check_clean_traffic(l, "errors");
    if (frames_flagged[lane_under_test] != 4)
      fail($sformatf("%0d frames flagged, expected 4", frames_flagged[lane_under_test]));
    read_errors(lane_under_test);
    if (lane_errors != 4) fail($sformatf("LANE_ERRORS %0d, expected 4", lane_errors));
    read_errors(1);
    if (frames_flagged[1] != 1 || lane_errors != 1) fail("lane 1 did not flag exactly its one errored frame");
    if (!locked[lane_under_test]) fail("lane lost lock on single errors");

    // four frames with a wrong A pattern lose alignment, then the lane locks again
    n = crossing_now() + 8;
    n = n - n % 4 + 4;
    for (int f = 0; f < 4; f++) inject(lane_under_test, n + 4 * f + 3, 1);
    checking = 0;
    wait_crossings(40);
    if (lock_drops[lane_under_test] != 1)
      fail($sformatf("lane lost lock %0d times, expected once", lock_drops[lane_under_test]));
    wait_locked(lane_under_test, 100, ok);
    if (!ok) fail("lane did not lock again after losing alignment");
    read_sweep(lane_under_test);
    if (retrain_count != 0) fail("lane swept instead of searching again");
    clear_statistics();
    checking = 1;
    wait_crossings(100);
    for (int l = 0; l < LANES; l++) check_clean_traffic(l, "relock");
    check_offsets(4'd0, "relock");
    check_against_model("errors");
  endtask

  // One data lane starts at the edge of its eye, so it sweeps while the others run
  task automatic test_sweep();
    bit ok;
    int first, last, middle, swept;
    int drops_before [LANES];
    swept = 2;
    place_lanes();
    predict_window(swept, 0, 0, first, last, middle);
    commission_tap[swept] = 7'(centre_tap[swept] + int'(BIT_PS / 2.0 / TAP_PS + 0.5));
    $display("  lane %0d starts at tap %0d, predicted window %0d to %0d, centre %0d",
             swept, commission_tap[swept], first, last, middle);
    start(4'd0);
    wait_locked(0, 2000, ok);
    if (!ok) fail("reference lane did not lock");
    wait_crossings(20 * LANES + 100);
    if (!sweeping[swept]) fail($sformatf("lane %0d is not sweeping", swept));
    for (int l = 0; l < LANES; l++) begin
      if (l != swept && !locked[l]) fail($sformatf("lane %0d not locked while lane %0d sweeps", l, swept));
      drops_before[l] = lock_drops[l];
    end
    clear_statistics();
    checking = 1;
    wait_locked(swept, 128 * 70 + 800, ok);
    if (!ok) fail("swept lane did not lock after its sweep");
    for (int l = 0; l < LANES; l++) if (l != swept) begin
      check_clean_traffic(l, "during the sweep");
      if (lock_drops[l] != drops_before[l]) fail($sformatf("lane %0d lost lock during the sweep", l));
      if (frames_flagged[l] != 0) fail($sformatf("lane %0d flagged frames during the sweep", l));
    end
    read_sweep(swept);
    if (retrain_count != 1) fail($sformatf("%0d sweeps, expected 1", retrain_count));
    if (int'(tap[swept]) < middle - 2 || int'(tap[swept]) > middle + 2)
      fail($sformatf("tap %0d, expected %0d", tap[swept], middle));
    // The sweep visits every SWEEP_STEP-th tap, so the window ends on the
    // points just inside the predicted eye
    if (int'(window_first) < first - 3 || int'(window_first) > first + 3 + lane_pkg::SWEEP_STEP - 1 ||
        int'(window_last) < last - 3 - lane_pkg::SWEEP_STEP + 1 || int'(window_last) > last + 3 ||
        window_first % lane_pkg::SWEEP_STEP != 0 || window_last % lane_pkg::SWEEP_STEP != 0)
      fail($sformatf("window %0d to %0d, expected %0d to %0d", window_first, window_last, first, last));
    $display("  lane %0d chose tap %0d, window %0d to %0d", swept, tap[swept], window_first, window_last);
    clear_statistics();
    checking = 1;
    wait_crossings(100);
    for (int l = 0; l < LANES; l++) check_clean_traffic(l, "after the sweep");
  endtask

  // Two whole eyes on the reference lane, commissioning tap nearer the upper one
  task automatic test_sweep_reference();
    bit ok;
    int first, last, middle, commission, waited;
    place_lanes();
    reference_rule = 1'b1;
    skew_ps[0] = skew_for(0, 1500.0, 0);
    predict_window(0, 1, 127, first, last, middle);
    commission = first - 12;
    commission_tap[0] = 7'(commission);
    predict_window(0, 1, commission, first, last, middle);
    $display("  predicted window %0d to %0d, centre %0d, commissioning tap %0d", first, last, middle, commission);
    start(4'd0);
    wait_locked(0, 128 * 70 + 2000, ok);
    if (!ok) fail("reference lane did not lock after its sweep");
    read_sweep(0);
    if (retrain_count != 1) fail($sformatf("%0d sweeps, expected 1", retrain_count));
    if (int'(tap[0]) < middle - 2 || int'(tap[0]) > middle + 2)
      fail($sformatf("tap %0d, expected %0d", tap[0], middle));
    // The sweep visits every SWEEP_STEP-th tap, so the window ends on the
    // points just inside the predicted eye
    if (int'(window_first) < first - 3 || int'(window_first) > first + 3 + lane_pkg::SWEEP_STEP - 1 ||
        int'(window_last) < last - 3 - lane_pkg::SWEEP_STEP + 1 || int'(window_last) > last + 3 ||
        window_first % lane_pkg::SWEEP_STEP != 0 || window_last % lane_pkg::SWEEP_STEP != 0)
      fail($sformatf("window %0d to %0d, expected %0d to %0d", window_first, window_last, first, last));
    $display("  chose tap %0d, window %0d to %0d", tap[0], window_first, window_last);
    wait_all_locked(20 * LANES + 40, ok, waited);
    if (!ok) fail("the other lanes did not lock after the reference sweep");
    clear_statistics();
    checking = 1;
    wait_crossings(100);
    for (int l = 0; l < LANES; l++) check_clean_traffic(l, "after the reference sweep");
  endtask

  task automatic test_retrain();
    bit ok;
    int n, lane_under_test;
    int drops_before [LANES];
    lane_under_test = 1;
    place_lanes();
    bring_up(4'd0, 20 * LANES + 40, ok);
    n = crossing_now() + 8;
    for (int i = 0; i < 7; i++) inject(lane_under_test, n + 8 * i, 5);
    wait_crossings(70);
    read_sweep(lane_under_test);
    if (sweeping[lane_under_test] || retrain_count != 0) fail("lane swept after 7 errored frames");
    for (int l = 0; l < LANES; l++) drops_before[l] = lock_drops[l];
    inject(lane_under_test, crossing_now() + 4, 5);
    wait_crossings(16);
    if (!sweeping[lane_under_test]) fail("lane did not sweep after 8 errored frames in a window");
    read_sweep(lane_under_test);
    if (retrain_count != 1) fail($sformatf("retrain count %0d, expected 1", retrain_count));
    clear_statistics();
    checking = 1;
    wait_locked(lane_under_test, 128 * 70 + 800, ok);
    if (!ok) fail("lane did not lock after retraining");
    for (int l = 0; l < LANES; l++) if (l != lane_under_test) begin
      check_clean_traffic(l, "during the retrain");
      if (lock_drops[l] != drops_before[l]) fail($sformatf("lane %0d lost lock during the retrain", l));
    end
    if (int'(tap[lane_under_test]) < centre[lane_under_test] - 2 || int'(tap[lane_under_test]) > centre[lane_under_test] + 2)
      fail($sformatf("retrained tap %0d, expected %0d", tap[lane_under_test], centre[lane_under_test]));
    clear_statistics();
    checking = 1;
    wait_crossings(100);
    check_clean_traffic(lane_under_test, "after retrain");
  endtask

  // Relocks from random divider phases: the side slips and realigns its
  // reference lane, then every lane aligns at its own offset
  task automatic test_realign();
    bit ok;
    place_lanes();
    for (int round = 0; round < 4; round++) begin
      logic [3:0] target;
      target = (round % 2) ? 4'd9 : 4'd0;
      checking = 0;
      bring_up(target, 20 * LANES + 40, ok);
      if (!ok) continue;
      wait_crossings(4);
      clear_statistics();
      checking = 1;
      wait_crossings(60);
      for (int l = 0; l < LANES; l++) check_clean_traffic(l, "realign");
      check_offsets(target, $sformatf("round %0d", round));
      $display("  round %0d: REF_OFFSET %0d, %0d slips, start cycle %0d", round, target, slips, start_cycle);
    end
  endtask

  initial begin
    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    void'($urandom(seed));
    clean_margin_ps = dj_ps + 1.5 * rj_ps;
    for (int l = 0; l < LANES; l++) begin
      skew_ps[l] = 0.0; commission_tap[l] = 7'd64;
      for (int n = 0; n < DEPTH; n++) error_mask[l][n] = '0;
    end
    reference_rule = 1'b1;
    checking       = 0;
    comparing      = 0;
    for (int l = 0; l < LANES; l++) begin compared[l] = 0; differences[l] = 0; end
    rst            = 1'b1;
    pll_locked     = 1'b0;
    divider_reset  = 1'b1;
    target_offset  = 4'd0;
    clear_statistics();
    if (!$value$plusargs("test=%s", test_name)) test_name = "lock";
    case (test_name)
      "lock":            test_lock();
      "errors":          test_errors();
      "sweep":           test_sweep();
      "sweep_reference": test_sweep_reference();
      "retrain":         test_retrain();
      "realign":         test_realign();
      default:           fail({"unknown test ", test_name});
    endcase
    if (failures == 0) $display("lane_bank_tb %s: PASS", test_name);
    else               $display("lane_bank_tb %s: FAIL (%0d)", test_name, failures);
    $finish;
  end

endmodule
