// Histogram bins in one EBR, with an increment per update, register reads and a clear.
//
// An update reads its bin and writes it back one higher two cycles later, so
// the caller keeps updates of one bin at least three cycles apart. A register
// read takes a cycle without an update, and a bin stops at 2^31 because adding
// the inverse of bit 31 needs no compare of all 32 bits.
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

  logic [31:0]             bin_data;
  logic [ADDRESS_BITS-1:0] port_address;
  logic                    read_pending, read_issued, update_issued, update_held, held_clear;
  logic [ADDRESS_BITS-1:0] issued_address, held_address, clear_address;
  logic [31:0]             held_count;

  // Read port
  assign port_address = update ? update_address : read_address;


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

  // The memory output goes straight into flip-flops, because the EBR's own
  // clock-to-output leaves no time for logic in front of them.
  logic [31:0] read_held;

  always_ff @(posedge clk) begin
    issued_address <= update_address;
    held_address   <= clearing ? clear_address : issued_address;
    held_count     <= bin_data;
    if (read_issued) read_held <= bin_data;
  end

  assign read_data = read_valid ? read_held : '0;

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

  // Memory. Above 512 bins it is split into two 16-bit halves, one 1Kx18 EBR
  // each, because Yosys would otherwise stack two 512x36 EBRs and put a
  // multiplexer behind their outputs, which does not fit in the cycle.
  logic        write_enable;
  logic [31:0] write_data;

  // A clear in progress wins the write port, so an update in flight at its
  // start is dropped rather than written over a cleared bin
  assign write_enable = held_clear || update_held;
  assign write_data   = held_clear ? '0 : held_count + 32'(!held_count[31]);

  if (DEPTH > 512) begin : g_halves
    (* ram_style = "block" *)
    logic [15:0] counts_low [DEPTH];
    (* ram_style = "block" *)
    logic [15:0] counts_high [DEPTH];

    always_ff @(posedge clk) begin
      bin_data <= {counts_high[port_address], counts_low[port_address]};
      if (write_enable) begin
        counts_low[held_address]  <= write_data[15:0];
        counts_high[held_address] <= write_data[31:16];
      end
    end
  end else begin : g_whole
    (* ram_style = "block" *)
    logic [31:0] counts [DEPTH];

    always_ff @(posedge clk) begin
      bin_data <= counts[port_address];
      if (write_enable) counts[held_address] <= write_data;
    end
  end

endmodule
