// Protocol engine, hub and bridges between input and output registers for out-of-context timing
module register_protocol_ooc (
  input  logic             clk,
  input  logic             rst,

  input  logic             request_valid,
  input  logic [10:0]      request_length,
  input  logic [47:0]      request_mac,
  input  logic [31:0]      request_ip,
  input  logic [15:0]      request_port,
  output logic [10:0]      request_address,
  input  logic [7:0]       request_byte,
  output logic             request_done,

  output logic             reply_valid,
  output logic [9:0]       reply_length,
  output logic [47:0]      reply_mac,
  output logic [31:0]      reply_ip,
  output logic [15:0]      reply_port,
  input  logic [9:0]       reply_address,
  output logic [7:0]       reply_byte,
  input  logic             reply_sent,

  // Rest of the Ethernet-domain bus, ORed in as at the top
  input  logic [31:0]      other_rdata,
  input  logic             other_ack,
  input  logic             other_error,
  output logic             eth_reg_strobe,
  output logic             eth_reg_write,
  output logic [15:0]      eth_reg_addr,
  output logic [31:0]      eth_reg_wdata,

  // One target clock for all four bridges
  input  logic             target_clk,
  input  logic [3:0]       target_rst,
  output logic [3:0]       target_strobe,
  output logic [3:0]       target_write,
  output logic [3:0][15:0] target_addr,
  output logic [3:0][31:0] target_wdata,
  input  logic [3:0][31:0] target_rdata,
  input  logic [3:0]       target_ack,
  input  logic [3:0]       target_error
);

  import register_pkg::*;

  // Ethernet-domain inputs
  logic        rst_q, request_valid_q, reply_sent_q, other_ack_q, other_error_q;
  logic [10:0] request_length_q;
  logic [47:0] request_mac_q;
  logic [31:0] request_ip_q, other_rdata_q;
  logic [15:0] request_port_q;
  logic [7:0]  request_byte_q;
  logic [9:0]  reply_address_q;

  always_ff @(posedge clk) begin
    rst_q            <= rst;
    request_valid_q  <= request_valid;
    request_length_q <= request_length;
    request_mac_q    <= request_mac;
    request_ip_q     <= request_ip;
    request_port_q   <= request_port;
    request_byte_q   <= request_byte;
    reply_address_q  <= reply_address;
    reply_sent_q     <= reply_sent;
    other_rdata_q    <= other_rdata;
    other_ack_q      <= other_ack;
    other_error_q    <= other_error;
  end

  // Target inputs
  logic [3:0]       target_rst_q, target_ack_q, target_error_q;
  logic [3:0][31:0] target_rdata_q;

  always_ff @(posedge target_clk) begin
    target_rst_q   <= target_rst;
    target_rdata_q <= target_rdata;
    target_ack_q   <= target_ack;
    target_error_q <= target_error;
  end

  // Engine and hub
  logic        request_done_d, reply_valid_d;
  logic [10:0] request_address_d;
  logic [9:0]  reply_length_d;
  logic [47:0] reply_mac_d;
  logic [31:0] reply_ip_d;
  logic [15:0] reply_port_d;
  logic [7:0]  reply_byte_d;

  logic        hub_request, hub_request_write, hub_request_rmw, hub_busy, hub_reply;
  logic [15:0] hub_request_address, hub_reply_address;
  logic [31:0] hub_request_data, hub_request_mask, hub_reply_data;
  status_t     hub_reply_status;

  logic        bus_strobe, bus_write, protocol_ack, protocol_error;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, protocol_rdata;

  register_protocol engine (
    .clk,
    .rst                 (rst_q),
    .request_valid       (request_valid_q),
    .request_length      (request_length_q),
    .request_mac         (request_mac_q),
    .request_ip          (request_ip_q),
    .request_port        (request_port_q),
    .request_address     (request_address_d),
    .request_byte        (request_byte_q),
    .request_done        (request_done_d),
    .reply_valid         (reply_valid_d),
    .reply_length        (reply_length_d),
    .reply_mac           (reply_mac_d),
    .reply_ip            (reply_ip_d),
    .reply_port          (reply_port_d),
    .reply_address       (reply_address_q),
    .reply_byte          (reply_byte_d),
    .reply_sent          (reply_sent_q),
    .hub_request,
    .hub_request_write,
    .hub_request_rmw,
    .hub_request_address,
    .hub_request_data,
    .hub_request_mask,
    .hub_busy,
    .hub_reply,
    .hub_reply_status,
    .hub_reply_address,
    .hub_reply_data,
    .reg_strobe          (bus_strobe),
    .reg_write           (bus_write),
    .reg_addr            (bus_addr),
    .reg_wdata           (bus_wdata),
    .reg_rdata           (protocol_rdata),
    .reg_ack             (protocol_ack),
    .reg_error           (protocol_error)
  );

  logic [3:0]       target_strobe_d, target_write_d;
  logic [3:0][15:0] target_addr_d;
  logic [3:0][31:0] target_wdata_d;

  register_hub hub (
    .clk,
    .rst             (rst_q),
    .request         (hub_request),
    .request_write   (hub_request_write),
    .request_rmw     (hub_request_rmw),
    .request_address (hub_request_address),
    .request_data    (hub_request_data),
    .request_mask    (hub_request_mask),
    .busy            (hub_busy),
    .reply           (hub_reply),
    .reply_status    (hub_reply_status),
    .reply_address   (hub_reply_address),
    .reply_data      (hub_reply_data),
    .eth_reg_strobe  (bus_strobe),
    .eth_reg_write   (bus_write),
    .eth_reg_addr    (bus_addr),
    .eth_reg_wdata   (bus_wdata),
    .eth_reg_rdata   (protocol_rdata | other_rdata_q),
    .eth_reg_ack     (protocol_ack || other_ack_q),
    .eth_reg_error   (protocol_error || other_error_q),
    .target_clk      ({4{target_clk}}),
    .target_rst      (target_rst_q),
    .target_strobe   (target_strobe_d),
    .target_write    (target_write_d),
    .target_addr     (target_addr_d),
    .target_wdata    (target_wdata_d),
    .target_rdata    (target_rdata_q),
    .target_ack      (target_ack_q),
    .target_error    (target_error_q)
  );

  // Outputs
  always_ff @(posedge clk) begin
    request_address <= request_address_d;
    request_done    <= request_done_d;
    reply_valid     <= reply_valid_d;
    reply_length    <= reply_length_d;
    reply_mac       <= reply_mac_d;
    reply_ip        <= reply_ip_d;
    reply_port      <= reply_port_d;
    reply_byte      <= reply_byte_d;
    eth_reg_strobe  <= bus_strobe;
    eth_reg_write   <= bus_write;
    eth_reg_addr    <= bus_addr;
    eth_reg_wdata   <= bus_wdata;
  end

  always_ff @(posedge target_clk) begin
    target_strobe <= target_strobe_d;
    target_write  <= target_write_d;
    target_addr   <= target_addr_d;
    target_wdata  <= target_wdata_d;
  end

endmodule
