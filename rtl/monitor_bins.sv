// Histogram bins in one EBR: an increment per update, register reads in the
// cycles without one, and a clear that zeroes every bin.
//
// An update reads its bin, holds it for a cycle and writes it back one higher
// two cycles after the read, so updates to one bin must be at least three
// cycles apart. The caller guarantees that. A register read waits for a cycle
// without an update, so it never delays one. A bin stops at 2^31, because
// adding the inverse of bit 31 costs no multiplexer after the adder.
module monitor_bins #(
  parameter int DEPTH = 1024,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    update,
  input  logic [ADDRESS_BITS-1:0] update_address,

  input  logic                    read_request,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic                    read_valid,
  output logic [31:0]             read_data,

  input  logic                    clear,
  output logic                    clearing
);

  (* ram_style = "block" *)
  logic [31:0] counts [DEPTH];

  logic [31:0]             bin_data;
  logic [ADDRESS_BITS-1:0] port_address;
  logic                    read_pending, read_issued, update_issued, update_held, held_clear;
  logic [ADDRESS_BITS-1:0] issued_address, held_address, clear_address;
  logic [31:0]             held_count;

  // Read port
  assign port_address = update ? update_address : read_address;

  always_ff @(posedge clk)
    bin_data <= counts[port_address];

  always_ff @(posedge clk)
    if (rst) begin
      read_pending  <= 1'b0;
      read_issued   <= 1'b0;
      read_valid    <= 1'b0;
      update_issued <= 1'b0;
      update_held   <= 1'b0;
      held_clear    <= 1'b0;
    end else begin
      read_pending  <= (read_pending || read_request) && !(read_pending && !update);
      read_issued   <= read_pending && !update;
      read_valid    <= read_issued;
      update_issued <= update && !clearing;
      update_held   <= update_issued && !clearing;
      held_clear    <= clearing;
    end

  always_ff @(posedge clk) begin
    issued_address <= update_address;
    held_address   <= clearing ? clear_address : issued_address;
    held_count     <= clearing ? '0 : bin_data;
    read_data      <= read_issued ? bin_data : '0;
  end

  // Clear sweep
  always_ff @(posedge clk)
    if (rst) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clear) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == ADDRESS_BITS'(DEPTH - 1)) clearing <= 1'b0;
    end

  // Write port. The clear takes it over, so an update in flight at the start
  // of a clear is dropped rather than written over a cleared bin.
  always_ff @(posedge clk)
    if (held_clear || update_held)
      counts[held_address] <= held_count + 32'(!held_count[31] && !held_clear);

endmodule
