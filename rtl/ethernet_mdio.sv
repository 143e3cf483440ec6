// MDIO master for PHY register reads and writes, MDC at 125 MHz / 64
module ethernet_mdio (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        phy_mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  // 32 bits of preamble, then start, opcode, addresses, turnaround and data
  logic [63:0] frame;
  logic [5:0]  bit_index;
  logic [5:0]  phase;
  logic        reading;
  logic [1:0]  mdio_sync;

  always_ff @(posedge clk)
    mdio_sync <= {mdio_sync[0], mdio_in};

  // MDC is low for phase 0 to 31 and high for 32 to 63. The data bit changes at
  // phase 0, and read data are sampled at phase 31, more than 300 ns after the
  // PHY saw the previous rising edge.
  always_ff @(posedge clk)
    if (rst) begin
      busy      <= 1'b0;
      phy_mdc   <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      phase     <= '0;
      bit_index <= '0;
      reading   <= 1'b0;
      read_data <= '0;
    end else if (!busy) begin
      phy_mdc <= 1'b0;
      mdio_oe <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        reading   <= !write;
        frame     <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy_address, register_address,
                      write ? 2'b10 : 2'b11, write ? write_data : 16'hFFFF};
        phase     <= '0;
        bit_index <= '0;
      end
    end else begin
      phase <= phase + 6'd1;

      if (phase == 6'd0) begin
        mdio_out <= frame[63];
        mdio_oe  <= !(reading && bit_index >= 6'd46);
        frame    <= {frame[62:0], 1'b0};
      end

      if (phase == 6'd31 && reading && bit_index >= 6'd48)
        read_data <= {read_data[14:0], mdio_sync[1]};

      phy_mdc <= phase >= 6'd31 && phase != 6'd63;

      if (phase == 6'd63) begin
        bit_index <= bit_index + 6'd1;
        if (bit_index == 6'd63) begin
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
        end
      end
    end

endmodule
