// Record stream from the pipeline domain into the Ethernet domain.
//
// A 16-entry asynchronous FIFO with Gray pointers. Both sides are reset as a
// pair by the OR of the two domain resets, each released through its own
// synchronizer, and neither side moves until it has seen the other out of reset.
module readout_fifo #(
  parameter int WIDTH = 33
) (
  input  logic             write_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic             write_domain_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_in_reset,

  input  logic             read_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic             read_domain_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  // Reset as a pair
  logic pair_reset, write_rst, read_rst;

  assign pair_reset = write_domain_rst | read_domain_rst;

  reset_sync write_reset_sync (.clk(write_clk), .async_reset(pair_reset), .rst(write_rst));
  reset_sync read_reset_sync  (.clk(read_clk),  .async_reset(pair_reset), .rst(read_rst));

  logic       write_up, read_up;
  logic [1:0] write_up_seen, read_up_seen;

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) write_up <= 1'b0;
    else           write_up <= 1'b1;

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) read_up <= 1'b0;
    else          read_up <= 1'b1;

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) write_up_seen <= '0;
    else          write_up_seen <= {write_up_seen[0], write_up};

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) read_up_seen <= '0;
    else           read_up_seen <= {read_up_seen[0], read_up};

  // Storage
  logic [WIDTH-1:0] entries [16];
  logic [4:0]       write_pointer, read_pointer;
  logic [4:0]       write_gray, read_gray;
  logic [1:0][4:0]  write_gray_seen, read_gray_seen;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  // Write side
  logic full;

  assign full           = write_gray == {~read_gray_seen[1][4:3], read_gray_seen[1][2:0]};
  assign write_ready    = read_up_seen[1] && !full;
  assign write_in_reset = write_rst || !read_up_seen[1];

  always_ff @(posedge write_clk)
    if (write_enable && write_ready) entries[write_pointer[3:0]] <= write_data;

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable && write_ready) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray    <= to_gray(write_pointer + 5'd1);
    end

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) read_gray_seen <= '0;
    else           read_gray_seen <= {read_gray_seen[0], read_gray};

  // Read side
  logic empty;

  assign empty      = read_gray == write_gray_seen[1];
  assign read_valid = write_up_seen[1] && !empty;
  assign read_data  = entries[read_pointer[3:0]];

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_enable && read_valid) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray    <= to_gray(read_pointer + 5'd1);
    end

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) write_gray_seen <= '0;
    else          write_gray_seen <= {write_gray_seen[0], write_gray};

endmodule
