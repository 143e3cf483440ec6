// Receive byte FIFO from the PHY clock into the Ethernet domain, reset as a pair
module ethernet_rx_fifo (
  input  logic       write_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic       write_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic       write,
  input  logic [9:0] write_data,
  output logic       full,
  output logic       write_port_rst,

  input  logic       read_clk,
  input  logic       read_rst,
  output logic       read_port_rst,
  output logic       read_valid,
  output logic [9:0] read_data
);

  localparam int DEPTH = 16;

  // Port reset, the OR of both domain resets
  logic port_reset;

  assign port_reset = write_rst | read_rst;

  reset_sync write_sync (.clk(write_clk), .async_reset(port_reset), .rst(write_port_rst));
  reset_sync read_sync  (.clk(read_clk),  .async_reset(port_reset), .rst(read_port_rst));

  logic [9:0] entries [DEPTH];
  logic [4:0] write_pointer, write_gray, read_pointer, read_gray;
  logic [4:0] read_gray_sync [2];
  logic [4:0] write_gray_sync [2];

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  // Write side
  assign full = write_gray == {~read_gray_sync[1][4:3], read_gray_sync[1][2:0]};

  always_ff @(posedge write_clk)
    if (write && !full) entries[write_pointer[3:0]] <= write_data;

  always_ff @(posedge write_clk or posedge write_port_rst)
    if (write_port_rst) begin
      write_pointer     <= '0;
      write_gray        <= '0;
      read_gray_sync[0] <= '0;
      read_gray_sync[1] <= '0;
    end else begin
      read_gray_sync[0] <= read_gray;
      read_gray_sync[1] <= read_gray_sync[0];
      if (write && !full) begin
        write_pointer <= write_pointer + 5'd1;
        write_gray    <= to_gray(write_pointer + 5'd1);
      end
    end

  // Read side, one entry a cycle whenever there is one
  logic available;

  assign available = write_gray_sync[1] != read_gray;

  always_ff @(posedge read_clk or posedge read_port_rst)
    if (read_port_rst) begin
      read_pointer       <= '0;
      read_gray          <= '0;
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      read_valid         <= 1'b0;
    end else begin
      write_gray_sync[0] <= write_gray;
      write_gray_sync[1] <= write_gray_sync[0];
      read_valid         <= available;
      if (available) begin
        read_pointer <= read_pointer + 5'd1;
        read_gray    <= to_gray(read_pointer + 5'd1);
      end
    end

  always_ff @(posedge read_clk)
    read_data <= entries[read_pointer[3:0]];

endmodule
