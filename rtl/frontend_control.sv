// Front-end slow control and status LEDs, registers 0x0040 to 0x004F
module frontend_control (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_strobe,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_error,

  output logic [3:0]  scl_low,
  output logic [3:0]  sda_low,
  input  logic [3:0]  sda_in,

  input  logic        on_bunch_clock,
  input  logic        bunch_present,
  input  logic        word_valid_async,
  output logic [1:0]  led
);

  // Command and status
  logic [25:0] command;
  logic        start, busy, no_ack, done, ignored;
  logic [1:0]  failed_byte;
  logic [7:0]  read_data;
  logic        busy_before;
  logic [1:0]  led_control;

  logic in_range, command_write;

  assign in_range      = reg_addr[15:4] == 12'h004;
  assign command_write = reg_strobe && reg_write && reg_addr == 16'h0040;

  always_ff @(posedge clk)
    if (rst) begin
      command     <= '0;
      start       <= 1'b0;
      done        <= 1'b0;
      ignored     <= 1'b0;
      busy_before <= 1'b0;
      led_control <= '0;
    end else begin
      start       <= 1'b0;
      busy_before <= busy;
      if (busy_before && !busy) done <= 1'b1;

      // A command written while a transfer runs is dropped and flagged
      if (command_write) begin
        if (busy || start) begin
          ignored <= 1'b1;
        end else begin
          command <= reg_wdata[25:0];
          start   <= 1'b1;
          done    <= 1'b0;
          ignored <= 1'b0;
        end
      end

      if (reg_strobe && reg_write && reg_addr == 16'h0042)
        led_control <= reg_wdata[1:0];
    end

  frontend_i2c i2c (
    .clk,
    .rst,
    .start,
    .board           (command[25:24]),
    .device          (command[6:0]),
    .read            (command[7]),
    .register_address(command[15:8]),
    .write_data      (command[23:16]),
    .busy,
    .no_ack,
    .failed_byte,
    .read_data,
    .scl_low,
    .sda_low,
    .sda_in
  );

  // The status reads busy from the command write on, before the engine has
  // taken the start
  always_ff @(posedge clk) begin
    reg_ack   <= reg_strobe && in_range;
    reg_error <= reg_strobe && in_range && (rst || reg_addr[3:0] > 4'h2 || (reg_write && reg_addr[3:0] == 4'h1));
    reg_rdata <= '0;
    if (reg_strobe && in_range && !reg_write && !rst)
      case (reg_addr[3:0])
        4'h0:    reg_rdata <= {6'd0, command};
        4'h1:    reg_rdata <= {16'd0, read_data, 2'd0, failed_byte, ignored, no_ack, done || (busy_before && !busy), busy || start};
        4'h2:    reg_rdata <= {30'd0, led_control};
        default: reg_rdata <= '0;
      endcase
  end

  // Status LEDs. The reference LED blinks slowly (0.75 Hz) while the bunch
  // clock is present but not in use, and fast (3 Hz) while it is missing.
  logic [1:0]  valid_sync;
  logic [24:0] blink;

  always_ff @(posedge clk)
    valid_sync <= {valid_sync[0], word_valid_async};

  always_ff @(posedge clk)
    if (rst) blink <= '0;
    else     blink <= blink + 25'd1;

  always_ff @(posedge clk)
    if (rst)                 led <= '0;
    else if (led_control[1]) led <= '0;
    else if (led_control[0]) led <= '1;
    else                     led <= {on_bunch_clock || (bunch_present ? blink[24] : blink[22]), valid_sync[1]};

endmodule
