// RGMII receive: frames found and checked on the PHY clock, passed into the Ethernet domain.
//
// After the start frame delimiter every byte goes into the CRC and, one byte
// late, into the FIFO, so the last byte of a frame can carry the flag that ends
// it and the verdict on its FCS and receive errors. A burst whose preamble or
// delimiter is wrong is passed on as a single bad byte. A reset of either side
// empties the FIFO, and receive_rst tells the parser to drop the frame it was in.
module ethernet_rgmii_rx (
  input  logic       rx_clk,
  input  logic       rx_rst,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  input  logic       delay_load_n,
  input  logic       delay_move,
  input  logic       delay_direction,

  input  logic       clk,
  input  logic       rst,
  output logic       receive_rst,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_last,
  output logic       frame_good
);

  import ethernet_pkg::*;

  // Receive pins through their input delays. The rising edge gives the low
  // nibble and RX_DV, the falling edge the high nibble and RX_DV xor RX_ER.
  logic [4:0] pins, delayed;
  logic [3:0] low_nibble, high_nibble;
  logic       rise_ctl, fall_ctl;

  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_delay
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) rx_delay (
      .A(pins[i]), .LOADN(delay_load_n), .MOVE(delay_move),
      .DIRECTION(delay_direction), .Z(delayed[i]), .CFLAG()
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F rxd_ddr (.D(delayed[i]), .SCLK(rx_clk), .RST(rx_rst), .Q0(low_nibble[i]), .Q1(high_nibble[i]));
  end

  IDDRX1F rx_ctl_ddr (.D(delayed[4]), .SCLK(rx_clk), .RST(rx_rst), .Q0(rise_ctl), .Q1(fall_ctl));

  logic [7:0] data;
  logic       data_valid, receive_error;

  always_ff @(posedge rx_clk) begin
    data          <= {high_nibble, low_nibble};
    data_valid    <= rise_ctl;
    receive_error <= rise_ctl ^ fall_ctl;
  end

  // Preamble, delimiter and frame
  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [7:0]  held;
  logic        have_byte, frame_error;
  logic        write, full;
  /* verilator lint_off SYNCASYNCNET */
  logic        write_port_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic [9:0]  write_data;

  always_ff @(posedge rx_clk)
    if (write_port_rst) begin
      state       <= IDLE;
      have_byte   <= 1'b0;
      frame_error <= 1'b0;
      write       <= 1'b0;
    end else begin
      write <= 1'b0;

      if (!data_valid) begin
        if (state == FRAME && have_byte) begin
          write      <= 1'b1;
          write_data <= {1'b1, crc == CRC_RESIDUE && !frame_error, held};
        end

        // A burst without a proper delimiter still ends as one bad frame, so it is counted
        if (state == DISCARD || (state == FRAME && !have_byte)) begin
          write      <= 1'b1;
          write_data <= {2'b10, 8'h00};
        end
        state     <= IDLE;
        have_byte <= 1'b0;
      end else begin
        case (state)
          IDLE, PREAMBLE:
            if (data == 8'hD5) begin
              state       <= FRAME;
              crc         <= '1;
              frame_error <= receive_error;
            end else if (data == 8'h55 && !receive_error) begin
              state <= PREAMBLE;
            end else begin
              state <= DISCARD;
            end
          FRAME: begin
            crc       <= crc_byte(crc, data);
            held      <= data;
            have_byte <= 1'b1;
            if (receive_error || (write && full)) frame_error <= 1'b1;
            if (have_byte) begin
              write      <= 1'b1;
              write_data <= {2'b00, held};
            end
          end
          default: ;
        endcase
      end
    end

  // Into the Ethernet domain
  logic       read_valid;
  logic [9:0] read_data;

  ethernet_rx_fifo fifo (
    .write_clk      (rx_clk),
    .write_rst      (rx_rst),
    .write,
    .write_data,
    .full,
    .write_port_rst,
    .read_clk       (clk),
    .read_rst       (rst),
    .read_port_rst  (receive_rst),
    .read_valid,
    .read_data
  );

  assign byte_valid = read_valid;
  assign byte_last  = read_data[9];
  assign frame_good = read_data[8];
  assign byte_data  = read_data[7:0];

endmodule
