// Constants and the frame check sequence shared by the Ethernet unit
package ethernet_pkg;

  localparam logic [15:0] REGISTER_PORT = 16'd5120;
  localparam logic [15:0] READOUT_PORT  = 16'd5121;

  localparam logic [15:0] TYPE_IPV4        = 16'h0800;
  localparam logic [15:0] TYPE_ARP         = 16'h0806;
  localparam logic [15:0] TYPE_MAC_CONTROL = 16'h8808;

  localparam logic [47:0] PAUSE_GROUP = 48'h0180_C200_0001;

  // Left in the CRC register after a good frame and its own FCS
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // Reflected CRC-32 of one byte, least significant bit first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next[0] ^ data[i]) ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
    return next;
  endfunction

endpackage
