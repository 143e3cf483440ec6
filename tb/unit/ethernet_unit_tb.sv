// Ethernet MAC, protocol engine, register hub and Ethernet registers, driven through the RGMII pins
module ethernet_unit_tb;
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::fail;
  import tb_ethernet_pkg::*;
  import register_pkg::*;

  // Clocks
  localparam real ETH_PERIOD = 8000.0;
  localparam real OSC_PERIOD = 40000.0;
  localparam real PIPE_PERIOD = 1.0e6 / 120.24;
  localparam real WORD_PERIOD = 1.0e6 / 80.16;

  logic eth_clk = 0, eth_clk_90 = 0;
  logic osc_clk = 0, pipe_clk = 0, left_clk = 0, right_clk = 0;

  always #(ETH_PERIOD / 2.0) eth_clk = ~eth_clk;
  always @(eth_clk) eth_clk_90 <= #(ETH_PERIOD / 4.0) eth_clk;
  always #(OSC_PERIOD / 2.0) osc_clk = ~osc_clk;
  always #(PIPE_PERIOD / 2.0) pipe_clk = ~pipe_clk;

  // The word clocks start apart so that the two bridges do not run in step
  initial begin
    #1234.0;
    forever #(WORD_PERIOD / 2.0) left_clk = ~left_clk;
  end

  initial begin
    #5678.0;
    forever #(WORD_PERIOD / 2.0) right_clk = ~right_clk;
  end

  // Resets, each released on an edge of its own clock
  logic rst_eth = 1, rst_rx = 1;
  logic rst_eth_hold = 1, rst_rx_hold = 1;
  logic [3:0] target_rst = 4'hF;
  logic [3:0] target_hold = 4'hF;
  logic rx_clk;

  always @(posedge eth_clk) rst_eth <= rst_eth_hold;
  always @(posedge rx_clk) rst_rx <= rst_rx_hold;
  always @(posedge osc_clk) target_rst[0] <= target_hold[0];
  always @(posedge pipe_clk) target_rst[1] <= target_hold[1];
  always @(posedge left_clk) target_rst[2] <= target_hold[2];
  always @(posedge right_clk) target_rst[3] <= target_hold[3];

  // PHY and host
  logic [3:0] rgmii_rxd, rgmii_txd;
  logic       rgmii_rx_ctl, rgmii_tx_ctl, rgmii_txc;

  tb_ethernet_host host (
    .rxc    (rx_clk),
    .rxd    (rgmii_rxd),
    .rx_ctl (rgmii_rx_ctl),
    .txc    (rgmii_txc),
    .txd    (rgmii_txd),
    .tx_ctl (rgmii_tx_ctl)
  );

  // Unit under test, wired as in the top level
  logic        eth_reg_strobe, eth_reg_write, eth_reg_ack, eth_reg_error;
  logic [15:0] eth_reg_addr;
  logic [31:0] eth_reg_wdata, eth_reg_rdata;

  logic        request_valid, request_done;
  logic [10:0] request_length, request_address;
  logic [47:0] request_mac;
  logic [31:0] request_ip;
  logic [15:0] request_port;
  logic [7:0]  request_byte;
  logic        reply_valid, reply_sent;
  logic [9:0]  reply_length, reply_address;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_port;
  logic [7:0]  reply_byte;
  logic [31:0] record_data;
  logic        record_valid, record_last, record_ready;
  logic        phy_mdc, mdio_out, mdio_oe, mdio_in;
  logic [31:0] mac_reg_rdata, protocol_reg_rdata, ethernet_reg_rdata;
  logic        mac_reg_ack, mac_reg_error, protocol_reg_ack, protocol_reg_error;
  logic        ethernet_reg_ack, ethernet_reg_error;

  ethernet_mac mac (
    .rx_clk,
    .rx_rst       (rst_rx),
    .rgmii_rxd,
    .rgmii_rx_ctl,
    .clk          (eth_clk),
    .clk_90       (eth_clk_90),
    .rst          (rst_eth),
    .rgmii_txd,
    .rgmii_tx_ctl,
    .rgmii_txc,
    .phy_mdc,
    .mdio_out,
    .mdio_oe,
    .mdio_in,
    .request_valid,
    .request_length,
    .request_mac,
    .request_ip,
    .request_port,
    .request_address,
    .request_byte,
    .request_done,
    .reply_valid,
    .reply_length,
    .reply_mac,
    .reply_ip,
    .reply_port,
    .reply_address,
    .reply_byte,
    .reply_sent,
    .record_data,
    .record_valid,
    .record_last,
    .record_ready,
    .reg_strobe   (eth_reg_strobe),
    .reg_write    (eth_reg_write),
    .reg_addr     (eth_reg_addr),
    .reg_wdata    (eth_reg_wdata),
    .reg_rdata    (mac_reg_rdata),
    .reg_ack      (mac_reg_ack),
    .reg_error    (mac_reg_error)
  );

  logic        request, request_write, request_rmw;
  logic [15:0] request_register;
  logic [31:0] request_data, request_mask;
  logic        hub_busy, reply;
  status_t     reply_status;
  logic [15:0] reply_register;
  logic [31:0] reply_data;

  register_protocol protocol (
    .clk                 (eth_clk),
    .rst                 (rst_eth),
    .request_valid,
    .request_length,
    .request_mac,
    .request_ip,
    .request_port,
    .request_address,
    .request_byte,
    .request_done,
    .reply_valid,
    .reply_length,
    .reply_mac,
    .reply_ip,
    .reply_port,
    .reply_address,
    .reply_byte,
    .reply_sent,
    .hub_request         (request),
    .hub_request_write   (request_write),
    .hub_request_rmw     (request_rmw),
    .hub_request_address (request_register),
    .hub_request_data    (request_data),
    .hub_request_mask    (request_mask),
    .hub_busy,
    .hub_reply           (reply),
    .hub_reply_status    (reply_status),
    .hub_reply_address   (reply_register),
    .hub_reply_data      (reply_data),
    .reg_strobe          (eth_reg_strobe),
    .reg_write           (eth_reg_write),
    .reg_addr            (eth_reg_addr),
    .reg_wdata           (eth_reg_wdata),
    .reg_rdata           (protocol_reg_rdata),
    .reg_ack             (protocol_reg_ack),
    .reg_error           (protocol_reg_error)
  );

  ethernet_unit_mdio phy (.mdc(phy_mdc), .mdio_out, .mdio_oe, .mdio_in);

  localparam int OSC = 0, PIPE = 1, LEFT = 2, RIGHT = 3;

  logic [3:0]       target_clk;
  logic [3:0]       target_strobe, target_write, target_ack, target_error;
  logic [3:0][15:0] target_addr;
  logic [3:0][31:0] target_wdata, target_rdata;

  assign target_clk = {right_clk, left_clk, pipe_clk, osc_clk};

  register_hub hub (
    .clk            (eth_clk),
    .rst            (rst_eth),
    .request,
    .request_write,
    .request_rmw,
    .request_address(request_register),
    .request_data,
    .request_mask,
    .busy           (hub_busy),
    .reply,
    .reply_status,
    .reply_address  (reply_register),
    .reply_data,
    .eth_reg_strobe,
    .eth_reg_write,
    .eth_reg_addr,
    .eth_reg_wdata,
    .eth_reg_rdata,
    .eth_reg_ack,
    .eth_reg_error,
    .target_clk,
    .target_rst,
    .target_strobe,
    .target_write,
    .target_addr,
    .target_wdata,
    .target_rdata,
    .target_ack,
    .target_error
  );

  logic [3:0] front_end_reset;
  logic       reset_pipe_request, reset_left_request, reset_right_request;

  register_ethernet eth_registers (
    .clk                (eth_clk),
    .rst                (rst_eth),
    .reg_strobe         (eth_reg_strobe),
    .reg_write          (eth_reg_write),
    .reg_addr           (eth_reg_addr),
    .reg_wdata          (eth_reg_wdata),
    .reg_rdata          (ethernet_reg_rdata),
    .reg_ack            (ethernet_reg_ack),
    .reg_error          (ethernet_reg_error),
    .reset_pipe_request,
    .reset_left_request,
    .reset_right_request,
    .front_end_reset
  );

  assign eth_reg_rdata = ethernet_reg_rdata | mac_reg_rdata | protocol_reg_rdata;
  assign eth_reg_ack   = ethernet_reg_ack || mac_reg_ack || protocol_reg_ack;
  assign eth_reg_error = ethernet_reg_error || mac_reg_error || protocol_reg_error;

  // Local bus answers are ORed, so at most one block may answer in a cycle
  // and every block must drive zero read data outside its own answers.
  always @(posedge eth_clk) begin
    if (32'(ethernet_reg_ack) + 32'(mac_reg_ack) + 32'(protocol_reg_ack) > 1)
      fail($sformatf("local bus: %0d blocks answered %04h together",
                     32'(ethernet_reg_ack) + 32'(mac_reg_ack) + 32'(protocol_reg_ack), eth_reg_addr));
    if ((!ethernet_reg_ack && ethernet_reg_rdata != 0) || (!mac_reg_ack && mac_reg_rdata != 0)
        || (!protocol_reg_ack && protocol_reg_rdata != 0))
      fail("local bus: read data outside an answer");
    if ((ethernet_reg_error && !ethernet_reg_ack) || (mac_reg_error && !mac_reg_ack)
        || (protocol_reg_error && !protocol_reg_ack))
      fail("local bus: error without an answer");
    if (rst_eth && record_ready) fail("record_ready high in the Ethernet reset");
  end

  // Register targets
  ethernet_unit_target #(
    .DELAY(1), .TAG(16'h0510),
    .RW_ADDRESSES({16'h0042, 16'h0041, 16'h0040, 16'h0011}),
    .RO_ADDRESSES({16'h0012, 16'h0010})
  ) osc_target (
    .clk(osc_clk), .rst(target_rst[OSC]), .reg_strobe(target_strobe[OSC]), .reg_write(target_write[OSC]),
    .reg_addr(target_addr[OSC]), .reg_wdata(target_wdata[OSC]), .reg_rdata(target_rdata[OSC]),
    .reg_ack(target_ack[OSC]), .reg_error(target_error[OSC])
  );

  ethernet_unit_target #(
    .DELAY(3), .TAG(16'h0120),
    .RW_ADDRESSES({16'h0300, 16'h0201, 16'h0200, 16'h0021}),
    .RO_ADDRESSES({16'h0031, 16'h0020}), .SILENT_ADDRESS(16'h0301)
  ) pipe_target (
    .clk(pipe_clk), .rst(target_rst[PIPE]), .reg_strobe(target_strobe[PIPE]), .reg_write(target_write[PIPE]),
    .reg_addr(target_addr[PIPE]), .reg_wdata(target_wdata[PIPE]), .reg_rdata(target_rdata[PIPE]),
    .reg_ack(target_ack[PIPE]), .reg_error(target_error[PIPE])
  );

  ethernet_unit_target #(
    .DELAY(2), .TAG(16'h0801),
    .RW_ADDRESSES({16'h0192, 16'h0190, 16'h0105, 16'h0101}),
    .RO_ADDRESSES({16'h0191, 16'h0100})
  ) left_target (
    .clk(left_clk), .rst(target_rst[LEFT]), .reg_strobe(target_strobe[LEFT]), .reg_write(target_write[LEFT]),
    .reg_addr(target_addr[LEFT]), .reg_wdata(target_wdata[LEFT]), .reg_rdata(target_rdata[LEFT]),
    .reg_ack(target_ack[LEFT]), .reg_error(target_error[LEFT])
  );

  ethernet_unit_target #(
    .DELAY(4), .TAG(16'h0802),
    .RW_ADDRESSES({16'h01A2, 16'h01A0, 16'h0141, 16'h002B}),
    .RO_ADDRESSES({16'h0140, 16'h0029})
  ) right_target (
    .clk(right_clk), .rst(target_rst[RIGHT]), .reg_strobe(target_strobe[RIGHT]), .reg_write(target_write[RIGHT]),
    .reg_addr(target_addr[RIGHT]), .reg_wdata(target_wdata[RIGHT]), .reg_rdata(target_rdata[RIGHT]),
    .reg_ack(target_ack[RIGHT]), .reg_error(target_error[RIGHT])
  );

  function automatic int total_strobes();
    return osc_target.strobes + pipe_target.strobes + left_target.strobes + right_target.strobes;
  endfunction

  // Record source
  //
  // Records are offered word by word in the Ethernet domain as the readout
  // unit does. Every record queued here is expected back as one datagram.
  typedef logic [31:0] words_t [$];

  words_t record_queue [$];
  words_t offered;
  int     offered_index = 0;
  bytes_t expected_records [$];

  always @(posedge eth_clk) begin
    if (rst_eth) begin
      record_valid <= 1'b0;
      record_last  <= 1'b0;
      record_data  <= '0;
      offered_index = 0;
      offered.delete();
    end else begin
      if (record_valid && record_ready) offered_index++;
      if (offered_index >= offered.size()) begin
        offered.delete();
        offered_index = 0;
        if (record_queue.size() > 0) offered = record_queue.pop_front();
      end
      record_valid <= offered.size() > 0;
      record_last  <= offered.size() > 0 && offered_index == offered.size() - 1;
      record_data  <= offered.size() > 0 ? offered[offered_index] : 32'd0;
    end
  end

  // An event record with a window of the given length, n clusters in every
  // crossing and no raw lanes
  function automatic bytes_t event_record(input logic [23:0] event_number, input logic [11:0] bunch,
                                          input int window, input int clusters);
    bytes_t b;
    int length;
    length = 16 + window * (96 + 4 * clusters);
    b.push_back(8'h01);
    b.push_back(8'h00);
    b.push_back(8'(window));
    b.push_back(8'h00);
    put32(b, {8'h00, event_number});
    put16(b, {4'h0, bunch});
    put16(b, 16'(length));
    put32(b, 32'd0);
    for (int c = 0; c < window; c++) begin
      put16(b, {4'h0, 12'(bunch + c)});
      b.push_back(8'(clusters));
      b.push_back(8'h00);
      put32(b, 32'd0);
      b.push_back(8'h00);
      put32(b, 32'd0);
      repeat (3) b.push_back(8'h00);
      for (int i = 0; i < 80; i++) b.push_back(8'(event_number + c * 5 + i));
      for (int k = 0; k < clusters; k++) put32(b, {event_number[7:0], 8'(c), 8'(k), 8'hC5});
    end
    return b;
  endfunction

  function automatic bytes_t overflow_record(input logic [31:0] first_event, input logic [31:0] dropped,
                                             input logic [11:0] bunch);
    bytes_t b;
    b.push_back(8'h02);
    repeat (3) b.push_back(8'h00);
    put32(b, first_event);
    put32(b, dropped);
    put16(b, {4'h0, bunch});
    put16(b, 16'h0000);
    return b;
  endfunction

  task automatic send_record(input bytes_t record);
    words_t words;
    for (int i = 0; i < record.size(); i += 4) words.push_back(get32(record, i));
    record_queue.push_back(words);
    expected_records.push_back(record);
  endtask

  // Readout datagram check
  //
  // Each datagram must carry the next sequence number, the event number of
  // word 1 and the record as it was sent.
  logic [31:0] readout_sequence = 0;
  int          datagrams_checked = 0;
  int          corrupt_record = -1;

  task automatic check_datagrams(input real timeout);
    wire_frame datagram;
    bytes_t expected, record;
    real deadline;
    deadline = $realtime + timeout;
    while (expected_records.size() > 0 && $realtime < deadline) begin
      if (host.readout_queue.size() == 0) begin
        #(ETH_PERIOD);
        continue;
      end
      datagram = host.readout_queue.pop_front();
      record = expected_records.pop_front();
      expected.delete();
      put32(expected, readout_sequence);
      put32(expected, get32(record, 4));
      append(expected, record);
      if (datagrams_checked == corrupt_record) expected[expected.size() - 1] ^= 8'h01;
      compare($sformatf("readout datagram %0d", datagrams_checked), datagram.data, expected);
      readout_sequence++;
      datagrams_checked++;
    end
    if (expected_records.size() > 0)
      fail($sformatf("%0d readout datagrams missing", expected_records.size()));
    if (host.readout_queue.size() > 0)
      fail($sformatf("%0d readout datagrams more than records sent", host.readout_queue.size()));
  endtask

  // Kinds of the frames that the board sends, in the order they start
  string  sent_kinds [$];
  bytes_t sent_bytes;
  logic [3:0] sent_low;
  bit     sent_enable, sending = 0;

  always @(posedge rgmii_txc) begin
    sent_enable = rgmii_tx_ctl;
    sent_low = rgmii_txd;
  end

  always @(negedge rgmii_txc)
    if (sent_enable) begin
      if (!sending) begin
        sending = 1;
        sent_bytes.delete();
      end
      sent_bytes.push_back({rgmii_txd, sent_low});
    end else if (sending) begin
      sending = 0;
      sent_kinds.push_back(frame_kind(sent_bytes));
    end

  // Offsets include the 8 bytes of preamble
  function automatic string frame_kind(input bytes_t b);
    if (b.size() < 8 + 42) return "short";
    if (get16(b, 20) == TYPE_ARP) return "arp";
    if (get16(b, 20) != TYPE_IPV4) return "other";
    if (b[8 + 23] == 8'd1) return "echo";
    if (b[8 + 23] != 8'd17) return "other";
    if (get16(b, 8 + 34) == REGISTER_PORT) return "reply";
    if (get16(b, 8 + 34) == READOUT_SOURCE_PORT) return "readout";
    return "other";
  endfunction

  // Comparisons
  function automatic void compare(input string what, input bytes_t got, input bytes_t expected);
    if (got.size() != expected.size()) begin
      fail($sformatf("%s: %0d bytes, expected %0d", what, got.size(), expected.size()));
      return;
    end
    foreach (got[i])
      if (got[i] !== expected[i]) begin
        fail($sformatf("%s: byte %0d is %02h, expected %02h", what, i, got[i], expected[i]));
        return;
      end
  endfunction

  function automatic void expect_value(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) fail($sformatf("%s: %08h, expected %08h", what, got, expected));
  endfunction

  // Register protocol
  //
  // Requests are built here and sent through the host, so that each case
  // chooses its own session and number. Replies are compared byte for byte
  // with the expected reply.
  localparam real TIMEOUT = 200.0e6;

  logic [15:0] session = '0;
  logic [31:0] last_number = '0;
  int          corrupt_expected = -1;
  int          exchanges = 0;

  function automatic bytes_t header(input logic [7:0] opcode, input logic [15:0] header_session, input int count,
                                    input logic [7:0] status, input logic [31:0] number);
    bytes_t b;
    put16(b, MAGIC);
    b.push_back(VERSION);
    b.push_back(opcode);
    put16(b, header_session);
    b.push_back(8'(count));
    b.push_back(status);
    put32(b, number);
    return b;
  endfunction

  function automatic bytes_t access_request(input logic [15:0] request_session, input logic [31:0] number,
                                            input access_t list [$]);
    bytes_t b;
    b = header(ACCESS, request_session, list.size(), 8'h00, number);
    foreach (list[i]) begin
      b.push_back(list[i].op);
      b.push_back(8'h00);
      put16(b, list[i].address);
      put32(b, list[i].data);
      put32(b, list[i].mask);
    end
    return b;
  endfunction

  function automatic access_t read(input logic [15:0] address);
    return '{OP_READ, address, 32'd0, 32'd0};
  endfunction

  function automatic access_t write(input logic [15:0] address, input logic [31:0] data);
    return '{OP_WRITE, address, data, 32'd0};
  endfunction

  function automatic access_t modify(input logic [15:0] address, input logic [31:0] data, input logic [31:0] mask);
    return '{OP_RMW, address, data, mask};
  endfunction

  function automatic bytes_t access_reply(input logic [15:0] reply_session, input logic [31:0] number,
                                          input access_t list [$], input result_t results [$]);
    bytes_t b;
    b = header(ACCESS | REPLY, reply_session, results.size(), results[results.size() - 1].status, number);
    foreach (results[i]) begin
      b.push_back(results[i].op);
      b.push_back(results[i].status);
      put16(b, results[i].address);
      put32(b, results[i].data);
    end
    return b;
  endfunction

  task automatic send_request(input bytes_t payload);
    host.send_udp(REGISTER_PORT, payload);
  endtask

  // Sends a request and waits for the reply that matches its opcode, session
  // and number. Anything else that arrives is an error.
  task automatic transact(input bytes_t payload, output bytes_t got, output bit matched,
                          input real timeout = TIMEOUT);
    real deadline;
    exchanges++;
    send_request(payload);
    deadline = $realtime + timeout;
    matched = 0;
    while (!matched && $realtime < deadline) begin
      if (host.register_replies.size() == 0) begin
        #(ETH_PERIOD);
        continue;
      end
      got = host.register_replies.pop_front();
      void'(host.register_reply_times.pop_front());
      if (got.size() >= 12 && got[3] == (payload[3] | REPLY) && get32(got, 8) == get32(payload, 8)) matched = 1;
      else fail($sformatf("unexpected register reply of %0d bytes, opcode %02h, status %s, number %08h, waiting for %08h",
                          got.size(), got[3], status_text(got[7]), get32(got, 8), get32(payload, 8)));
    end
  endtask

  task automatic expect_reply(input string what, input bytes_t payload, input bytes_t expected);
    bytes_t got;
    bit matched;
    transact(payload, got, matched);
    if (!matched) fail({what, ": no reply"});
    else compare(what, got, expected);
  endtask

  task automatic sync(input string what);
    bytes_t got, expected;
    bit matched;
    last_number++;
    transact(header(SYNC, 16'd0, 0, 8'h00, last_number), got, matched);
    if (!matched) begin
      fail({what, ": no SYNC reply"});
      return;
    end
    if (get16(got, 4) == 16'd0) fail({what, ": SYNC opened session 0"});
    if (session != 0 && get16(got, 4) != 16'(session + 1))
      fail($sformatf("%s: SYNC opened session %0d after %0d", what, get16(got, 4), session));
    session = get16(got, 4);
    expected = header(SYNC | REPLY, session, 0, OK, last_number);
    put16(expected, 16'd64);
    put16(expected, 16'd0);
    compare(what, got, expected);
  endtask

  // Runs a request under the next number. Every access is expected ok with
  // its value, or execution is expected to stop at access stop with status.
  task automatic run(input string what, input access_t list [$], input logic [31:0] values [$],
                     input int stop = -1, input logic [7:0] status = OK);
    result_t results [$];
    int last;
    last = stop < 0 ? list.size() - 1 : stop;
    last_number++;
    for (int i = 0; i <= last; i++)
      results.push_back('{list[i].op, i == stop ? status : OK, list[i].address,
                          (list[i].op == OP_WRITE || i == stop) ? 32'd0 : values[i]});
    expect_reply(what, access_request(session, last_number, list), access_reply(session, last_number, list, results));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bytes_t got;
    bit matched;
    access_t list [$];
    list.push_back(read(address));
    last_number++;
    transact(access_request(session, last_number, list), got, matched);
    value = 'x;
    if (!matched || got.size() != 20 || got[7] != OK)
      fail($sformatf("read of %04h: %0d bytes, status %s", address, got.size(),
                     got.size() >= 8 ? status_text(got[7]) : "none"));
    else value = get32(got, 16);
  endtask

  task automatic expect_register(input string what, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    expect_value(what, value, expected);
  endtask

  task automatic expect_silence(input string what, input real time_ps);
    #(time_ps);
    if (host.register_replies.size() != 0) begin
      fail($sformatf("%s: %0d replies, expected none", what, host.register_replies.size()));
      host.register_replies.delete();
      host.register_reply_times.delete();
    end
  endtask

  // Resets
  task automatic reset_ethernet(input int cycles);
    @(posedge eth_clk);
    rst_eth_hold = 1;
    repeat (cycles) @(posedge eth_clk);
    rst_eth_hold = 0;
    wait (!rst_eth);
    readout_sequence = 0;
  endtask

  task automatic hold_target(input int domain, input bit value);
    target_hold[domain] = value;
    wait (target_rst[domain] == value);
  endtask

  // Cases
  int case_errors = 0;

  task automatic start_case(input string name);
    $display("%t case %s", $realtime, name);
  endtask

  task automatic end_case(input string name);
    if (tb_pkg::errors + host.frame_errors != case_errors)
      $display("%t case %s: FAIL", $realtime, name);
    else $display("%t case %s: pass", $realtime, name);
    case_errors = tb_pkg::errors + host.frame_errors;
  endtask

  `include "ethernet_unit_cases.sv"

  initial begin
    void'($value$plusargs("corrupt_expected=%d", corrupt_expected));
    void'($value$plusargs("corrupt_record=%d", corrupt_record));

    #(20 * ETH_PERIOD);
    rst_eth_hold = 0;
    rst_rx_hold = 0;
    target_hold = 4'h0;
    #(2.0e6);

    run_cases();

    if (tb_pkg::errors == 0 && host.frame_errors == 0)
      $display("ethernet_unit_tb: PASS (%0d exchanges, %0d readout datagrams, %0d frames received)",
               exchanges, datagrams_checked, host.frames_received);
    else
      $display("ethernet_unit_tb: FAIL (%0d errors, %0d frame errors)", tb_pkg::errors, host.frame_errors);
    $finish;
  end

  // Monitor self-check for the negative run: short faults forced on the
  // monitored signals before the first case
  bit plant_monitors = 0;

  initial
    if ($test$plusargs("plant_monitors")) begin
      plant_monitors = 1;
      @(negedge eth_clk);
      force record_ready = 1'b1;
      @(negedge eth_clk);
      release record_ready;
      @(negedge osc_clk);
      force osc_target.reg_strobe = 1'b1;
      @(negedge osc_clk);
      release osc_target.reg_strobe;

      // MDIO data changed 50 ns ahead of an MDC edge, and MDC pulses 200 ns apart
      #(1.0e6 - $realtime);
      force phy.mdio_oe = 1'b1;
      force phy.mdio_out = 1'b1;
      force phy.mdc = 1'b0;
      #(50.0e3);
      force phy.mdio_out = 1'b0;
      #(50.0e3);
      force phy.mdc = 1'b1;
      #(50.0e3);
      force phy.mdc = 1'b0;
      #(150.0e3);
      force phy.mdc = 1'b1;
      #(50.0e3);
      force phy.mdc = 1'b0;
      force phy.mdio_oe = 1'b0;
      #(50.0e3);
      release phy.mdc;
      release phy.mdio_oe;
      release phy.mdio_out;

      @(negedge eth_clk);
      force mac_reg_rdata = 32'h0000_0100;
      @(negedge eth_clk);
      release mac_reg_rdata;
    end

  initial begin
    #(20.0e9);
    $display("ethernet_unit_tb: FAIL (time-out at %t)", $realtime);
    $finish;
  end

endmodule
