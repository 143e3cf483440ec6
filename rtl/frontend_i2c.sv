// I2C master for byte registers on the four front-end boards, at 99.2 kHz.
//
// A write sends the device address, register address and data. A read sends
// the two addresses, a repeated START and the device address again, then takes
// one byte and answers it with a NACK. Each bit is four quarters of 63
// oscillator cycles (SCL low, SDA set, SCL released, SDA sampled), and the
// transfer stops at the first byte that is not acknowledged.
module frontend_i2c (
  input  logic       clk,
  input  logic       rst,

  input  logic       start,
  input  logic [1:0] board,
  input  logic [6:0] device,
  input  logic       read,
  input  logic [7:0] register_address,
  input  logic [7:0] write_data,

  output logic       busy,
  output logic       no_ack,
  output logic [1:0] failed_byte,
  output logic [7:0] read_data,

  output logic [3:0] scl_low,
  output logic [3:0] sda_low,
  input  logic [3:0] sda_in
);

  localparam int QUARTER_CYCLES = 63;

  // SCL is never read back, so a device that stretches the clock is not supported

  typedef enum logic [2:0] {IDLE, START, BYTE, RESTART, STOP, FREE} symbol_t;
  symbol_t symbol;

  // Quarter ticks
  logic [5:0] tick;
  logic [1:0] quarter;
  logic       quarter_end, symbol_end;

  assign quarter_end = tick == 6'(QUARTER_CYCLES - 1);

  // SDA of the selected board
  logic [1:0] selected;
  logic [1:0] sda_sync;
  logic       sda;

  always_ff @(posedge clk)
    sda_sync <= {sda_sync[0], sda_in[selected]};

  assign sda = sda_sync[1];

  // Bytes of the transfer: 0 device address, 1 register address, 2 write
  // data, 3 device address of the read, 4 read data
  logic [2:0] byte_index;
  logic [3:0] bit_index;
  logic [7:0] shift;
  logic       reading;
  logic       scl_release, sda_release;
  logic [7:0] register_held, data_held;
  logic [6:0] device_held;

  assign symbol_end = quarter_end && quarter == 2'd3 && (symbol != BYTE || bit_index == 4'd8);

  function automatic logic [7:0] byte_value(input logic [2:0] index, input logic [6:0] address,
                                             input logic [7:0] register_value, input logic [7:0] data);
    case (index)
      3'd0:    return {address, 1'b0};
      3'd1:    return register_value;
      3'd2:    return data;
      3'd3:    return {address, 1'b1};
      default: return 8'hFF;
    endcase
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      symbol      <= IDLE;
      tick        <= '0;
      quarter     <= '0;
      busy        <= 1'b0;
      no_ack      <= 1'b0;
      failed_byte <= '0;
      read_data   <= '0;
      selected    <= '0;
      scl_release <= 1'b1;
      sda_release <= 1'b1;
      byte_index  <= '0;
      bit_index   <= '0;
      shift       <= '0;
      reading     <= 1'b0;
      device_held   <= '0;
      register_held <= '0;
      data_held     <= '0;
    end else if (symbol == IDLE) begin
      scl_release <= 1'b1;
      sda_release <= 1'b1;
      if (start) begin
        symbol        <= START;
        busy          <= 1'b1;
        no_ack        <= 1'b0;
        failed_byte   <= '0;
        selected      <= board;
        reading       <= read;
        device_held   <= device;
        register_held <= register_address;
        data_held     <= write_data;
        tick          <= '0;
        quarter       <= '0;
      end else begin
        busy <= 1'b0;
      end
    end else begin
      tick <= quarter_end ? '0 : tick + 6'd1;
      if (quarter_end) quarter <= quarter + 2'd1;

      case (symbol)
        // SDA falls in the second quarter and SCL stays high for two more,
        // which gives the 4 us START hold of standard mode
        START: begin
          scl_release <= 1'b1;
          if (quarter == 2'd1) sda_release <= 1'b0;
          if (symbol_end) begin
            symbol     <= BYTE;
            bit_index  <= '0;
            shift      <= byte_value(byte_index, device_held, register_held, data_held);
          end
        end

        BYTE: begin
          case (quarter)
            2'd0: scl_release <= 1'b0;
            2'd1: sda_release <= bit_index == 4'd8 || byte_index == 3'd4 || shift[7];
            default: scl_release <= 1'b1;
          endcase

          // Sample in the middle of SCL high
          if (quarter == 2'd3 && tick == '0) begin
            if (bit_index == 4'd8) begin
              if (byte_index != 3'd4 && sda) begin
                no_ack      <= 1'b1;
                failed_byte <= byte_index[1:0];
              end
            end else begin
              shift <= {shift[6:0], sda};
            end
          end

          if (quarter_end && quarter == 2'd3 && bit_index != 4'd8)
            bit_index <= bit_index + 4'd1;

          if (symbol_end) begin
            bit_index <= '0;
            if (no_ack || byte_index == 3'd4 || (byte_index == 3'd2 && !reading)) begin
              symbol <= STOP;
              if (byte_index == 3'd4) read_data <= shift;
            end else if (byte_index == 3'd1 && reading) begin
              symbol     <= RESTART;
              byte_index <= 3'd3;
            end else begin
              byte_index <= byte_index + 3'd1;
              shift      <= byte_value(byte_index + 3'd1, device_held, register_held, data_held);
            end
          end
        end

        // A released bit with SCL high, followed by a fresh START
        RESTART: begin
          case (quarter)
            2'd0:    scl_release <= 1'b0;
            2'd1:    sda_release <= 1'b1;
            default: scl_release <= 1'b1;
          endcase
          if (symbol_end) symbol <= START;
        end

        // SDA rises a full quarter after SCL, then the bus is free
        STOP: begin
          case (quarter)
            2'd0:    scl_release <= 1'b0;
            2'd1:    sda_release <= 1'b0;
            default: scl_release <= 1'b1;
          endcase
          if (symbol_end) begin
            symbol      <= FREE;
            sda_release <= 1'b1;
          end
        end

        // Bus free for one more bit time before the next START can come
        FREE:
          if (symbol_end) begin
            symbol     <= IDLE;
            byte_index <= '0;
            busy       <= 1'b0;
          end

        default: symbol <= IDLE;
      endcase
    end

  always_comb begin
    scl_low = '0;
    sda_low = '0;
    scl_low[selected] = !scl_release;
    sda_low[selected] = !sda_release;
  end

endmodule
