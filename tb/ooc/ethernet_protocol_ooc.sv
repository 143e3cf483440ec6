// Out-of-context wrapper: MAC and protocol engine joined by the receive and reply buffers, other ports registered
module ethernet_protocol_ooc (
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic [3:0]   rgmii_rxd,
  input  logic         rgmii_rx_ctl,
  input  logic         clk,
  input  logic         clk_90,
  input  logic         rst,
  output logic [3:0]   rgmii_txd,
  output logic         rgmii_tx_ctl,
  output logic         rgmii_txc,
  input  logic [127:0] inputs,
  output logic [127:0] outputs
);

  import register_pkg::*;

  logic [127:0] held;
  logic [1:0]   rst_held, rx_rst_held;

  always_ff @(posedge clk) begin
    held     <= inputs;
    rst_held <= {rst_held[0], rst};
  end

  always_ff @(posedge rx_clk)
    rx_rst_held <= {rx_rst_held[0], rx_rst};

  // Buffers between the two
  logic        request_valid, request_done, reply_valid, reply_sent;
  logic [10:0] request_length, request_address;
  logic [47:0] request_mac, reply_mac;
  logic [31:0] request_ip, reply_ip;
  logic [15:0] request_port, reply_port;
  logic [7:0]  request_byte, reply_byte;
  logic [9:0]  reply_length, reply_address;

  logic        phy_mdc, mdio_out, mdio_oe, record_ready;
  logic        mac_ack, mac_error, protocol_ack, protocol_error;
  logic [31:0] mac_rdata, protocol_rdata;

  ethernet_mac mac (
    .rx_clk, .rx_rst (rx_rst_held[1]), .rgmii_rxd, .rgmii_rx_ctl,
    .clk, .clk_90, .rst (rst_held[1]), .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc,
    .phy_mdc, .mdio_out, .mdio_oe, .mdio_in (held[0]),
    .request_valid, .request_length, .request_mac, .request_ip, .request_port,
    .request_address, .request_byte, .request_done,
    .reply_valid, .reply_length, .reply_mac, .reply_ip, .reply_port, .reply_address, .reply_byte, .reply_sent,
    .record_data (held[127:96]), .record_valid (held[95]), .record_last (held[94]), .record_ready,
    .reg_strobe (held[93]), .reg_write (held[92]), .reg_addr (held[91:76]), .reg_wdata (held[75:44]),
    .reg_rdata (mac_rdata), .reg_ack (mac_ack), .reg_error (mac_error)
  );

  // Hub side
  logic        hub_request, hub_request_write, hub_request_rmw;
  logic [15:0] hub_request_address;
  logic [31:0] hub_request_data, hub_request_mask;

  register_protocol protocol (
    .clk, .rst (rst_held[1]),
    .request_valid, .request_length, .request_mac, .request_ip, .request_port,
    .request_address, .request_byte, .request_done,
    .reply_valid, .reply_length, .reply_mac, .reply_ip, .reply_port, .reply_address, .reply_byte, .reply_sent,
    .hub_request, .hub_request_write, .hub_request_rmw, .hub_request_address, .hub_request_data,
    .hub_request_mask,
    .hub_busy (held[1]), .hub_reply (held[2]), .hub_reply_status (status_t'(held[5:3])),
    .hub_reply_address (held[21:6]), .hub_reply_data (held[53:22]),
    .reg_strobe (held[93]), .reg_write (held[92]), .reg_addr (held[91:76]), .reg_wdata (held[75:44]),
    .reg_rdata (protocol_rdata), .reg_ack (protocol_ack), .reg_error (protocol_error)
  );

  always_ff @(posedge clk)
    outputs <= {phy_mdc, mdio_out, mdio_oe, record_ready, mac_ack || protocol_ack, mac_error || protocol_error,
                hub_request, hub_request_write, hub_request_rmw, hub_request_address,
                hub_request_data ^ hub_request_mask, mac_rdata ^ protocol_rdata, request_valid, 38'd0};

endmodule
