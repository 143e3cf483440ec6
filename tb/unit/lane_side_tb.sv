// Register port of one lane side: LANE_TAP kept in the bank's RAM, the restore tap, resets and errors
module lane_side_tb #(
  parameter int SIDE = 0
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES      = (SIDE == 1) ? 17 : 16;
  localparam int FIRST_LANE = 16 * SIDE;

  logic        sclk = 1'b0, eclk = 1'b0, clk_pipe = 1'b0;
  logic        rst_word = 1'b1, rst_config = 1'b1;
  logic        reg_strobe = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack, reg_error;

  always #6.237 sclk = ~sclk;
  always #1.782 eclk = ~eclk;
  always #4.158 clk_pipe = ~clk_pipe;

  // The PLL stays unlocked, so no lane is enabled and every tracker only restores its tap
  lane_side #(.SIDE(SIDE)) dut (
    .strip_pad('0), .timing_pad(1'b0), .trigger_pad(),
    .lane_eclk({17{eclk}}), .out_eclk({3{eclk}}), .sclk, .rst_word, .rst_config,
    .divider_slip(), .pll_locked(1'b0), .reference_settling_async(1'b0), .select_crystal_async(1'b0),
    .partner_ready_async(1'b0),
    .reg_strobe, .reg_write, .reg_addr, .reg_wdata, .reg_rdata, .reg_ack, .reg_error,
    .clk_pipe, .rst_pipe(1'b1),
    .read_address('0), .read_data(), .read_error(), .read_locked(), .write_gray(),
    .timing_data(), .timing_error(), .timing_read_locked(), .timing_gray(), .timing_lane_locked(), .mark(),
    .word_strobe(1'b0), .trigger_word('0), .word_valid(1'b0), .word_label('0), .output_margin(),
    .phase_ready(), .locked_once()
  );

  int failures = 0;
  int plant = 0;

  task automatic fail(input string message);
    failures++;
    $display("  FAIL: %s", message);
  endtask

  // One access, answered in the next word-clock cycle
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic error);
    @(negedge sclk);
    reg_strobe = 1'b1;
    reg_write  = write;
    reg_addr   = address;
    reg_wdata  = data;
    @(negedge sclk);
    reg_strobe = 1'b0;
    if (!reg_ack) fail($sformatf("no answer at %04h", address));
    value = reg_rdata;
    error = reg_error;
  endtask

  function automatic logic [15:0] lane_address(input int l, input int register_offset);
    return 16'h0100 + 16'(4 * (FIRST_LANE + l) + register_offset);
  endfunction

  function automatic logic [6:0] test_tap(input int l);
    return 7'((17 * l + 5) % 128);
  endfunction

  task automatic check_lane(input int l, input logic [6:0] setting, input logic [6:0] restored, input string step);
    logic [31:0] value;
    logic        error;
    access(1'b0, lane_address(l, 1), '0, value, error);
    if (plant != 0 && l == 0) setting = setting + 7'd1;
    if (error || value !== {25'd0, setting})
      fail($sformatf("%s: lane %0d LANE_TAP %08h, expected %0d", step, FIRST_LANE + l, value, setting));
    access(1'b0, lane_address(l, 0), '0, value, error);
    if (error || value[18:12] !== restored || value[31:24] !== 8'd0 || value[0])
      fail($sformatf("%s: lane %0d LANE_STATUS %08h, expected tap %0d and no sweep", step, FIRST_LANE + l, value,
                     restored));
    access(1'b0, lane_address(l, 2), '0, value, error);
    if (error || value !== 32'd0) fail($sformatf("%s: lane %0d LANE_ERRORS %08h", step, FIRST_LANE + l, value));
    access(1'b0, lane_address(l, 3), '0, value, error);
    if (error || value !== 32'd0) fail($sformatf("%s: lane %0d LANE_WINDOW %08h", step, FIRST_LANE + l, value));
  endtask

  // The tap climbs one step per two cycles after the load
  task automatic word_reset();
    rst_word = 1'b1;
    repeat (200) @(posedge sclk);
    rst_word = 1'b0;
    repeat (300) @(posedge sclk);
  endtask

  initial begin
    logic [31:0] value;
    logic        error;
    void'($value$plusargs("plant=%d", plant));

    repeat (10) @(posedge sclk);
    rst_config = 1'b0;
    repeat (10) @(posedge sclk);
    rst_word = 1'b0;
    repeat (300) @(posedge sclk);

    // Reset values
    for (int l = 0; l < LANES; l++) check_lane(l, 7'd64, 7'd64, "after configuration");

    // Writes read back, and a lane that never locked restores to its LANE_TAP
    for (int l = 0; l < LANES; l++) begin
      access(1'b1, lane_address(l, 1), {25'h1ffffff, test_tap(l)}, value, error);
      if (error) fail($sformatf("LANE_TAP write of lane %0d answered with an error", FIRST_LANE + l));
    end
    for (int l = 0; l < LANES; l++) check_lane(l, test_tap(l), 7'd64, "after the writes");
    word_reset();
    for (int l = 0; l < LANES; l++) check_lane(l, test_tap(l), test_tap(l), "after a word-clock reset");

    // Errors: a read-only register, and any access during the word-clock reset
    access(1'b1, lane_address(LANES - 1, 0), 32'd7, value, error);
    if (!error) fail("write to LANE_STATUS accepted");
    rst_word = 1'b1;
    repeat (2) @(posedge sclk);
    access(1'b1, lane_address(0, 1), 32'd9, value, error);
    if (!error) fail("LANE_TAP write accepted during the word-clock reset");
    rst_word = 1'b0;
    repeat (300) @(posedge sclk);
    check_lane(0, test_tap(0), test_tap(0), "after the refused write");

    // The configuration reset restores LANE_TAP and the start tap
    rst_config = 1'b1;
    rst_word   = 1'b1;
    repeat (10) @(posedge sclk);
    rst_config = 1'b0;
    word_reset();
    for (int l = 0; l < LANES; l++) check_lane(l, 7'd64, 7'd64, "after the configuration reset");

    $display("lane_side_tb SIDE=%0d: %s", SIDE, failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
