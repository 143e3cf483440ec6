// Slow-control side of one front-end board: an I2C byte-register slave
module tb_front_end #(
  parameter logic [6:0] ADDRESS = 7'h48,
  parameter int         BOARD   = 0
) (
  input  wire scl,
  inout  wire sda,
  input  wire reset_n
);
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::fail;

  // Registers: 0 identity (read only), 1 to 7 settings, the rest absent.
  // A write to an absent or read-only register is not acknowledged.
  localparam int REGISTERS = 8;

  logic [7:0] registers [REGISTERS];

  function automatic logic [7:0] identity();
    return 8'hF0 | 8'(BOARD);
  endfunction

  function automatic logic [7:0] register_reset(input int index);
    return index == 0 ? identity() : 8'(16 * index + BOARD);
  endfunction

  function automatic logic [7:0] read_byte(input logic [7:0] index);
    return index < REGISTERS ? registers[index] : 8'hFF;
  endfunction

  always @(reset_n)
    if (reset_n !== 1'b1)
      for (int i = 0; i < REGISTERS; i++) registers[i] = register_reset(i);

  initial
    for (int i = 0; i < REGISTERS; i++) registers[i] = register_reset(i);

  // Open-drain data line
  logic sda_low = 1'b0;

  assign sda = sda_low ? 1'b0 : 1'bz;

  // Bus state. bit_index counts the rising SCL edges of the current byte and
  // its acknowledge. A start or stop comes after the first rising edge of the
  // next byte, so bit_index is 1 there.
  typedef enum {IDLE, DEVICE, POINTER, WRITE, READ, IGNORE} state_t;

  state_t     state = IDLE;
  int         bit_index = 0;
  logic [7:0] shift = '0;
  logic [7:0] pointer = '0;
  logic [7:0] transmit = '0;
  logic       master_ack = 1'b0;
  logic       reading = 1'b0;

  // Transfers seen, for the sequences
  int         writes = 0;
  int         reads = 0;
  int         refused = 0;
  logic [7:0] last_pointer = '0;
  logic [7:0] last_data = '0;

  // Standard-mode timing within a transfer: SCL low at least 4.7 µs and high
  // at least 4.0 µs, data set up 250 ns before SCL rises, start held and stop
  // set up 4.0 µs. The pull-ups settling at time zero are not a transfer.
  realtime scl_rise = 0, scl_fall = 0, sda_change = 0, start_time = 0;
  int      timing_faults = 0;

  task automatic timing_fault(input string what);
    timing_faults++;
    if (timing_faults <= 4) fail($sformatf("front end %0d: %s at %t", BOARD, what, $realtime));
  endtask

  // Start and stop
  always @(negedge sda)
    if (scl === 1'b1) begin
      if (state != IDLE && bit_index > 1)
        fail($sformatf("front end %0d: start inside a byte, bit %0d", BOARD, bit_index));
      state = DEVICE;
      bit_index = 0;
      sda_low = 1'b0;
    end

  always @(posedge sda)
    if (scl === 1'b1) begin
      if (state != IDLE && bit_index > 1)
        fail($sformatf("front end %0d: stop inside a byte, bit %0d", BOARD, bit_index));
      if (state != IDLE && $realtime - scl_rise < 4.0e6)
        timing_fault("stop set up less than 4.0 us after SCL rose");
      state = IDLE;
      bit_index = 0;
      sda_low = 1'b0;
    end

  // Sampling on the rising edge
  always @(posedge scl)
    if (state != IDLE) begin
      if (bit_index < 8 && state != READ) shift = {shift[6:0], sda === 1'b1 ? 1'b1 : 1'b0};
      if (bit_index == 8 && state == READ) master_ack = sda !== 1'b1;
      bit_index++;
    end

  // Driving on the falling edge
  always @(negedge scl)
    if (state != IDLE) begin
      if (bit_index == 8) begin
        if (state == READ) begin
          sda_low = 1'b0;
        end else begin
          sda_low = accept_byte();
        end
      end else if (bit_index == 9) begin
        bit_index = 0;
        sda_low = 1'b0;
        if (state == READ && !reading) begin
          if (!master_ack) state = IGNORE;
          else begin
            pointer++;
            transmit = read_byte(pointer);
          end
        end
        if (reading) begin
          reading = 1'b0;
          transmit = read_byte(pointer);
        end
        if (state == READ) sda_low = !transmit[7];
      end else if (state == READ && bit_index >= 1 && bit_index <= 7) begin
        sda_low = !transmit[7 - bit_index];
      end
    end

  // A received byte, and whether it is acknowledged
  function automatic logic accept_byte();
    case (state)
      DEVICE: begin
        if (shift[7:1] != ADDRESS) begin
          state = IGNORE;
          return 1'b0;
        end
        if (shift[0]) begin
          state = READ;
          reading = 1'b1;
          reads++;
        end else begin
          state = POINTER;
        end
        return 1'b1;
      end
      POINTER: begin
        pointer = shift;
        state = WRITE;
        return 1'b1;
      end
      WRITE: begin
        if (pointer == 0 || pointer >= REGISTERS) begin
          refused++;
          state = IGNORE;
          return 1'b0;
        end
        registers[pointer] = shift;
        last_pointer = pointer;
        last_data = shift;
        writes++;
        pointer++;
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  always @(sda) begin
    if (scl === 1'b1 && sda === 1'b0) start_time = $realtime;
    sda_change = $realtime;
  end

  always @(posedge scl) begin
    if (state != IDLE && $realtime - scl_fall < 4.7e6) timing_fault("SCL low for less than 4.7 us");
    if (state != IDLE && $realtime - sda_change < 250.0e3) timing_fault("SDA set up less than 250 ns");
    scl_rise = $realtime;
  end

  always @(negedge scl) begin
    if (state != IDLE && $realtime - scl_rise < 4.0e6) timing_fault("SCL high for less than 4.0 us");
    if (state != IDLE && start_time > scl_rise && $realtime - start_time < 4.0e6)
      timing_fault("start held less than 4.0 us");
    scl_fall = $realtime;
  end

endmodule
