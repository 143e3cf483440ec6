// Register hub in the Ethernet domain.
//
// Takes one request at a time, finds the domain of its address and runs it on
// the local Ethernet-domain bus or through that domain's bridge, with a
// read-modify-write as a read and a write back to back on the owning bus. Gaps
// in the map, and local accesses that no block answers within 15 cycles, are
// answered as bad address. Without the protocol engine, request_rmw and
// request_mask are tied to zero.
module register_hub (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  input  logic        request_write,
  input  logic        request_rmw,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  input  logic [31:0] request_mask,
  output logic        busy,
  output logic        reply,
  output register_pkg::status_t reply_status,
  output logic [15:0] reply_address,
  output logic [31:0] reply_data,

  // Ethernet-domain registers
  output logic        eth_reg_strobe,
  output logic        eth_reg_write,
  output logic [15:0] eth_reg_addr,
  output logic [31:0] eth_reg_wdata,
  input  logic [31:0] eth_reg_rdata,
  input  logic        eth_reg_ack,
  input  logic        eth_reg_error,

  // Other domains, in the order oscillator, pipeline, left, right
  input  logic [3:0]        target_clk,
  input  logic [3:0]        target_rst,
  output logic [3:0]        target_strobe,
  output logic [3:0]        target_write,
  output logic [3:0][15:0]  target_addr,
  output logic [3:0][31:0]  target_wdata,
  input  logic [3:0][31:0]  target_rdata,
  input  logic [3:0]        target_ack,
  input  logic [3:0]        target_error
);

  import register_pkg::*;

  localparam int LOCAL_TIMEOUT = 15;

  // Accepted request. The map is evaluated for each 256-word page of the low
  // 2,048 addresses with the page number fixed, which leaves 8-bit compares,
  // and the page is selected in the next cycle. Every range of the map lies
  // below 0x0800.
  logic        accept, decode, start;
  domain_t     page_domain [8];
  domain_t     decoded;
  logic        hold_write, hold_rmw;
  logic [15:0] hold_address;
  logic [31:0] hold_data, hold_mask;
  domain_t     domain;
  logic [3:0]  bridge_request;

  assign accept = request && !busy;

  always_ff @(posedge clk) begin
    decode <= accept && !rst;
    start  <= decode && !rst;
    if (accept) begin
      hold_write   <= request_write && !request_rmw;
      hold_rmw     <= request_rmw;
      hold_address <= request_address;
      hold_data    <= request_data;
      hold_mask    <= request_mask;
    end
    if (accept)
      for (int page = 0; page < 8; page++)
        page_domain[page] <= address_domain({5'd0, 3'(page), request_address[7:0]});
    if (decode) domain <= decoded;

    // The bridge requests come straight from a register, in the cycle of
    // start, because a gate in front of them was placed far from the bridges.
    bridge_request <= '0;
    if (decode && !rst)
      case (decoded)
        DOMAIN_OSCILLATOR: bridge_request <= 4'b0001;
        DOMAIN_PIPELINE:   bridge_request <= 4'b0010;
        DOMAIN_LEFT:       bridge_request <= 4'b0100;
        DOMAIN_RIGHT:      bridge_request <= 4'b1000;
        default:           bridge_request <= 4'b0000;
      endcase
  end

  always_comb
    if (hold_address[15:11] != 0) decoded = DOMAIN_NONE;
    else                          decoded = page_domain[hold_address[10:8]];

  // Bridges. A bridge that is not ready, because its domain is in reset or
  // its clock has stopped, answers the request with a domain error itself.
  logic [3:0]        bridge_reply;
  status_t           bridge_status [4];
  logic [3:0][31:0]  bridge_data;

  for (genvar d = 0; d < 4; d++) begin : g_bridge
    register_bridge bridge (
      .eth_clk        (clk),
      .eth_rst        (rst),
      .request        (bridge_request[d]),
      .request_write  (hold_write),
      .request_rmw    (hold_rmw),
      .request_address(hold_address),
      .request_data   (hold_data),
      .request_mask   (hold_mask),
      .ready          (),
      .reply          (bridge_reply[d]),
      .reply_status   (bridge_status[d]),
      .reply_data     (bridge_data[d]),
      .target_clk     (target_clk[d]),
      .target_rst     (target_rst[d]),
      .reg_strobe     (target_strobe[d]),
      .reg_write      (target_write[d]),
      .reg_addr       (target_addr[d]),
      .reg_wdata      (target_wdata[d]),
      .reg_rdata      (target_rdata[d]),
      .reg_ack        (target_ack[d]),
      .reg_error      (target_error[d])
    );
  end

  // Local bus. The answers of its blocks are ORed outside the hub, so we take
  // them into a register first and count the time-out one cycle longer.
  logic [4:0]  local_count;
  logic        local_busy, local_merge, local_answer, local_modify;
  logic        local_ack, local_error, local_expired;
  logic [31:0] local_rdata, old_value;

  always_ff @(posedge clk) begin
    local_ack   <= eth_reg_ack;
    local_error <= eth_reg_error;
    local_rdata <= eth_reg_rdata;
  end

  assign local_answer = local_busy && (local_ack || local_error || local_expired);
  assign local_modify = local_answer && hold_rmw && !local_merge && local_ack && !local_error;

  always_ff @(posedge clk)
    if (rst) begin
      eth_reg_strobe <= 1'b0;
      local_busy     <= 1'b0;
      local_expired  <= 1'b0;
      local_merge    <= 1'b0;
      local_count    <= '0;
    end else begin
      eth_reg_strobe <= (start && domain == DOMAIN_ETHERNET) || local_modify;
      local_expired  <= local_busy && !local_answer && !local_modify && local_count == 5'(LOCAL_TIMEOUT);
      if (start && domain == DOMAIN_ETHERNET) begin
        local_busy  <= 1'b1;
        local_merge <= 1'b0;
        local_count <= '0;
      end else if (local_modify) begin
        local_merge <= 1'b1;
        local_count <= '0;
      end else if (local_busy) begin
        local_count <= local_count + 5'd1;
        if (local_answer) local_busy <= 1'b0;
      end
    end

  // The write half of a read-modify-write follows its read at once, and the
  // hub is the only master on this bus, so nothing comes between them.
  always_ff @(posedge clk)
    if (start) begin
      eth_reg_write <= hold_write;
      eth_reg_addr  <= hold_address;
      eth_reg_wdata <= hold_data;
    end else if (local_modify) begin
      eth_reg_write <= 1'b1;
      eth_reg_wdata <= (local_rdata & ~hold_mask) | (hold_data & hold_mask);
      old_value     <= local_rdata;
    end

  // Reply
  always_ff @(posedge clk)
    if (rst) begin
      busy          <= 1'b0;
      reply         <= 1'b0;
      reply_status  <= STATUS_DONE;
      reply_address <= '0;
      reply_data    <= '0;
    end else begin
      reply <= 1'b0;

      if (accept) begin
        busy          <= 1'b1;
        reply_address <= request_address;
      end

      if (start && domain == DOMAIN_NONE) begin
        busy         <= 1'b0;
        reply        <= 1'b1;
        reply_status <= STATUS_BAD_ADDRESS;
        reply_data   <= '0;
      end else if (local_answer && !local_modify) begin
        busy         <= 1'b0;
        reply        <= 1'b1;
        reply_status <= STATUS_BAD_ADDRESS;
        reply_data   <= '0;
        if (local_ack && !local_error) begin
          reply_status <= STATUS_DONE;
          reply_data   <= local_merge ? old_value : local_rdata;
        end
      end else begin
        for (int d = 0; d < 4; d++)
          if (bridge_reply[d]) begin
            busy         <= 1'b0;
            reply        <= 1'b1;
            reply_status <= bridge_status[d];
            reply_data   <= bridge_data[d];
          end
      end
    end

endmodule
