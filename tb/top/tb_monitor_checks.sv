// Monitoring, supervision, timing-counter and front-end checks, included in tb_top

  // Registers
  localparam logic [15:0] FRONT_END_RESET      = 16'h0004;
  localparam logic [15:0] BUNCH_COUNTER        = 16'h0025;
  localparam logic [15:0] BCR_PERIOD_ERRORS    = 16'h002E;
  localparam logic [15:0] FREQUENCY_BUNCH      = 16'h0015;
  localparam logic [15:0] PLL_LOCK_LOSSES      = 16'h001D;
  localparam logic [15:0] PLL_LOCK_LATCH       = 16'h001E;
  localparam logic [15:0] SUPERVISION_CLEAR    = 16'h001F;
  localparam logic [15:0] FE_I2C_COMMAND       = 16'h0040;
  localparam logic [15:0] FE_I2C_STATUS        = 16'h0041;
  localparam logic [15:0] LED_CONTROL          = 16'h0042;
  localparam logic [15:0] MONITOR_CONTROL      = 16'h0500;
  localparam logic [15:0] MONITOR_STATUS       = 16'h0501;
  localparam logic [15:0] MONITOR_CLEAR        = 16'h0502;
  localparam logic [15:0] HIT_WINDOW           = 16'h0503;
  localparam logic [15:0] HIT_WINDOW_COUNT     = 16'h0504;
  localparam logic [15:0] CLUSTER_PAGE         = 16'h0506;
  localparam logic [15:0] LANE_ERROR_COUNT     = 16'h0510;
  localparam logic [15:0] HIT_COUNT            = 16'h0540;
  localparam logic [15:0] CLUSTER_BIN          = 16'h05C0;

  // Front-end boards on the slow-control pins
  localparam logic [6:0] FRONT_END_ADDRESS = 7'h52;

  for (genvar b = 0; b < 4; b++) begin : front_end
    tb_front_end #(.ADDRESS(FRONT_END_ADDRESS), .BOARD(b)) board (
      .scl(fe_scl[b]), .sda(fe_sda[b]), .reset_n(fe_reset_n[b])
    );
  end

  // Which checks run, from the case
  bit monitor_i2c = 0;
  bit monitor_i2c_long = 0;
  bit monitor_leds = 0;
  bit monitor_relock = 0;
  bit monitor_frequency = 0;
  bit monitor_histograms = 0;
  bit monitor_timing = 0;

  task automatic monitor_plusargs();
    monitor_i2c        = $test$plusargs("monitor_i2c=1");
    monitor_i2c_long   = $test$plusargs("monitor_i2c_long=1");
    monitor_leds       = $test$plusargs("monitor_leds=1");
    monitor_relock     = $test$plusargs("monitor_relock=1");
    monitor_frequency  = $test$plusargs("monitor_frequency=1");
    monitor_histograms = $test$plusargs("monitor_histograms=1");
    monitor_timing     = $test$plusargs("monitor_timing=1");
  endtask

  // I2C transfers
  //
  // A transfer takes about 300 µs (write) or 410 µs (read) at 99.2 kHz, so
  // the status is polled every 20 µs.
  task automatic i2c_transfer(input int board, input logic [6:0] device, input logic read,
                              input logic [7:0] register, input logic [7:0] data,
                              output logic [31:0] result);
    real deadline;
    write_register(FE_I2C_COMMAND, {6'd0, 2'(board), data, register, read, device});
    deadline = $realtime + 2.0e9;
    forever begin
      wait_us(20.0);
      read_register(FE_I2C_STATUS, result);
      if (!result[0]) break;
      if ($realtime > deadline) begin
        fail($sformatf("I2C transfer to board %0d still busy after 2 ms", board));
        break;
      end
    end
  endtask

  function automatic string i2c_name(input int board, input logic read, input logic [7:0] register);
    return $sformatf("I2C %s of board %0d register %0d", read ? "read" : "write", board, register);
  endfunction

  task automatic expect_i2c_done(input string name, input logic [31:0] result);
    if (!result[1] || result[2] || result[3])
      fail($sformatf("%s: FE_I2C_STATUS %08h, expected done with acknowledge", name, result));
  endtask

  task automatic expect_i2c_no_ack(input string name, input logic [31:0] result, input logic [1:0] failed);
    if (!result[1] || !result[2] || result[5:4] != failed)
      fail($sformatf("%s: FE_I2C_STATUS %08h, expected no acknowledge at byte %0d", name, result, failed));
  endtask

  task automatic i2c_checks();
    logic [31:0] result;
    logic [7:0]  value;
    int          board;

    // Write and read back
    board = 2;
    value = 8'hA5;
    i2c_transfer(board, FRONT_END_ADDRESS, 1'b0, 8'd3, value, result);
    expect_i2c_done(i2c_name(board, 1'b0, 8'd3), result);
    if (front_end[2].board.registers[3] != value)
      fail($sformatf("front end 2 register 3 holds %02h after writing %02h", front_end[2].board.registers[3], value));
    i2c_transfer(board, FRONT_END_ADDRESS, 1'b1, 8'd3, 8'd0, result);
    expect_i2c_done(i2c_name(board, 1'b1, 8'd3), result);
    if (result[15:8] != value) fail($sformatf("I2C read of board 2 register 3 gives %02h, expected %02h", result[15:8], value));
    $display("%t I2C write and read of board %0d: status %08h", $realtime, board, result);

    // A device that is not there
    i2c_transfer(0, FRONT_END_ADDRESS ^ 7'h01, 1'b0, 8'd3, 8'h11, result);
    expect_i2c_no_ack("I2C write to an absent device", result, 2'd0);

    // A front-end reset puts the board's registers back
    write_register(FRONT_END_RESET, 32'd1 << board);
    wait_us(1.0);
    if (fe_reset_n !== ~(4'd1 << board)) fail($sformatf("fe_reset_n %b with FRONT_END_RESET bit %0d set", fe_reset_n, board));
    write_register(FRONT_END_RESET, 32'd0);
    wait_us(1.0);
    if (fe_reset_n !== 4'b1111) fail($sformatf("fe_reset_n %b after FRONT_END_RESET cleared", fe_reset_n));
    i2c_transfer(board, FRONT_END_ADDRESS, 1'b1, 8'd3, 8'd0, result);
    expect_i2c_done(i2c_name(board, 1'b1, 8'd3), result);
    if (result[15:8] != front_end[2].board.register_reset(3))
      fail($sformatf("board 2 register 3 reads %02h after its reset", result[15:8]));

    if (!monitor_i2c_long) return;

    // Identity of every board
    for (int b = 0; b < 4; b++) begin
      i2c_transfer(b, FRONT_END_ADDRESS, 1'b1, 8'd0, 8'd0, result);
      expect_i2c_done(i2c_name(b, 1'b1, 8'd0), result);
      if (result[15:8] != (8'hF0 | 8'(b))) fail($sformatf("board %0d identity reads %02h", b, result[15:8]));
    end

    // A refused data byte, and a command written meanwhile, which is ignored
    write_register(FE_I2C_COMMAND, {6'd0, 2'd1, 8'h22, 8'd0, 1'b0, FRONT_END_ADDRESS});
    wait_us(20.0);
    write_register(FE_I2C_COMMAND, {6'd0, 2'd1, 8'h33, 8'd4, 1'b0, FRONT_END_ADDRESS});
    read_register(FE_I2C_STATUS, result);
    if (!result[0] || !result[3]) fail($sformatf("command while busy: FE_I2C_STATUS %08h, expected busy and ignored", result));
    do begin
      wait_us(20.0);
      read_register(FE_I2C_STATUS, result);
    end while (result[0]);
    expect_i2c_no_ack("I2C write to the read-only identity register", result, 2'd2);
    if (front_end[1].board.registers[4] != front_end[1].board.register_reset(4))
      fail("the I2C command written while busy was carried out");
  endtask

  // Status LEDs
  task automatic led_checks();
    write_register(LED_CONTROL, 32'd1);
    wait_us(1.0);
    if (led !== 2'b11) fail($sformatf("led %b during the lamp test", led));
    write_register(LED_CONTROL, 32'd3);
    wait_us(1.0);
    if (led !== 2'b00) fail($sformatf("led %b while dark, which wins over the lamp test", led));
    write_register(LED_CONTROL, 32'd0);
    wait_us(1.0);
    if (led !== 2'b11) fail($sformatf("led %b, expected valid words and the bunch clock in use", led));
  endtask

  // Register blocks. The Ethernet host reads up to 64 registers in one
  // request, the stand-in one at a time.
  task automatic read_block(input logic [15:0] first, input int count, output logic [31:0] values [$]);
    logic [2:0] code;
    logic [31:0] value;
`ifndef TB_STANDIN
    tb_ethernet_pkg::access_t list [$];
    tb_ethernet_pkg::result_t results [$];
    logic [7:0] request_status;
`endif
    values.delete();
`ifdef TB_STANDIN
    for (int i = 0; i < count; i++) begin
      host.access(1'b0, first + 16'(i), 32'd0, reply_timeout, value, code);
      if (code != 0) fail($sformatf("read %04h answered %s", first + 16'(i), status_name(code)));
      values.push_back(value);
    end
`else
    for (int i = 0; i < count; i++) list.push_back('{tb_ethernet_pkg::OP_READ, first + 16'(i), 32'd0, 32'd0});
    host.request(list, reply_timeout, results, request_status);
    if (request_status != tb_ethernet_pkg::OK || results.size() != count)
      fail($sformatf("block read of %0d registers from %04h: status %02h, %0d results", count, first,
                     request_status, results.size()));
    foreach (results[i]) values.push_back(results[i].data);
    while (values.size() < count) values.push_back('0);
`endif
  endtask

  // Model of the data crossings: cluster total, sorted records and lane errors
  int          model_crossings = 0;
  int          model_total [];
  logic [31:0] model_records [][16];
  logic [32:0] model_lanes [];

  function automatic void split_words(input string line, ref string words [$]);
    int start;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\n" || line[i] == "\t") begin
        if (start >= 0) words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  task automatic load_model_clusters();
    int fd;
    string line;
    string words [$];
    logic [35:0] mask;
    fd = $fopen({case_dir, "/model.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/model.txt", case_dir);
    model_total = new[crossings];
    model_records = new[crossings];
    model_lanes = new[crossings];
    model_crossings = 0;
    while ($fgets(line, fd) > 0 && model_crossings < crossings) begin
      split_words(line, words);
      if (words.size() < 8) $fatal(1, "%s/model.txt: line unreadable: %s", case_dir, line);
      void'($sscanf(words[4], "%h", mask));
      model_lanes[model_crossings] = mask[32:0];
      model_total[model_crossings] = words[7].atoi();
      for (int r = 0; r < 16; r++) begin
        model_records[model_crossings][r] = '0;
        if (8 + r < words.size()) void'($sscanf(words[8 + r], "%h", model_records[model_crossings][r]));
      end
      model_crossings++;
    end
    $fclose(fd);

    // A planted extra cluster in the middle of the data, for the negative run
    if ($test$plusargs("monitor_corrupt=1")) begin
      model_total[model_crossings / 2]++;
      $display("model cluster total of data crossing %0d raised by one on purpose", model_crossings / 2);
    end
  endtask

  function automatic bit multiplicity_above_16();
    for (int c = 0; c < model_crossings; c++) if (model_total[c] > 16) return 1;
    return 0;
  endfunction

  // Crossings of the data with n clusters among the first `last` crossings
  function automatic int multiplicity(input int n, input longint last);
    int total;
    total = 0;
    for (int c = 0; c < model_crossings && c < last; c++) total += (model_total[c] > 63 ? 63 : model_total[c]) == n;
    return total;
  endfunction

  // Histograms
  //
  // Everything is cleared and enabled before the data. The multiplicity
  // histogram counts every crossing, so its bins from 1 up hold exactly the
  // data crossings with that many clusters. Charge and width take record
  // (k mod 17) of the k-th crossing since the pipeline reset, nothing when
  // that is 16 or past the total. The phase of k at the data is not known,
  // so the bins must match one of the 17 phases.
  localparam int MULTIPLICITY_PAGE = 5;
  localparam int WIDTH_PAGE = 4;

  bit     mid_data_done = 1;
  longint hit_window_end = 0;

  task automatic histogram_setup();
    logic [31:0] value;
    real deadline;
    int window;
    load_model_clusters();
    write_register(MONITOR_CONTROL, 32'd1);
    write_register(MONITOR_CLEAR, 32'hF);
    deadline = $realtime + 50.0e6;
    do begin
      wait_us(1.0);
      read_register(MONITOR_STATUS, value);
    end while ((value[0] || value[1] || value[3]) && $realtime < deadline);
    if (value[0] || value[1] || value[3]) fail($sformatf("MONITOR_STATUS %08h 50 us after MONITOR_CLEAR", value));

    // A window of whole sweeps of 22 crossings over the data and its tail
    window = (int'(data_start - now_crossing()) + crossings + tail_crossings + 44) / 22 + 1;
    write_register(HIT_WINDOW, window);
    write_register(MONITOR_CLEAR, 32'h4);
    if (now_crossing() > data_start)
      fail($sformatf("hit window started at crossing %0d, after the data began at %0d", now_crossing(), data_start));
    hit_window_end = now_crossing() + 22 * (window + 1);
    $display("%t histograms cleared, hit window of %0d sweeps from crossing %0d", $realtime, window, now_crossing());
  endtask

  // Multiplicity bins read half way through the data must lie between the
  // crossings counted before the read was sent and those read by its reply.
  localparam int COUNT_DELAY = 40;

  task automatic histogram_mid_data();
    logic [31:0] values [$];
    longint sent, answered;
    int low, high;
    wait_crossing(data_start + crossings / 2);
    write_register(CLUSTER_PAGE, MULTIPLICITY_PAGE);
    sent = now_crossing() - data_start;
    read_block(CLUSTER_BIN, 8, values);
    answered = now_crossing() - data_start;
    for (int n = 1; n < 8; n++) begin
      low = multiplicity(n, sent - COUNT_DELAY);
      high = multiplicity(n, answered);
      if (values[n] < low || values[n] > high)
        fail($sformatf("multiplicity bin %0d read %0d during the data, the model gives %0d to %0d", n, values[n], low, high));
    end
    $display("%t multiplicity bins 1 to 7 during the data (crossings %0d to %0d): %0d %0d %0d %0d %0d %0d %0d",
             $realtime, sent, answered, values[1], values[2], values[3], values[4], values[5], values[6], values[7]);
  endtask

  // Hits of the window that holds the data, one per strip of every kept
  // cluster. The window after it holds none, so the counts are read between
  // the two window ends, with HIT_WINDOW_COUNT at 1 before and after them.
  task automatic hit_count_check();
    logic [31:0] values [$];
    logic [31:0] count_before, count_after;
    int hits, expected;
    real deadline;
    deadline = $realtime + 100.0e6 + (hit_window_end - now_crossing()) * bunch_period;
    do begin
      wait_us(1.0);
      read_register(HIT_WINDOW_COUNT, count_before);
    end while (count_before == 0 && $realtime < deadline);
    read_block(HIT_COUNT, 64, values);
    read_register(HIT_WINDOW_COUNT, count_after);
    if (count_before != 1 || count_after != 1) begin
      fail($sformatf("HIT_WINDOW_COUNT %0d before and %0d after the hit counts, expected 1 (window end expected at crossing %0d)",
                     count_before, count_after, hit_window_end));
      return;
    end
    $display("%t hit-rate window completed, read %0d crossings after its expected end", $realtime,
             now_crossing() - hit_window_end);
    hits = 0;
    foreach (values[s]) hits += values[s];
    expected = 0;
    for (int c = 0; c < model_crossings; c++)
      for (int r = 0; r < 16 && r < model_total[c]; r++) expected += int'(model_records[c][r][5:0]) + 1;
    if (multiplicity_above_16()) $display("HIT_COUNT not compared, the data have crossings with more than 16 clusters");
    else if (hits != expected) fail($sformatf("HIT_COUNT adds up to %0d, the model's clusters cover %0d strips", hits, expected));
    else $display("%t HIT_COUNT adds up to %0d, as the model's clusters", $realtime, hits);
  endtask

  task automatic histogram_after_data();
    logic [31:0] values [$];
    int expected, charge [256], width [64], total;
    bit found, charge_ok, width_ok;
    int phase_found;

    // Multiplicity, every bin from 1 up
    write_register(CLUSTER_PAGE, MULTIPLICITY_PAGE);
    read_block(CLUSTER_BIN, 64, values);
    for (int n = 1; n < 64; n++) begin
      expected = multiplicity(n, model_crossings);
      if (values[n] != expected) fail($sformatf("multiplicity bin %0d reads %0d, the model gives %0d", n, values[n], expected));
    end

    // Charge and width against the 17 rotation phases
    begin
      logic [31:0] charge_read [256];
      logic [31:0] width_read [64];
      for (int page = 0; page < 4; page++) begin
        write_register(CLUSTER_PAGE, page);
        read_block(CLUSTER_BIN, 64, values);
        for (int i = 0; i < 64; i++) charge_read[64 * page + i] = values[i];
      end
      write_register(CLUSTER_PAGE, WIDTH_PAGE);
      read_block(CLUSTER_BIN, 64, values);
      for (int i = 0; i < 64; i++) width_read[i] = values[i];

      found = 0;
      for (int phase = 0; phase < 17 && !found; phase++) begin
        foreach (charge[i]) charge[i] = 0;
        foreach (width[i]) width[i] = 0;
        for (int c = 0; c < model_crossings; c++) begin
          int step;
          logic [31:0] r;
          step = (c + phase) % 17;
          if (step == 16 || step >= model_total[c]) continue;
          r = model_records[c][step];
          charge[r[21:18] != 0 ? 255 : int'(r[17:10])]++;
          width[int'(r[5:0])]++;
        end
        charge_ok = 1;
        width_ok = 1;
        foreach (charge[i]) if (charge_read[i] != charge[i]) charge_ok = 0;
        foreach (width[i]) if (width_read[i] != width[i]) width_ok = 0;
        if (charge_ok && width_ok) begin
          found = 1;
          phase_found = phase;
        end
      end
      total = 0;
      foreach (width_read[i]) total += width_read[i];
      if (!found) fail($sformatf("cluster charge and width histograms (%0d clusters) match no rotation phase of the model", total));
      else $display("%t cluster charge and width histograms match the model at rotation phase %0d, %0d clusters",
                    $realtime, phase_found, total);
    end

    // Lane error counts
    read_block(LANE_ERROR_COUNT, 33, values);
    for (int l = 0; l < 33; l++) begin
      expected = 0;
      for (int c = 0; c < model_crossings; c++) expected += model_lanes[c][l];
      if (values[l] != expected) fail($sformatf("LANE_ERROR_COUNT[%0d] reads %0d, the data have %0d errored crossings", l, values[l], expected));
    end

  endtask

  // Timing counters
  //
  // Reads are placed half way through an orbit, where the crossing being read
  // by the pipeline is far from a wrap whatever the register path takes. The
  // pipeline reads crossing g at most PIPELINE_BEHIND crossings after it
  // reaches the pins.
  localparam int PIPELINE_BEHIND = 20;

  int  skipped_orbit = -1;
  int  last_ecr = -1;

  function automatic int orbit_position(input longint g);
    return int'((g - bcr_base) % orbit_length);
  endfunction

  task automatic read_counters_mid_orbit(input int orbit, output logic [31:0] orbits);
    logic [31:0] bunch;
    longint sent, answered;
    int low, high;
    wait_crossing(data_start + orbit * orbit_length + orbit_length / 2);
    sent = now_crossing();
    read_register(ORBIT_COUNTER, orbits);
    read_register(BUNCH_COUNTER, bunch);
    answered = now_crossing();
    low = orbit_position(sent - PIPELINE_BEHIND);
    high = orbit_position(answered);
    if (high < low) fail($sformatf("counter reads took %0d crossings, past the end of the orbit", answered - sent));
    if (bunch < low || bunch > high)
      fail($sformatf("BUNCH_COUNTER %0d read between orbit positions %0d and %0d", bunch, low, high));
    $display("%t orbit %0d of the data: ORBIT_COUNTER %0d, BUNCH_COUNTER %0d (%0d to %0d)", $realtime, orbit, orbits,
             bunch, low, high);
  endtask

  logic [31:0] orbits_first;

  task automatic timing_first_orbit();
    read_counters_mid_orbit(0, orbits_first);
  endtask

  task automatic timing_later_orbits();
    logic [31:0] orbits_last, period;
    int orbits;
    orbits = crossings / orbit_length;

    // The period across a skipped BCR is two orbits, and a multiple of 12
    if (skipped_orbit > 0 && skipped_orbit + 1 < orbits) begin
      wait_crossing(data_start + (skipped_orbit + 1) * orbit_length + orbit_length / 2);
      read_register(BCR_PERIOD, period);
      if (period[11:0] != 2 * orbit_length || period[16])
        fail($sformatf("BCR_PERIOD %08h after the skipped BCR, expected %0d and no flag", period, 2 * orbit_length));
      else $display("%t BCR_PERIOD %0d across the skipped BCR", $realtime, period[11:0]);
    end

    read_counters_mid_orbit(orbits - 1, orbits_last);
    if (orbits_last - orbits_first != orbits - 1)
      fail($sformatf("ORBIT_COUNTER moved by %0d over %0d orbits", orbits_last - orbits_first, orbits - 1));
  endtask

  task automatic timing_after_data();
    logic [31:0] value;
    int expected;
    read_register(BCR_PERIOD, value);
    if (value[11:0] != orbit_length || value[16])
      fail($sformatf("BCR_PERIOD %08h at the end, expected %0d and no flag", value, orbit_length));
    read_register(BCR_PERIOD_ERRORS, value);
    if (value != 0) fail($sformatf("BCR_PERIOD_ERRORS %0d", value));

    // Events since the last ECR of the data
    expected = 0;
    for (int c = last_ecr < 0 ? 0 : last_ecr; c < data_crossings; c++) expected += command_of(c, 3);
    read_register(EVENT_COUNTER, value);
    if (last_ecr >= 0 && value != expected)
      fail($sformatf("EVENT_COUNTER %0d, the data have %0d L1As from the last ECR on", value, expected));
    $display("%t EVENT_COUNTER %0d, %0d L1As since the ECR of data crossing %0d", $realtime, value, expected, last_ecr);
  endtask

  // Command bit of a data crossing, by majority of its three copies
  function automatic int command_of(input int c, input int bit_number);
    logic [11:0] payload;
    payload = stimulus[c * LANES + TIMING_LANE][13:2];
    return int'((payload[8 + bit_number] & payload[4 + bit_number]) | (payload[8 + bit_number] & payload[bit_number])
                | (payload[4 + bit_number] & payload[bit_number]));
  endfunction

  task automatic timing_setup();
    last_ecr = -1;
    skipped_orbit = -1;
    for (int c = 0; c < data_crossings; c++) if (command_of(c, 1)) last_ecr = c;
    for (int orbit = 1; orbit * orbit_length < data_crossings; orbit++)
      if (!command_of(orbit * orbit_length, 2)) skipped_orbit = orbit;
  endtask

  // Supervision: lock losses of a relock
  //
  // A relock takes the three detector PLLs out of lock once each, and the
  // Ethernet PLL not at all.
  task automatic relock_checks();
    logic [31:0] losses, latch, clocks;
    real deadline;
    write_register(SUPERVISION_CLEAR, 32'd1);
    read_register(PLL_LOCK_LOSSES, losses);
    read_register(PLL_LOCK_LATCH, latch);
    if (losses != 0 || latch != 0) fail($sformatf("after SUPERVISION_CLEAR: PLL_LOCK_LOSSES %08h, PLL_LOCK_LATCH %08h", losses, latch));
    write_register(CLOCK_CONTROL, 32'h0000_0005);
    deadline = $realtime + lock_timeout_us * 1.0e6;
    do begin
      wait_us(2.0);
      read_register(CLOCK_STATUS, clocks);
    end while (clocks[6:3] != 4'b1111 && $realtime < deadline);
    if (clocks[6:3] != 4'b1111) fail($sformatf("PLLs not locked after the relock, CLOCK_STATUS %08h", clocks));
    read_register(PLL_LOCK_LOSSES, losses);
    read_register(PLL_LOCK_LATCH, latch);
    if (losses != 32'h0001_0101 || latch != 32'h7)
      fail($sformatf("after one relock: PLL_LOCK_LOSSES %08h, PLL_LOCK_LATCH %08h, expected 00010101 and 00000007", losses, latch));
    write_register(SUPERVISION_CLEAR, 32'd1);
    read_register(PLL_LOCK_LOSSES, losses);
    read_register(PLL_LOCK_LATCH, latch);
    if (losses != 0 || latch != 0) fail($sformatf("SUPERVISION_CLEAR left PLL_LOCK_LOSSES %08h, PLL_LOCK_LATCH %08h", losses, latch));
    $display("%t relock: each detector PLL lost lock once, the Ethernet PLL never", $realtime);
  endtask

  // Supervision: clock frequencies
  //
  // The eight counts are taken from one gate of 16 ms, after a whole gate has
  // passed since the clocks settled. Each must be within 0.1 % of its nominal
  // value in kHz.
  task automatic frequency_checks();
    logic [31:0] values [$];
    int nominal [8] = '{40080, 40080, 80160, 80160, 120240, 40080, 125000, 125000};
    string names [8] = '{"bunch", "crystal", "left word", "right word", "pipeline", "crossing", "Ethernet",
                         "receive"};
    logic [7:0] gate;
    real deadline;
    int error;
    read_block(FREQUENCY_BUNCH, 8, values);
    gate = values[0][31:24];
    deadline = $realtime + 40.0e9;
    do begin
      wait_us(500.0);
      read_block(FREQUENCY_BUNCH, 8, values);
    end while (values[0][31:24] - gate < 2 && $realtime < deadline);
    if (values[0][31:24] - gate < 2) begin
      fail("frequency gate number did not advance twice in 40 ms");
      return;
    end
    for (int c = 0; c < 8; c++) begin
      error = int'(values[c][19:0]) - nominal[c];
      if (values[c][31:24] != values[0][31:24]) fail($sformatf("%s clock frequency from gate %0d, the others from %0d",
                                                             names[c], values[c][31:24], values[0][31:24]));
      if (error * 1000 > nominal[c] || -error * 1000 > nominal[c])
        fail($sformatf("%s clock %0d kHz, nominal %0d kHz", names[c], values[c][19:0], nominal[c]));
      $display("%t %s clock %0d kHz (nominal %0d) in gate %0d", $realtime, names[c], values[c][19:0], nominal[c],
               values[c][31:24]);
    end
  endtask

  // Sequence hooks: monitor_start once the data crossings are known, before
  // the BCRs begin, and monitor_finish after the data.
  task automatic monitor_start();
    monitor_plusargs();
    if (monitor_histograms) histogram_setup();
    if (monitor_timing) timing_setup();
    if (monitor_histograms || monitor_timing) begin
      mid_data_done = 0;
      fork
        begin
          if (monitor_timing) timing_first_orbit();
          if (monitor_histograms) histogram_mid_data();
          if (monitor_timing) timing_later_orbits();
          mid_data_done = 1;
        end
      join_none
    end
  endtask

  task automatic monitor_finish();
    wait (mid_data_done);
    if (monitor_histograms) hit_count_check();
    if (monitor_timing) timing_after_data();
    if (monitor_histograms) histogram_after_data();
    if (monitor_leds) led_checks();
    if (monitor_i2c) i2c_checks();
    if (monitor_frequency) frequency_checks();
    if (monitor_relock) relock_checks();
  endtask
