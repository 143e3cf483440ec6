// Register target of one domain for the Ethernet unit testbench
package ethernet_unit_pkg;
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    real         time_ps;
  } entry_t;
endpackage

module ethernet_unit_target #(
  parameter int               DELAY        = 2,
  parameter logic [15:0]      TAG          = 16'h0000,
  parameter logic [3:0][15:0] RW_ADDRESSES = '0,
  parameter logic [1:0][15:0] RO_ADDRESSES = '0,
  parameter logic [15:0]      SILENT_ADDRESS = 16'hFFFF
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_strobe,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_error
);
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::fail;

  // A strobe at SILENT_ADDRESS is never answered, for the bridge time-out.
  // Every strobe seen, for the checks of the testbench
  ethernet_unit_pkg::entry_t history [$];
  int     strobes = 0;
  int     writes = 0;

  // RW registers keep their values through a domain reset, like configuration registers
  logic [3:0][31:0] value;

  initial
    for (int i = 0; i < 4; i++) value[i] = {TAG, RW_ADDRESSES[i]};

  function automatic logic [31:0] read_only_value(input logic [15:0] address);
    return {~TAG, address};
  endfunction

  // Answer pipeline
  int          countdown = 0;
  bit          held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  bit          error;
  logic [31:0] data;

  always @(posedge clk) begin
    reg_ack   <= 1'b0;
    reg_error <= 1'b0;
    reg_rdata <= '0;

    if (rst) begin
      countdown = 0;
      if (reg_strobe) fail($sformatf("target %04h: strobe at %04h while in reset", TAG, reg_addr));
    end else begin
      if (countdown == 1) begin
        answer(error, data);
        reg_ack   <= 1'b1;
        reg_error <= error;
        reg_rdata <= data;
      end
      if (countdown != 0) countdown--;

      if (reg_strobe) begin
        if (countdown != 0)
          fail($sformatf("target %04h: strobe at %04h before the last one was answered", TAG, reg_addr));
        history.push_back('{reg_write, reg_addr, reg_wdata, $realtime});
        strobes++;
        held_write   = reg_write;
        held_address = reg_addr;
        held_data    = reg_wdata;
        countdown    = reg_addr == SILENT_ADDRESS ? 0 : DELAY;
      end
    end
  end

  // The answer leaves DELAY cycles after the strobe
  function automatic void answer(output bit error, output logic [31:0] data);
    bit found;
    found = 0;
    error = 0;
    data  = '0;
    for (int i = 0; i < 4; i++)
      if (held_address == RW_ADDRESSES[i]) begin
        found = 1;
        if (held_write) begin
          value[i] = held_data;
          writes++;
        end else data = value[i];
      end
    for (int i = 0; i < 2; i++)
      if (held_address == RO_ADDRESSES[i]) begin
        found = 1;
        if (held_write) error = 1;
        else data = read_only_value(held_address);
      end
    if (!found) error = 1;
  endfunction

  // Testbench access to the stored values
  function automatic logic [31:0] stored(input logic [15:0] address);
    for (int i = 0; i < 4; i++) if (address == RW_ADDRESSES[i]) return value[i];
    return read_only_value(address);
  endfunction

endmodule
