// Unit test of crossing_control and the timing counters of register_pipeline
module lane_crossing_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ORBIT   = 48;
  localparam int PULL_IN = 1280;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        read_strobe = 1'b0;
  logic [3:0]  command = '0;
  logic [3:0]  read_label = '0;
  logic        mark_error = 1'b0;
  logic        on_bunch_clock = 1'b0;

  logic [11:0] bunch_counter;
  logic        synchronized;
  logic [15:0] bcr_errors;
  logic [23:0] event_counter;
  logic        crossing_valid;

  crossing_control dut (
    .clk, .rst, .read_strobe, .read_pass(1'b0), .command, .read_label, .orbit_length(12'(ORBIT)),
    .on_bunch_clock_async(on_bunch_clock), .detector_locked_async(1'b1),
    .left_phase_ready(1'b1), .right_phase_ready(1'b1), .lanes_locked_once(1'b1),
    .timing_locked_async(1'b1), .mark_error,
    .bunch_counter, .synchronized, .bcr_errors, .event_counter, .crossing_valid
  );

  // Register file on its bus
  logic        reg_strobe = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack, reg_error;

  register_pipeline registers (
    .clk, .rst, .rst_config(rst),
    .reg_strobe, .reg_write, .reg_addr, .reg_wdata(32'd0), .reg_rdata, .reg_ack, .reg_error,
    .trigger_status(8'd0), .mark_status(12'd0), .bunch_counter, .bcr_errors, .event_counter,
    .read_strobe, .command, .mark_error,
    .mark_cycle_learned(1'b0), .mark_cycle_observed(2'd0),
    .frame_delay(), .orbit_length(), .mark_cycle(), .mark_auto(), .cm_enable(),
    .pedestal(), .gain(), .threshold(), .strip_disable()
  );

  // One read: the answer, if any, within 8 cycles
  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output int answer);
    @(posedge clk);
    reg_strobe <= 1'b1;
    reg_addr   <= address;
    @(posedge clk);
    reg_strobe <= 1'b0;
    answer = 0;
    value  = '0;
    repeat (8) begin
      @(negedge clk);
      if (reg_ack) begin
        answer = reg_error ? 2 : 1;
        value  = reg_rdata;
      end
    end
  endtask

  logic [31:0] orbit_counter, bcr_period_register, bcr_period_errors;
  int          answer;

  task automatic read_timing();
    read_register(16'h002C, orbit_counter, answer);
    check(answer == 1, "ORBIT_COUNTER not answered");
    read_register(16'h002D, bcr_period_register, answer);
    check(answer == 1, "BCR_PERIOD not answered");
    read_register(16'h002E, bcr_period_errors, answer);
    check(answer == 1, "BCR_PERIOD_ERRORS not answered");
  endtask

  always #4.16 clk = ~clk;

  int errors = 0;
  bit plant = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %s", message);
    end
  endtask

  // One crossing read: three pipeline cycles, the strobe in the first
  task automatic read(input int label, input bit bcr, input bit l1a = 0);
    @(posedge clk);
    read_strobe <= 1'b1;
    read_label  <= 4'(label);
    command     <= {l1a, bcr, 2'b00};
    @(posedge clk);
    read_strobe <= 1'b0;
    command     <= '0;
    @(posedge clk);
  endtask

  // Stream crossing g carries label g mod 12 and a BCR every bcr_period crossings
  longint stream = 0;
  localparam int bcr_every = ORBIT;
  longint next_bcr = 0;
  int     zero_returns = 0;

  task automatic next(output bit valid);
    bit bcr;
    bcr = (stream == next_bcr);
    if (bcr) next_bcr = stream + bcr_every;
    read(int'(stream % 12), bcr);
    @(negedge clk);
    if (bunch_counter == 0) zero_returns++;
    valid = crossing_valid;
    stream++;
  endtask

  initial begin
    bit valid;
    longint first_valid, bcr_after, target;
    logic [15:0] errors_before;

    if ($test$plusargs("plant=1")) plant = 1;
    // Locked on the crystal first, then moved to the bunch clock
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    on_bunch_clock <= 1'b1;

    // Two orbits synchronize the counter, and the PLL pull-in time after the
    // move to the bunch clock passes
    first_valid = -1;
    for (int n = 0; n < PULL_IN + ORBIT; n++) begin
      next(valid);
      if (valid && first_valid < 0) first_valid = stream - 1;
    end
    check(first_valid >= PULL_IN && first_valid <= PULL_IN + 1,
          $sformatf("first valid crossing %0d, expected %0d or one later (synchronizer)", first_valid, PULL_IN));
    read_timing();
    check(bcr_period_register == 32'(ORBIT), $sformatf("BCR_PERIOD %08h", bcr_period_register));
    errors_before = bcr_errors;

    // A mark error whose label reload skips one crossing of the stream
    for (int n = 0; n < 10; n++) next(valid);
    @(posedge clk) mark_error <= 1'b1;
    @(posedge clk) mark_error <= 1'b0;
    stream++;
    bcr_after = next_bcr;
    for (int n = 0; stream <= bcr_after + 2 * ORBIT; n++) begin
      next(valid);
      if (stream - 1 <= bcr_after)
        check(!valid, $sformatf("crossing %0d valid before the BCR after the mark error", stream - 1));
      else if (stream - 1 == bcr_after + 1)
        check(valid != plant, $sformatf("crossing %0d after the BCR that follows the mark error is %s", stream - 1,
                                        valid ? "valid" : "invalid"));
    end
    check(bcr_errors == errors_before, $sformatf("BCR_ERRORS moved from %0d to %0d over the mark error", errors_before, bcr_errors));
    check(synchronized, "counter not synchronized after the mark error");

    // One BCR period of 50 crossings, then 48 again
    next_bcr += 2;
    target = next_bcr;
    while (stream <= target) next(valid);
    target = next_bcr;
    read_timing();
    check(bcr_period_register == 32'h0001_0032 && bcr_period_errors == 32'd1,
          $sformatf("period of 50: BCR_PERIOD %08h, errors %0d", bcr_period_register, bcr_period_errors));
    while (stream <= target) next(valid);
    read_timing();
    check(bcr_period_register == 32'(ORBIT) && bcr_period_errors == 32'd1,
          $sformatf("period of 48 again: BCR_PERIOD %08h, errors %0d", bcr_period_register, bcr_period_errors));

    // Every return of the bunch counter to zero is an orbit
    check(orbit_counter == 32'(zero_returns), $sformatf("ORBIT_COUNTER %0d, counter returned to zero %0d times",
                                                         orbit_counter, zero_returns));

    // 0x002F is in the block's range but unmapped, and the readout range is not its own
    read_register(16'h002F, orbit_counter, answer);
    check(answer == 2, "0x002F not answered with an error");
    read_register(16'h0300, orbit_counter, answer);
    check(answer == 0, "0x0300 answered by the pipeline register file");

    if (errors == 0) $display("lane_crossing_tb: PASS");
    else             $display("lane_crossing_tb: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
