// Register access from the Ethernet domain into one target domain.
//
// The Ethernet side holds the request stable and flips a request toggle, the
// target side runs one access on its register bus, holds the answer and flips
// the acknowledge toggle back. The port is reset as a pair: the OR of both
// domain resets clears the toggles on both sides at once and is released on
// each side through its own synchronizer, so a held request is never run twice
// and never run after the Ethernet side dropped it. A request finds the port
// not ready until the target side reports itself out of reset, and an access
// cut short by a target reset is answered as aborted. A read-modify-write is
// one access to the handshake and two strobes on the target bus.
module register_bridge #(
  parameter int ETH_TIMEOUT    = 4096,
  parameter int TARGET_TIMEOUT = 255
) (
  input  logic        eth_clk,
  input  logic        eth_rst,
  input  logic        request,
  input  logic        request_write,
  input  logic        request_rmw,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  input  logic [31:0] request_mask,
  output logic        ready,
  output logic        reply,
  output register_pkg::status_t reply_status,
  output logic [31:0] reply_data,

  input  logic        target_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        target_rst,
  /* verilator lint_on SYNCASYNCNET */
  output logic        reg_strobe,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ack,
  input  logic        reg_error
);

  import register_pkg::*;

  // Port reset, the OR of both domain resets
  logic port_reset, eth_port_rst, target_port_rst;

  assign port_reset = eth_rst | target_rst;

  reset_sync eth_port_sync    (.clk(eth_clk),    .async_reset(port_reset), .rst(eth_port_rst));
  reset_sync target_port_sync (.clk(target_clk), .async_reset(port_reset), .rst(target_port_rst));

  // Target out of reset, seen from the Ethernet side
  logic       target_up;
  logic [1:0] target_up_sync;
  logic       target_in_reset;

  always_ff @(posedge target_clk or posedge target_port_rst)
    if (target_port_rst) target_up <= 1'b0;
    else                 target_up <= 1'b1;

  always_ff @(posedge eth_clk or posedge eth_port_rst)
    if (eth_port_rst) target_up_sync <= '0;
    else              target_up_sync <= {target_up_sync[0], target_up};

  assign target_in_reset = eth_port_rst || !target_up_sync[1];

  // Ethernet side
  logic        launch;
  logic        request_toggle;
  logic        hold_write, hold_rmw;
  logic [15:0] hold_address;
  logic [31:0] hold_data, hold_mask;
  logic [1:0]  acknowledge_sync;
  logic        waiting, stuck, expired;
  logic [12:0] eth_count;

  // Answer of the target side, stable while the toggles agree
  status_t     answer_status;
  logic [31:0] answer_data;
  logic        acknowledge_toggle;

  always_ff @(posedge eth_clk or posedge eth_port_rst)
    if (eth_port_rst) begin
      request_toggle   <= 1'b0;
      acknowledge_sync <= '0;
    end else begin
      acknowledge_sync <= {acknowledge_sync[0], acknowledge_toggle};
      if (launch) request_toggle <= !request_toggle;
    end

  assign ready = !eth_rst && !target_in_reset && !waiting && !stuck;

  // The request crosses the die in two register steps, and the toggle flips
  // together with the held copy, so the target still finds it stable.
  logic        staged_write, staged_rmw;
  logic [15:0] staged_address;
  logic [31:0] staged_data, staged_mask;

  always_ff @(posedge eth_clk) begin
    launch <= request && ready;
    if (request) begin
      staged_write   <= request_write && !request_rmw;
      staged_rmw     <= request_rmw;
      staged_address <= request_address;
      staged_data    <= request_data;
      staged_mask    <= request_mask;
    end
    if (launch) begin
      hold_write   <= staged_write;
      hold_rmw     <= staged_rmw;
      hold_address <= staged_address;
      hold_data    <= staged_data;
      hold_mask    <= staged_mask;
    end
  end

  always_ff @(posedge eth_clk)
    if (eth_rst) begin
      waiting      <= 1'b0;
      stuck        <= 1'b0;
      expired      <= 1'b0;
      eth_count    <= '0;
      reply        <= 1'b0;
      reply_status <= STATUS_DONE;
      reply_data   <= '0;
    end else begin
      reply   <= 1'b0;
      expired <= waiting && !launch && eth_count == 13'(ETH_TIMEOUT - 2);

      if (request && !ready) begin
        reply        <= 1'b1;
        reply_status <= STATUS_DOMAIN_ERROR;
        reply_data   <= '0;
      end else if (request) begin
        waiting   <= 1'b1;
        eth_count <= '0;
      end

      if (waiting && !launch) begin
        eth_count <= eth_count + 13'd1;
        if (target_in_reset) begin
          waiting      <= 1'b0;
          reply        <= 1'b1;
          reply_status <= STATUS_ABORTED;
          reply_data   <= '0;
        end else if (acknowledge_sync[1] == request_toggle) begin
          waiting      <= 1'b0;
          reply        <= 1'b1;
          reply_status <= answer_status;
          reply_data   <= answer_data;
        end else if (expired) begin
          // The target clock stopped without a reset: give up and keep the
          // port closed until the late acknowledge or a target reset.
          waiting      <= 1'b0;
          stuck        <= 1'b1;
          reply        <= 1'b1;
          reply_status <= STATUS_ABORTED;
          reply_data   <= '0;
        end
      end

      if (stuck && (target_in_reset || acknowledge_sync[1] == request_toggle)) stuck <= 1'b0;
    end

  // Target side
  logic [1:0]  request_sync;
  logic        busy, merge;
  logic [7:0]  target_count;

  always_ff @(posedge target_clk or posedge target_port_rst)
    if (target_port_rst) begin
      request_sync       <= '0;
      acknowledge_toggle <= 1'b0;
      busy               <= 1'b0;
      merge              <= 1'b0;
      target_count       <= '0;
      reg_strobe         <= 1'b0;
      answer_status      <= STATUS_DONE;
      answer_data        <= '0;
    end else begin
      request_sync <= {request_sync[0], request_toggle};
      reg_strobe   <= 1'b0;

      if (!busy && request_sync[1] != acknowledge_toggle) begin
        busy         <= 1'b1;
        reg_strobe   <= 1'b1;
        target_count <= '0;
      end

      if (busy) begin
        target_count <= target_count + 8'd1;
        if (hold_rmw && !merge && reg_ack && !reg_error) begin
          merge        <= 1'b1;
          reg_strobe   <= 1'b1;
          target_count <= '0;
          answer_data  <= reg_rdata;
        end else if (reg_ack || reg_error || target_count == 8'(TARGET_TIMEOUT)) begin
          busy               <= 1'b0;
          merge              <= 1'b0;
          answer_status      <= STATUS_BAD_ADDRESS;
          answer_data        <= '0;
          acknowledge_toggle <= !acknowledge_toggle;
          if (reg_ack && !reg_error) begin
            answer_status <= STATUS_DONE;
            answer_data   <= merge ? answer_data : reg_rdata;
          end
        end
      end
    end

  // The held request is stable from before the toggle until the acknowledge.
  // The write half of a read-modify-write merges into the old value, which
  // waits in answer_data, because the Ethernet side reads that only after the
  // acknowledge toggle has flipped.
  assign reg_write = hold_write || merge;
  assign reg_addr  = hold_address;
  assign reg_wdata = merge ? (answer_data & ~hold_mask) | (hold_data & hold_mask) : hold_data;

endmodule
