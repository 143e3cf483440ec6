// Unit testbench of the oscillator-domain units, one test per run (+test=i2c, led, frequency or oscillator)
`timescale 1ps/1fs
module frontend_unit_tb;

  localparam real OSC_PS = 40000.0;

  // Bus timing in oscillator cycles. A quarter of a bit is 63 cycles, and
  // standard mode asks for 4.7 us low, 4.0 us high, 4.0 us START hold,
  // 4.0 us STOP setup and 4.7 us bus free time.
  localparam int QUARTER   = 63;
  localparam int BIT       = 4 * QUARTER;
  localparam int LOW_MIN   = 118;
  localparam int HIGH_MIN  = 100;
  localparam int SETUP_MIN = 7;

  string test_name = "i2c";
  int failures;
  longint cycle = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) $display("  FAIL at cycle %0d: %s", cycle, message);
  endtask

  // Oscillator domain
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #(OSC_PS / 2.0) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  logic        reg_strobe = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_error;

  logic [3:0]  scl_low, sda_low;
  logic [3:0]  sda_in;
  logic        on_bunch_clock = 1'b0;
  logic        bunch_present = 1'b0;
  logic        word_valid_async = 1'b0;
  logic [1:0]  led;

  // Front-end control and the oscillator registers share the bus, as in the top level
  logic [31:0] frontend_rdata, oscillator_rdata;
  logic        frontend_ack, oscillator_ack, frontend_error, oscillator_error;

  frontend_control dut (
    .clk, .rst, .reg_strobe, .reg_write, .reg_addr, .reg_wdata,
    .reg_rdata (frontend_rdata),
    .reg_ack   (frontend_ack),
    .reg_error (frontend_error),
    .scl_low, .sda_low, .sda_in, .on_bunch_clock, .bunch_present, .word_valid_async, .led
  );

  logic        bunch_qualified = 1'b0;
  logic        select_crystal = 1'b0;
  logic [3:0]  pll_locked = '1;
  logic [15:0] bunch_frequency = 16'd40080;
  logic [15:0] relock_count = 16'd3;
  logic [15:0] recovery_time = 16'd517;
  logic        automatic_switching, force_crystal, relock_request;
  logic [7:0][19:0] register_frequency;
  logic [7:0]  register_gate;

  register_oscillator oscillator (
    .clk, .rst, .reg_strobe, .reg_write, .reg_addr, .reg_wdata,
    .reg_rdata (oscillator_rdata),
    .reg_ack   (oscillator_ack),
    .reg_error (oscillator_error),
    .bunch_present, .bunch_qualified, .select_crystal, .pll_locked, .bunch_frequency, .relock_count,
    .recovery_time,
    .frequency   (register_frequency),
    .gate_number (register_gate),
    .automatic_switching, .force_crystal, .relock_request
  );

  assign reg_rdata = frontend_rdata | oscillator_rdata;
  assign reg_ack   = frontend_ack || oscillator_ack;
  assign reg_error = frontend_error || oscillator_error;

  always @(posedge clk)
    if (frontend_ack && oscillator_ack) fail("front-end control and oscillator registers answer together");

  // Open-drain lines with pull-ups, one device per board
  logic [3:0] device_sda_low;
  logic [3:0] scl_line, sda_line;

  assign scl_line = ~scl_low;
  assign sda_line = ~(sda_low | device_sda_low);
  assign sda_in   = sda_line;

  logic [6:0] device_address [4] = '{7'h50, 7'h51, 7'h52, 7'h3C};
  bit         refuse_register [4];
  bit         refuse_data [4];
  bit         refuse_read_address [4];
  int         device_writes [4];
  int         device_errors [4];
  logic [15:0] device_last_write [4];

  for (genvar b = 0; b < 4; b++) begin : g_board
    i2c_device_model device (
      .clk,
      .address           (device_address[b]),
      .refuse_register   (refuse_register[b]),
      .refuse_data       (refuse_data[b]),
      .refuse_read_address(refuse_read_address[b]),
      .scl               (scl_line[b]),
      .sda               (sda_line[b]),
      .sda_low           (device_sda_low[b]),
      .writes_seen       (device_writes[b]),
      .last_write        (device_last_write[b]),
      .protocol_errors   (device_errors[b])
    );
  end

  // Bus timing, measured on every board
  longint scl_rise [4], scl_fall [4], sda_change [4], last_stop [4], last_start [4];
  logic [3:0] scl_previous = '1, sda_previous = '1;
  int low_shortest = 1 << 30, low_longest = 0, high_shortest = 1 << 30, high_longest = 0;
  int period_shortest = 1 << 30;
  int start_hold_shortest = 1 << 30, stop_setup_shortest = 1 << 30, free_shortest = 1 << 30;
  int setup_shortest = 1 << 30;
  longint any_stop = -1;

  bit bus_checks = 1'b0;

  always @(posedge clk) if (bus_checks && !rst) begin
    int high, low;
    for (int b = 0; b < 4; b++) begin
      if (scl_previous[b] && !scl_line[b]) begin
        high = int'(cycle - scl_rise[b]);
        scl_fall[b] = cycle;
        if (last_start[b] > scl_rise[b]) begin
          if (int'(cycle - last_start[b]) < start_hold_shortest) start_hold_shortest = int'(cycle - last_start[b]);
        end else begin
          if (high < high_shortest) high_shortest = high;
          if (high > high_longest) high_longest = high;
        end
      end
      if (!scl_previous[b] && scl_line[b]) begin
        low = int'(cycle - scl_fall[b]);
        if (scl_fall[b] > 0) begin
          if (low < low_shortest) low_shortest = low;
          if (low > low_longest) low_longest = low;
        end
        if (scl_rise[b] > 0 && int'(cycle - scl_rise[b]) < period_shortest) period_shortest = int'(cycle - scl_rise[b]);
        if (sda_change[b] > scl_fall[b] && int'(cycle - sda_change[b]) < setup_shortest)
          setup_shortest = int'(cycle - sda_change[b]);
        scl_rise[b] = cycle;
      end
      if (sda_previous[b] != sda_line[b]) begin
        if (scl_line[b] && scl_previous[b]) begin
          if (!sda_line[b]) begin
            last_start[b] = cycle;
            if (any_stop >= 0 && int'(cycle - any_stop) < free_shortest) free_shortest = int'(cycle - any_stop);
          end else begin
            last_stop[b] = cycle;
            any_stop = cycle;
            if (int'(cycle - scl_rise[b]) < stop_setup_shortest) stop_setup_shortest = int'(cycle - scl_rise[b]);
          end
        end else begin
          sda_change[b] = cycle;
        end
      end
    end

    if (scl_low & ~(4'b1 << active_board)) fail($sformatf("SCL of an idle board pulled (%b)", scl_low));
    if (sda_low & ~(4'b1 << active_board)) fail($sformatf("SDA of an idle board pulled (%b)", sda_low));
    scl_previous <= scl_line;
    sda_previous <= sda_line;
  end

  // Bus rules of the register target
  int outstanding = 0;
  always @(posedge clk) begin
    if (reg_strobe) outstanding <= outstanding + 1;
    if (reg_ack && outstanding == 0 && !reg_strobe) fail("acknowledge without a request");
    if (reg_ack) outstanding <= outstanding + (reg_strobe ? 1 : 0) - 1;
    if (!reg_ack && reg_rdata != 0) fail($sformatf("reg_rdata %h outside the acknowledge", reg_rdata));
    if (!reg_ack && reg_error) fail("reg_error outside the acknowledge");
  end

  // Register access, driven and sampled on the falling edge
  longint last_ack_cycle;
  bit release_reset = 1'b0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit error, output bit answered);
    @(negedge clk);
    if (release_reset) begin
      rst <= 1'b0;
      release_reset = 1'b0;
    end
    reg_strobe = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_strobe = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    answered = 1'b0;
    value = '0;
    error = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 255; wait_cycles++) begin
      if (reg_ack) begin
        answered = 1'b1;
        value = reg_rdata;
        error = reg_error;
        last_ack_cycle = cycle;
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    bit error, answered;
    access(1'b0, address, '0, value, error, answered);
    if (!answered) fail($sformatf("read of %h not answered", address));
    else if (error) fail($sformatf("read of %h answered bad address", address));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit error, answered;
    access(1'b1, address, data, value, error, answered);
    if (!answered) fail($sformatf("write of %h not answered", address));
    else if (error) fail($sformatf("write of %h answered bad address", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read(address, value);
    if (value !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, value, expected));
  endtask

  // I2C transfers
  int active_board = 0;

  // frontend_control sets done one cycle after busy falls, so a status read
  // in that cycle shows neither. The default run reads again and counts
  // these, and +strict_status fails on them.
  bit strict_status = 1'b0;
  int status_gaps = 0;

  function automatic logic [31:0] command(input int board, input logic [6:0] device, input bit is_read,
                                          input logic [7:0] register_address, input logic [7:0] data);
    return {6'd0, 2'(board), data, register_address, is_read, device};
  endfunction

  task automatic transfer(input logic [31:0] word, output logic [31:0] status, output int duration);
    longint start_cycle;
    int polls = 0;
    active_board = int'(word[25:24]);
    write(16'h0040, word);
    start_cycle = last_ack_cycle;
    read(16'h0041, status);
    if (!status[0]) fail($sformatf("FE_I2C_STATUS %h right after the command, busy expected", status));
    if (status[5:1] != 0) fail($sformatf("FE_I2C_STATUS %h right after the command, bits 5:1 not cleared", status));
    do begin
      read(16'h0041, status);
      polls++;
      if (!status[0] && !status[1]) begin
        status_gaps++;
        if (strict_status) fail($sformatf("FE_I2C_STATUS %h, busy and done both clear after a command", status));
        read(16'h0041, status);
      end
    end while (status[0] && polls < 10000);
    if (status[0]) fail("transfer never ends");
    duration = int'(last_ack_cycle - start_cycle);
  endtask

  // Bits 15:8 of the status keep the byte of the last successful read
  logic [7:0] last_read_data = 8'h00;

  task automatic check_transfer(input string what, input logic [31:0] word, input logic [5:0] expected_flags,
                                input logic [7:0] expected_data, input int expected_bits);
    logic [31:0] status;
    logic [15:0] expected_status;
    int duration;
    if (word[7] && expected_flags == 6'h02) last_read_data = expected_data;
    expected_status = {last_read_data, 2'b00, expected_flags};
    transfer(word, status, duration);
    if (status != {16'd0, expected_status})
      fail($sformatf("%s: FE_I2C_STATUS %h, expected %h", what, status, expected_status));
    if (expected_bits > 0 && (duration < expected_bits * BIT - 2 * QUARTER || duration > expected_bits * BIT + 20))
      fail($sformatf("%s: transfer took %0d cycles, expected %0d bits (%0d cycles)", what, duration, expected_bits,
                     expected_bits * BIT));
    $display("%s: status %h after %0d cycles", what, status[15:0], duration);
  endtask

  task automatic i2c_test();
    logic [31:0] value, status;
    bit error, answered;
    int writes_before;
    logic [31:0] word;
    logic [15:0] foreign [4] = '{16'h003F, 16'h0050, 16'h0100, 16'h0540};

    // Reset values and register map
    expect_read(16'h0040, 32'h0, "FE_I2C_COMMAND after reset");
    expect_read(16'h0041, 32'h0, "FE_I2C_STATUS after reset");
    expect_read(16'h0042, 32'h0, "LED_CONTROL after reset");
    for (int address = 16'h0043; address <= 16'h004F; address++) begin
      access(1'b0, 16'(address), '0, value, error, answered);
      if (!answered || !error) fail($sformatf("read of %h not answered bad address", address));
      access(1'b1, 16'(address), 32'h1, value, error, answered);
      if (!answered || !error) fail($sformatf("write of %h not answered bad address", address));
    end
    access(1'b1, 16'h0041, 32'h1, value, error, answered);
    if (!answered || !error) fail("write of FE_I2C_STATUS not answered bad address");
    foreach (foreign[i]) begin
      access(1'b0, foreign[i], '0, value, error, answered);
      if (answered) fail($sformatf("answered %h, which it does not own", foreign[i]));
    end

    // Write and read back a byte register on every board
    for (int b = 0; b < 4; b++) begin
      logic [7:0] data = 8'($urandom_range(255));
      logic [7:0] register_address = 8'($urandom_range(255));
      word = command(b, device_address[b], 1'b0, register_address, data);
      check_transfer($sformatf("write board %0d", b), word, 6'h02, 8'h00, 30);
      if (device_last_write[b] != {register_address, data}) fail($sformatf("board %0d register not written", b));
      expect_read(16'h0040, word, "FE_I2C_COMMAND reads back");
      check_transfer($sformatf("read board %0d", b), command(b, device_address[b], 1'b1, register_address, 8'h00),
                     6'h02, data, 41);
    end

    // The example of the document: register 0x17 of device 0x52 on board 2
    check_transfer("write 0xA5 to 0x17 of 0x52 on board 2", command(2, 7'h52, 1'b0, 8'h17, 8'hA5), 6'h02, 8'h00, 30);
    check_transfer("read 0x020017D2", 32'h0200_17D2, 6'h02, 8'hA5, 41);

    // No acknowledge at each byte
    writes_before = device_writes[1];
    check_transfer("wrong device address", command(1, 7'h22, 1'b0, 8'h10, 8'h55), 6'h06, 8'h00, 0);
    if (device_writes[1] != writes_before) fail("a refused write reached the device");
    refuse_register[0] = 1'b1;
    check_transfer("register address refused", command(0, device_address[0], 1'b0, 8'h10, 8'h55), 6'h16, 8'h00, 0);
    refuse_register[0] = 1'b0;
    refuse_data[0] = 1'b1;
    check_transfer("write data refused", command(0, device_address[0], 1'b0, 8'h10, 8'h55), 6'h26, 8'h00, 0);
    refuse_data[0] = 1'b0;
    refuse_read_address[3] = 1'b1;
    check_transfer("read address refused", command(3, device_address[3], 1'b1, 8'h10, 8'h00), 6'h36, 8'h00, 0);
    refuse_read_address[3] = 1'b0;
    check_transfer("read of a missing device", command(2, 7'h7F, 1'b1, 8'h10, 8'h00), 6'h06, 8'h00, 0);

    // The last read byte (0xA5 of board 2) stays through failed transfers
    read(16'h0041, status);
    if (status[15:8] != 8'hA5) fail($sformatf("read data %h after failed transfers, 0xA5 kept expected", status[15:8]));

    // A command written during a transfer is dropped and flagged
    writes_before = device_writes[2];
    active_board = 1;
    write(16'h0040, command(1, device_address[1], 1'b0, 8'h33, 8'h3C));
    repeat (400) @(negedge clk);
    access(1'b1, 16'h0040, command(2, device_address[2], 1'b0, 8'h33, 8'hC3), value, error, answered);
    if (!answered || error) fail("command written during a transfer not answered done");
    do begin
      read(16'h0041, status);
      if (!status[0] && !status[1]) begin
        status_gaps++;
        if (strict_status) fail($sformatf("FE_I2C_STATUS %h, busy and done both clear after a command", status));
        read(16'h0041, status);
      end
    end while (status[0]);
    if (status[15:0] != 16'hA50A) fail($sformatf("FE_I2C_STATUS %h after a dropped command, expected a50a", status[15:0]));
    if (device_writes[2] != writes_before) fail("the dropped command reached board 2");
    if (device_last_write[1] != 16'h333C) fail("the running transfer was disturbed by the dropped command");
    check_transfer("bit 3 cleared by the next command", command(1, device_address[1], 1'b1, 8'h33, 8'h00),
                   6'h02, 8'h3C, 41);

    if (status_gaps != 0) $display("status read with busy and done both clear %0d times", status_gaps);

    // Protocol errors seen by the devices
    for (int b = 0; b < 4; b++)
      if (device_errors[b] != 0) fail($sformatf("device on board %0d saw %0d protocol errors", b, device_errors[b]));

    // Timing against standard mode and against the document
    $display("SCL low %0d to %0d cycles, high %0d to %0d, period at least %0d (%.1f kHz), data setup %0d",
             low_shortest, low_longest, high_shortest, high_longest, period_shortest,
             1.0e9 / (real'(period_shortest) * OSC_PS), setup_shortest);
    $display("START hold %0d cycles, STOP setup %0d, bus free %0d", start_hold_shortest, stop_setup_shortest,
             free_shortest);
    if (low_shortest < LOW_MIN) fail($sformatf("SCL low for %0d cycles", low_shortest));
    if (high_shortest < HIGH_MIN) fail($sformatf("SCL high for %0d cycles", high_shortest));
    if (low_shortest < 2 * QUARTER - 1 || low_longest > 2 * QUARTER + 1)
      fail($sformatf("SCL low %0d to %0d cycles, 126 expected", low_shortest, low_longest));
    if (high_shortest < 2 * QUARTER - 1 || high_longest > 2 * QUARTER + 1)
      fail($sformatf("SCL high %0d to %0d cycles, 126 expected", high_shortest, high_longest));
    if (period_shortest < 250) fail($sformatf("SCL period %0d cycles, above 100 kHz", period_shortest));
    if (setup_shortest < SETUP_MIN) fail($sformatf("data setup %0d cycles", setup_shortest));
    if (start_hold_shortest < 3 * QUARTER - 1) fail($sformatf("START hold %0d cycles, 189 expected", start_hold_shortest));
    if (stop_setup_shortest < 2 * QUARTER - 1) fail($sformatf("STOP setup %0d cycles, 126 expected", stop_setup_shortest));
    if (free_shortest < LOW_MIN) fail($sformatf("bus free for %0d cycles between STOP and START", free_shortest));
  endtask

  // LEDs
  task automatic measure_blink(input string what, input real hertz);
    // One half period, to keep the run short
    longint edges [2];
    real measured;
    for (int i = 0; i < 2; i++) begin
      @(led[1]);
      edges[i] = cycle;
    end
    measured = 25.0e6 / real'(2 * (edges[1] - edges[0]));
    $display("%s: led[1] blinks at %.3f Hz, %0d cycles %s", what, measured, edges[1] - edges[0], led[1] ? "off" : "on");
    if (measured < 0.98 * hertz || measured > 1.02 * hertz)
      fail($sformatf("%s: led[1] blinks at %.3f Hz, expected %.2f Hz", what, measured, hertz));
  endtask

  task automatic expect_led(input logic [1:0] expected, input string what);
    repeat (4) @(negedge clk);
    if (led !== expected) fail($sformatf("%s: led %b, expected %b", what, led, expected));
  endtask

  task automatic led_test();
    on_bunch_clock = 1'b1;
    bunch_present = 1'b1;
    word_valid_async = 1'b1;
    expect_led(2'b11, "valid words on the bunch clock");
    word_valid_async = 1'b0;
    expect_led(2'b10, "invalid words on the bunch clock");
    repeat (1000) begin
      @(negedge clk);
      if (led[1] !== 1'b1) begin
        fail("led[1] not steady on the bunch clock");
        break;
      end
    end

    write(16'h0042, 32'h1);
    expect_led(2'b11, "lamp test");
    write(16'h0042, 32'h3);
    expect_led(2'b00, "dark over lamp test");
    write(16'h0042, 32'h2);
    word_valid_async = 1'b1;
    expect_led(2'b00, "dark");
    expect_read(16'h0042, 32'h2, "LED_CONTROL reads back");
    write(16'h0042, 32'h0);
    expect_led(2'b11, "overrides off");

    on_bunch_clock = 1'b0;
    measure_blink("bunch clock present, not in use", 0.75);
    bunch_present = 1'b0;
    measure_blink("bunch clock missing", 3.0);
  endtask

  // Clock frequencies: bunch, crystal, left, right, pipeline, crossing,
  // Ethernet and receive clocks. The crystal at 40.00 MHz and a fast
  // pipeline clock (the example of the document) show that the count is
  // the frequency and not a copy of the nominal value.
  localparam real MEASURED_MHZ [8] = '{40.08, 40.00, 80.16, 80.16, 120.432, 40.08, 125.0, 125.0};
  logic [7:0] measured_clk = '0;
  bit   [7:0] clock_stopped = '0;
  logic [7:0][19:0] frequency;
  logic [7:0] gate_number;
  logic frequency_rst = 1'b1;

  for (genvar c = 0; c < 8; c++) begin : g_measured
    initial begin
      #(real'(c) * 1111.0);
      if (test_name == "frequency")
        forever begin
          #(1.0e6 / MEASURED_MHZ[c] / 2.0);
          if (!clock_stopped[c]) measured_clk[c] = ~measured_clk[c];
        end
    end
  end

  clock_frequency frequencies (
    .clk         (clk),
    .rst         (frequency_rst),
    .measured_clk,
    .frequency,
    .gate_number
  );

  // The oscillator test sets the counts itself
  bit               drive_frequency = 1'b0;
  logic [7:0][19:0] driven_frequency = '0;
  logic [7:0]       driven_gate = '0;

  assign register_frequency = drive_frequency ? driven_frequency : frequency;
  assign register_gate      = drive_frequency ? driven_gate : gate_number;

  task automatic check_frequency_registers();
    for (int c = 0; c < 8; c++)
      expect_read(16'h0015 + 16'(c), {gate_number, 4'd0, frequency[c]}, "frequency register");
  endtask

  task automatic check_gate(input int gate);
    for (int c = 0; c < 8; c++) begin
      int expected = $rtoi(MEASURED_MHZ[c] * 1000.0 + 0.5);
      if (c == 7 && gate == 2) continue;
      if (c == 7 && gate >= 3) expected = 0;
      if (int'(frequency[c]) < expected - 1 || int'(frequency[c]) > expected + 1)
        fail($sformatf("gate %0d: clock %0d reads %0d kHz, expected %0d +-1", gate, c, frequency[c], expected));
    end
    $display("gate %0d: %0d %0d %0d %0d %0d %0d %0d %0d kHz", gate_number, frequency[0], frequency[1], frequency[2],
             frequency[3], frequency[4], frequency[5], frequency[6], frequency[7]);
  endtask

  task automatic frequency_test();
    longint gate_cycle [8];
    logic [7:0] previous_gate;
    repeat (10) @(negedge clk);
    frequency_rst = 1'b0;
    gate_cycle[0] = cycle;
    if (frequency != '0 || gate_number != 0) fail("frequencies not zero after reset");
    previous_gate = gate_number;

    for (int gate = 1; gate <= 3; gate++) begin
      logic [7:0][19:0] held = frequency;
      longint limit = cycle + 400_100;
      while (gate_number == previous_gate && cycle < limit) begin
        @(negedge clk);
        if (gate_number == previous_gate && frequency != held) begin
          fail("frequencies change without the gate number");
          held = frequency;
        end
      end
      if (gate_number != previous_gate + 8'd1) begin
        fail($sformatf("gate number %0d after gate %0d", gate_number, gate));
        return;
      end
      gate_cycle[gate] = cycle;
      previous_gate = gate_number;
      if (gate > 1 && gate_cycle[gate] - gate_cycle[gate - 1] != 400_000)
        fail($sformatf("gate of %0d cycles", gate_cycle[gate] - gate_cycle[gate - 1]));
      if (gate == 1 && (gate_cycle[1] - gate_cycle[0] < 399_990 || gate_cycle[1] - gate_cycle[0] > 400_010))
        fail($sformatf("first gate ends %0d cycles after reset", gate_cycle[1] - gate_cycle[0]));

      // The receive clock stops at the start of gate 2, which may still
      // count its last toggle
      if (gate == 1) clock_stopped[7] = 1'b1;
      check_gate(gate);
      check_frequency_registers();
    end
  endtask

  // Oscillator registers and lock losses
  bit relock_seen;
  always @(posedge clk) if (relock_request) relock_seen <= 1'b1;

  task automatic drop_lock(input int pll, input int cycles);
    pll_locked[pll] = 1'b0;
    repeat (cycles) @(negedge clk);
    pll_locked[pll] = 1'b1;
  endtask

  task automatic oscillator_test();
    logic [31:0] value;
    bit error, answered;

    expect_read(16'h0011, 32'h1, "CLOCK_CONTROL after reset");
    expect_read(16'h001D, 32'h0, "PLL_LOCK_LOSSES after reset");
    expect_read(16'h001E, 32'h0, "PLL_LOCK_LATCH after reset");
    expect_read(16'h0012, 32'd40080, "BUNCH_FREQUENCY");
    expect_read(16'h0013, 32'd3, "RELOCK_COUNT");
    expect_read(16'h0014, 32'd517, "RECOVERY_TIME");
    bunch_present = 1'b1;
    bunch_qualified = 1'b1;
    pll_locked = 4'b1011;
    expect_read(16'h0010, 32'h5B, "CLOCK_STATUS");
    pll_locked = 4'b1111;
    bunch_present = 1'b0;
    bunch_qualified = 1'b0;
    select_crystal = 1'b1;
    expect_read(16'h0010, 32'h7C, "CLOCK_STATUS on the crystal");
    select_crystal = 1'b0;
    expect_read(16'h001D, 32'h0001_0000, "PLL_LOCK_LOSSES after the pipeline PLL fell once");
    expect_read(16'h001E, 32'h4, "PLL_LOCK_LATCH after the pipeline PLL fell once");
    write(16'h001F, 32'h0);

    // Clock control, with the relock bit clearing itself
    write(16'h0011, 32'h2);
    if (automatic_switching !== 1'b0 || force_crystal !== 1'b1) fail("CLOCK_CONTROL 2 not on the outputs");
    expect_read(16'h0011, 32'h2, "CLOCK_CONTROL forced to the crystal");
    relock_seen = 1'b0;
    write(16'h0011, 32'h7);
    repeat (4) @(negedge clk);
    if (!relock_seen) fail("CLOCK_CONTROL bit 2 gave no relock request");
    expect_read(16'h0011, 32'h3, "CLOCK_CONTROL after a relock");
    write(16'h0011, 32'h1);
    if (automatic_switching !== 1'b1 || force_crystal !== 1'b0) fail("CLOCK_CONTROL 1 not on the outputs");

    // Frequency registers, all with the same gate number
    drive_frequency = 1'b1;
    driven_gate = 8'h15;
    for (int c = 0; c < 8; c++) driven_frequency[c] = 20'(40080 + 1111 * c);
    driven_frequency[4] = 20'h1D670;
    expect_read(16'h0019, 32'h1501_D670, "FREQUENCY_PIPELINE, the example of the document");
    for (int c = 0; c < 8; c++)
      expect_read(16'h0015 + 16'(c), {8'h15, 4'd0, driven_frequency[c]}, "frequency register");
    access(1'b1, 16'h0015, 32'h1, value, error, answered);
    if (!answered || !error) fail("write of FREQUENCY_BUNCH not answered bad address");
    access(1'b1, 16'h001D, 32'h1, value, error, answered);
    if (!answered || !error) fail("write of PLL_LOCK_LOSSES not answered bad address");
    expect_read(16'h001F, 32'h0, "SUPERVISION_CLEAR reads zero");

    // Each PLL counts its own falls
    for (int pll = 0; pll < 4; pll++)
      repeat (pll + 1) begin
        drop_lock(pll, 3);
        repeat (3) @(negedge clk);
      end
    expect_read(16'h001D, 32'h0403_0201, "PLL_LOCK_LOSSES after 1 to 4 falls");
    expect_read(16'h001E, 32'hF, "PLL_LOCK_LATCH after falls");
    write(16'h001F, 32'h0);
    expect_read(16'h001D, 32'h0, "PLL_LOCK_LOSSES after the clear");
    expect_read(16'h001E, 32'h0, "PLL_LOCK_LATCH after the clear");

    // Stop at 255
    repeat (300) begin
      drop_lock(2, 2);
      repeat (2) @(negedge clk);
    end
    expect_read(16'h001D, 32'h00FF_0000, "PLL_LOCK_LOSSES after 300 falls of the pipeline PLL");
    expect_read(16'h001E, 32'h4, "PLL_LOCK_LATCH after 300 falls of the pipeline PLL");

    // A fall in the cycle of the clear is not counted. The PLL falls
    // offset cycles after the clear strobe reaches the unit.
    for (int offset = -3; offset <= 3; offset++) begin
      write(16'h001F, 32'h0);
      repeat (5) @(negedge clk);
      fork
        begin
          repeat (3) @(negedge clk);
          write(16'h001F, 32'h0);
        end
        begin
          repeat (4 + offset) @(negedge clk);
          drop_lock(1, 4);
        end
      join
      repeat (5) @(negedge clk);
      read(16'h001D, value);
      $display("fall %0d cycles after the clear: PLL_LOCK_LOSSES %h", offset, value);
      if (offset <= -2 && value != 0) fail($sformatf("a fall %0d cycles before the clear survived it", -offset));
      if (offset == 0 && value != 0) fail("a fall in the cycle of the clear was counted");
      if (offset >= 2 && value != 32'h100) fail($sformatf("a fall %0d cycles after the clear was lost", offset));
    end
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    strict_status = $test$plusargs("strict_status");
    repeat (10) @(negedge clk);
    if (led !== 2'b00) fail($sformatf("LEDs %b during reset", led));
    on_bunch_clock = 1'b1;
    word_valid_async = 1'b1;
    repeat (10) @(negedge clk);
    if (led !== 2'b00) fail($sformatf("LEDs %b during reset", led));
    if (scl_low != 0 || sda_low != 0) fail("bus lines driven during reset");
    on_bunch_clock = 1'b0;
    word_valid_async = 1'b0;
    release_reset = 1'b1;
    expect_read(16'h0042, 32'h0, "LED_CONTROL in the first cycle after reset");

    case (test_name)
      "i2c": begin
        bus_checks = 1'b1;
        i2c_test();
      end
      "led":       led_test();
      "frequency": frequency_test();
      "oscillator": oscillator_test();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures != 0) $fatal(1, "frontend_unit_tb %s: FAIL, %0d failures", test_name, failures);
    $display("frontend_unit_tb %s: PASS", test_name);
    $finish;
  end

  // A LED that never blinks ends here
  initial begin
    #(64'd4_000_000_000_000_000);
    fail("time-out");
    $fatal(1, "frontend_unit_tb: time-out");
  end

endmodule

// I2C register device: a 7-bit address and 256 byte registers, with an
// acknowledge that can be refused per byte
module i2c_device_model (
  input  logic       clk,
  input  logic [6:0] address,
  input  bit         refuse_register,
  input  bit         refuse_data,
  input  bit         refuse_read_address,
  input  logic       scl,
  input  logic       sda,
  output logic       sda_low,
  output int         writes_seen,
  output logic [15:0] last_write,
  output int         protocol_errors
);

  typedef enum { IDLE, RECEIVE, ACKNOWLEDGE, SEND, MASTER_ACKNOWLEDGE } state_t;

  logic [7:0] memory [256];
  state_t     state = IDLE;
  logic       scl_previous = 1'b1, sda_previous = 1'b1;
  logic [7:0] shift, pointer, send_byte;
  int         bit_count, byte_index;
  bit         reading, acknowledge;

  initial begin
    sda_low = 1'b0;
    writes_seen = 0;
    protocol_errors = 0;
    for (int i = 0; i < 256; i++) memory[i] = 8'(i ^ 8'h5A);
  end

  always @(posedge clk) begin
    logic start, stop, rise, fall;
    start = scl_previous && scl && sda_previous && !sda;
    stop  = scl_previous && scl && !sda_previous && sda;
    rise  = !scl_previous && scl;
    fall  = scl_previous && !scl;

    // A repeated START or a STOP follows one SCL pulse of the next byte
    if (start) begin
      if (state == RECEIVE && bit_count > 1) protocol_errors++;
      state = RECEIVE;
      bit_count = 0;
      byte_index = 0;
      sda_low = 1'b0;
    end else if (stop) begin
      if ((state == RECEIVE && bit_count > 1) || (state == SEND && bit_count != 0)) protocol_errors++;
      state = IDLE;
      sda_low = 1'b0;
    end else if (rise) begin
      case (state)
        RECEIVE: begin
          shift = {shift[6:0], sda};
          bit_count++;
        end
        SEND: bit_count++;
        MASTER_ACKNOWLEDGE: acknowledge = !sda;
        default: ;
      endcase
    end else if (fall) begin
      case (state)
        RECEIVE:
          if (bit_count == 8) begin
            acknowledge = 1'b0;
            if (byte_index == 0) begin
              reading = shift[0];
              acknowledge = shift[7:1] == address && !(shift[0] && refuse_read_address);
            end else if (byte_index == 1) begin
              acknowledge = !refuse_register;
              if (acknowledge) pointer = shift;
            end else begin
              acknowledge = !refuse_data;
              if (acknowledge) begin
                memory[pointer] = shift;
                last_write = {pointer, shift};
                pointer++;
                writes_seen++;
              end
            end
            sda_low = acknowledge;
            state = acknowledge ? ACKNOWLEDGE : IDLE;
          end
        ACKNOWLEDGE: begin
          sda_low = 1'b0;
          bit_count = 0;
          if (reading) begin
            send_byte = memory[pointer];
            sda_low = !send_byte[7];
            state = SEND;
          end else begin
            byte_index++;
            state = RECEIVE;
          end
        end
        SEND:
          if (bit_count < 8) begin
            sda_low = !send_byte[7 - bit_count];
          end else begin
            sda_low = 1'b0;
            state = MASTER_ACKNOWLEDGE;
          end
        MASTER_ACKNOWLEDGE: begin
          if (acknowledge) protocol_errors++;
          pointer++;
          state = IDLE;
        end
        default: ;
      endcase
    end

    scl_previous <= scl;
    sda_previous <= sda;
  end

endmodule
