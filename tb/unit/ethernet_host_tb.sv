// Loopback test of the Ethernet host model against a behavioural board
module ethernet_host_tb;
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::*;
  import tb_ethernet_pkg::*;

  logic       rxc, rx_ctl, txc, tx_ctl;
  logic [3:0] rxd, txd;

  tb_ethernet_host host (.rxc, .rxd, .rx_ctl, .txc, .txd, .tx_ctl);

  // Board clock and its 90 degree copy for TXC
  logic board_clk = 0;
  always #4000 board_clk = ~board_clk;
  always @(board_clk) txc <= #2000 board_clk;

  // Faults the board can be told to make, each once
  bit drop_request = 0;
  bit drop_reply = 0;
  bit duplicate_reply = 0;
  bit spoil_fcs = 0;
  bit spoil_ip_checksum = 0;
  bit spoil_udp_checksum = 0;
  bit spoil_gap = 0;
  bit ignore_pause = 0;

  // Board receive side
  bytes_t received [$];
  bit   dv_rise, in_frame = 0, frame_error = 0;
  logic [3:0] low_nibble;
  bytes_t collecting;
  int   dropped = 0;

  always @(posedge rxc) begin
    dv_rise = rx_ctl;
    low_nibble = rxd;
  end

  always @(negedge rxc) begin
    if (dv_rise) begin
      if (!in_frame) begin
        in_frame = 1;
        frame_error = 0;
        collecting.delete();
      end
      if (!rx_ctl) frame_error = 1;
      collecting.push_back({rxd, low_nibble});
    end else if (in_frame) begin
      in_frame = 0;
      if (frame_error) dropped++;
      else received.push_back(collecting);
    end
  end

  // Board transmit side, honouring pauses between frames
  bytes_t transmit_queue [$];
  real    paused_until = 0.0;
  int     pauses_seen = 0;

  initial begin
    bytes_t frame;
    tx_ctl = 0;
    txd = 0;
    forever begin
      @(posedge board_clk);
      if (transmit_queue.size() > 0 && (ignore_pause || $realtime >= paused_until)) begin
        frame = transmit_queue.pop_front();
        foreach (frame[i]) begin
          txd = frame[i][3:0];
          tx_ctl = 1;
          @(negedge board_clk);
          txd = frame[i][7:4];
          @(posedge board_clk);
        end
        tx_ctl = 0;
        txd = 0;
        if (spoil_gap) spoil_gap = 0;
        else repeat (11) @(posedge board_clk);
      end
    end
  end

  task automatic board_send(input bytes_t frame);
    bytes_t stream;
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    if (spoil_fcs) begin
      fcs ^= 32'h1;
      spoil_fcs = 0;
    end
    repeat (7) stream.push_back(8'h55);
    stream.push_back(8'hD5);
    append(stream, frame);
    stream.push_back(fcs[7:0]);
    stream.push_back(fcs[15:8]);
    stream.push_back(fcs[23:16]);
    stream.push_back(fcs[31:24]);
    transmit_queue.push_back(stream);
  endtask

  task automatic board_send_udp(input logic [47:0] mac, input logic [31:0] ip, input logic [15:0] source_port,
                                input logic [15:0] port, input bytes_t payload);
    bytes_t frame, packet;
    frame = ethernet_header(mac, host.board_mac, TYPE_IPV4);
    packet = ipv4_packet(host.board_ip, ip, 8'd17,
                         udp_segment(host.board_ip, ip, source_port, port, payload, 0));
    if (spoil_ip_checksum) begin
      packet[11] ^= 8'h01;
      spoil_ip_checksum = 0;
    end
    if (spoil_udp_checksum) begin
      packet[26] = 8'h12;
      packet[27] = 8'h34;
      spoil_udp_checksum = 0;
    end
    append(frame, packet);
    board_send(frame);
  endtask

  // Board protocol engine, after the rules of the register protocol
  logic [31:0] registers [logic [15:0]];
  int          executions = 0;
  logic [15:0] board_session = 0;
  bit          board_synchronized = 0;
  logic [31:0] last_number;
  bytes_t      stored;
  logic [7:0]  stored_opcode;

  function automatic bytes_t reply_header(input logic [7:0] opcode, input logic [15:0] reply_session,
                                          input int count, input logic [7:0] status, input logic [31:0] number);
    bytes_t b;
    put16(b, MAGIC);
    b.push_back(VERSION);
    b.push_back(opcode | REPLY);
    put16(b, reply_session);
    b.push_back(8'(count));
    b.push_back(status);
    put32(b, number);
    return b;
  endfunction

  function automatic bytes_t engine(input bytes_t request);
    bytes_t reply, entries;
    logic [7:0] opcode, op, status;
    logic [15:0] request_session, address;
    logic [31:0] number, data, mask, old;
    int count, tried;
    opcode = request[3];
    request_session = get16(request, 4);
    count = request[6];
    number = get32(request, 8);
    if (opcode == SYNC) begin
      if (board_synchronized && last_number == number && stored_opcode == SYNC) return stored;
      board_session = board_session == 16'hFFFF ? 16'd1 : board_session + 16'd1;
      board_synchronized = 1;
      last_number = number;
      stored_opcode = SYNC;
      stored = reply_header(SYNC, board_session, 0, OK, number);
      put16(stored, 16'd64);
      put16(stored, 16'd0);
      return stored;
    end
    if (count < 1 || count > 64 || request.size() != 12 + 12 * count)
      return reply_header(opcode, request_session, 0, BAD_REQUEST, number);
    if (!board_synchronized || request_session != board_session)
      return reply_header(ACCESS, request_session, 0, NOT_SYNCHRONIZED, number);
    if (number == last_number) return stored;
    if (number != last_number + 1) return reply_header(ACCESS, request_session, 0, BAD_SEQUENCE, number);
    status = OK;
    tried = 0;
    for (int i = 0; i < count && status == OK; i++) begin
      op = request[12 + 12 * i];
      address = get16(request, 14 + 12 * i);
      data = get32(request, 16 + 12 * i);
      mask = get32(request, 20 + 12 * i);
      old = registers.exists(address) ? registers[address] : 32'd0;
      executions++;
      tried++;
      entries.push_back(op);
      if (address == 16'hDEAD) begin
        status = BAD_ADDRESS;
        entries.push_back(status);
        put16(entries, address);
        put32(entries, 32'd0);
        continue;
      end
      entries.push_back(OK);
      put16(entries, address);
      case (op)
        OP_WRITE: begin registers[address] = data; put32(entries, 32'd0); end
        OP_RMW:   begin registers[address] = (old & ~mask) | (data & mask); put32(entries, old); end
        default:  put32(entries, old);
      endcase
    end
    last_number = number;
    stored_opcode = ACCESS;
    stored = reply_header(ACCESS, request_session, tried, status, number);
    append(stored, entries);
    return stored;
  endfunction

  task automatic board_reset();
    board_synchronized = 0;
    stored.delete();
  endtask

  // Board frame handling
  initial begin
    bytes_t stream, frame, packet, segment, reply;
    logic [31:0] fcs;
    forever begin
      while (received.size() == 0) @(posedge board_clk);
      stream = received.pop_front();
      frame = slice(stream, 8, stream.size() - 8);
      fcs = {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]};
      repeat (4) void'(frame.pop_back());
      if (crc32(frame) != fcs || frame.size() > 1514) begin
        dropped++;
        continue;
      end
      case (get16(frame, 12))
        TYPE_PAUSE: begin
          pauses_seen++;
          paused_until = $realtime + get16(frame, 16) * 512.0 * 1000.0;
        end
        TYPE_ARP: if (get32(frame, 38) == host.board_ip) begin
          reply = ethernet_header(get48(frame, 22), host.board_mac, TYPE_ARP);
          append(reply, slice(frame, 14, 6));
          put16(reply, 16'd2);
          put48(reply, host.board_mac);
          put32(reply, host.board_ip);
          append(reply, slice(frame, 22, 10));
          board_send(reply);
        end else dropped++;
        TYPE_IPV4: begin
          packet = slice(frame, 14, frame.size() - 14);
          segment = slice(packet, 20, get16(packet, 2) - 20);
          if (ones_sum(packet, 0, 20, 0) != 16'hFFFF) dropped++;
          else if (packet[9] == 8'd1 && segment[0] == 8'd8) begin
            segment[0] = 8'd0;
            segment[2] = 0;
            segment[3] = 0;
            begin
              logic [15:0] sum;
              sum = ~ones_sum(segment, 0, segment.size(), 0);
              segment[2] = sum[15:8];
              segment[3] = sum[7:0];
            end
            reply = ethernet_header(get48(frame, 6), host.board_mac, TYPE_IPV4);
            append(reply, ipv4_packet(host.board_ip, get32(packet, 12), 8'd1, segment));
            board_send(reply);
          end else if (packet[9] == 8'd17 && get16(segment, 2) == REGISTER_PORT) begin
            if (drop_request) drop_request = 0;
            else begin
              reply = engine(slice(segment, 8, segment.size() - 8));
              if (drop_reply) drop_reply = 0;
              else begin
                board_send_udp(get48(frame, 6), get32(packet, 12), REGISTER_PORT, get16(segment, 0), reply);
                if (duplicate_reply) begin
                  duplicate_reply = 0;
                  board_send_udp(get48(frame, 6), get32(packet, 12), REGISTER_PORT, get16(segment, 0), reply);
                end
              end
            end
          end else dropped++;
        end
        default: dropped++;
      endcase
    end
  end

  // Checks
  int expected_errors = 0;

  task automatic expect_errors(input int added, input string what);
    expected_errors += added;
    #(20us);
    if (errors != expected_errors) begin
      $fatal(1, "ethernet_host_tb: FAIL %s: %0d errors, %0d expected", what, errors, expected_errors);
    end
    $display("%t %s: caught", $realtime, what);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $fatal(1, "ethernet_host_tb: FAIL %s", what);
    end
  endtask

  initial begin
    bit answered, opened;
    logic [47:0] mac;
    logic [31:0] value;
    logic [2:0] status;
    logic [7:0] code;
    access_t list [$];
    result_t results [$];
    int executed_before;
    bytes_t payload;

    $timeformat(-9, 1, " ns", 12);
    #(1us);

    // ARP and ICMP
    host.arp_request(host.board_ip, 20.0e6, answered, mac);
    check(answered && mac == host.board_mac, "ARP reply");
    host.ping(16'h1234, 16'd7, 56, 20.0e6, answered);
    check(answered, "echo reply");

    // First access opens a session
    host.access(1'b1, 16'h0010, 32'hCAFE_0001, 20.0e6, value, status);
    check(status == 0 && host.synchronized && host.session == 1, "write after SYNC");
    host.access(1'b0, 16'h0010, 32'd0, 20.0e6, value, status);
    check(status == 0 && value == 32'hCAFE_0001, "read back");
    host.modify(16'h0010, 32'h0000_00FF, 32'h0000_0F0F, 20.0e6, value, code);
    check(code == OK && value == 32'hCAFE_0001 && registers[16'h0010] == 32'hCAFE_000F, "read-modify-write");

    // 64 accesses in one request, and a stop at the first failing access
    for (int i = 0; i < 64; i++) list.push_back('{OP_WRITE, 16'(16'h0100 + i), 32'(i * 3), 32'd0});
    host.request(list, 20.0e6, results, code);
    check(code == OK && results.size() == 64 && registers[16'h013F] == 189, "64 writes");
    list.delete();
    list.push_back('{OP_READ, 16'h0100, 32'd0, 32'd0});
    list.push_back('{OP_WRITE, 16'hDEAD, 32'd1, 32'd0});
    list.push_back('{OP_READ, 16'h0101, 32'd0, 32'd0});
    host.request(list, 20.0e6, results, code);
    check(code == BAD_ADDRESS && results.size() == 2 && results[0].data == 0, "stop at bad address");

    // Lost request and lost reply: sent again, executed once
    executed_before = executions;
    drop_request = 1;
    host.access(1'b1, 16'h0011, 32'd5, 20.0e6, value, status);
    check(status == 0 && host.resends == 1 && executions == executed_before + 1, "lost request sent again");
    drop_reply = 1;
    host.access(1'b1, 16'h0011, 32'd6, 20.0e6, value, status);
    check(status == 0 && host.resends == 2 && executions == executed_before + 2, "lost reply, stored reply sent again");

    // A duplicated reply is discarded as a late copy by the next request
    duplicate_reply = 1;
    host.access(1'b0, 16'h0011, 32'd0, 20.0e6, value, status);
    host.access(1'b0, 16'h0011, 32'd0, 20.0e6, value, status);
    check(status == 0 && value == 6 && host.late_replies == 1, "duplicate reply discarded");

    // Board reset: not-synchronized is an unknown outcome, then a new session
    board_reset();
    host.access(1'b0, 16'h0011, 32'd0, 20.0e6, value, status);
    check(status == 3 && host.unknown_outcomes == 1 && !host.synchronized, "not-synchronized after a reset");
    host.access(1'b0, 16'h0011, 32'd0, 20.0e6, value, status);
    check(status == 0 && host.session == 2, "new session after the reset");

    // Bad sequence: the client resynchronizes and sends again
    host.next_sequence += 5;
    host.access(1'b0, 16'h0011, 32'd0, 20.0e6, value, status);
    check(status == 0 && host.resyncs == 1 && host.session == 3, "bad sequence, resynchronized");

    // A readout datagram lands in the readout queue
    payload.delete();
    for (int i = 0; i < 40; i++) payload.push_back(8'(i));
    board_send_udp(host.readout_mac, host.readout_ip, READOUT_SOURCE_PORT, host.readout_port, payload);
    #(5us);
    check(host.readout_queue.size() == 1 && host.readout_queue[0].data == payload, "readout datagram");

    // Pause: the board holds its frames, so nothing is flagged
    host.send_pause(16'd100);
    host.wait_sent();
    #(500ns);
    board_send_udp(host.readout_mac, host.readout_ip, READOUT_SOURCE_PORT, host.readout_port, payload);
    #(60us);
    check(errors == 0 && host.readout_queue.size() == 2 && host.readout_queue[1].start >= host.pause_until,
          "frame held for the pause");
    $display("%t no error so far, %0d frames received by the host", $realtime, host.frames_received);

    // Each fault of the board must be flagged by the host
    spoil_fcs = 1;
    board_send_udp(host.readout_mac, host.readout_ip, READOUT_SOURCE_PORT, host.readout_port, payload);
    expect_errors(1, "bad FCS");
    spoil_ip_checksum = 1;
    board_send_udp(host.readout_mac, host.readout_ip, READOUT_SOURCE_PORT, host.readout_port, payload);
    expect_errors(1, "bad IP header checksum");
    spoil_udp_checksum = 1;
    board_send_udp(host.readout_mac, host.readout_ip, READOUT_SOURCE_PORT, host.readout_port, payload);
    expect_errors(1, "bad UDP checksum");
    spoil_gap = 1;
    board_send_udp(host.readout_mac, host.readout_ip, READOUT_SOURCE_PORT, host.readout_port, payload);
    board_send_udp(host.readout_mac, host.readout_ip, READOUT_SOURCE_PORT, host.readout_port, payload);
    expect_errors(1, "short interframe gap");
    board_send_udp(host.readout_mac, host.readout_ip, READOUT_SOURCE_PORT, 16'd6000, payload);
    expect_errors(1, "readout datagram to another port");
    ignore_pause = 1;
    host.send_pause(16'd200);
    host.wait_sent();
    #(2us);
    board_send_udp(host.readout_mac, host.readout_ip, READOUT_SOURCE_PORT, host.readout_port, payload);
    expect_errors(1, "frame sent during a pause");
    ignore_pause = 0;
    #(100us);

    $display("host: %0d frames sent, %0d received, %0d requests, %0d resends, %0d late replies",
             host.frames_sent, host.frames_received, host.requests, host.resends, host.late_replies);
    $display("ethernet_host_tb: PASS (%0d faults of the board caught)", expected_errors);
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "ethernet_host_tb: FAIL time-out");
  end
endmodule
