// Ethernet frames, checksums and register protocol codes of the host model
package tb_ethernet_pkg;

  typedef logic [7:0] byte_t;
  typedef byte_t bytes_t [$];

  localparam logic [15:0] REGISTER_PORT       = 16'd5120;
  localparam logic [15:0] READOUT_SOURCE_PORT = 16'd5121;

  localparam logic [15:0] TYPE_IPV4  = 16'h0800;
  localparam logic [15:0] TYPE_ARP   = 16'h0806;
  localparam logic [15:0] TYPE_VLAN  = 16'h8100;
  localparam logic [15:0] TYPE_PAUSE = 16'h8808;
  localparam logic [15:0] TYPE_IPV6  = 16'h86DD;

  // Register protocol
  localparam logic [15:0] MAGIC   = 16'h5354;
  localparam logic [7:0]  VERSION = 8'd1;
  localparam logic [7:0]  SYNC    = 8'h01;
  localparam logic [7:0]  ACCESS  = 8'h02;
  localparam logic [7:0]  REPLY   = 8'h80;

  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_RMW   = 8'h03;

  localparam logic [7:0] OK               = 8'h00;
  localparam logic [7:0] BAD_SEQUENCE     = 8'h01;
  localparam logic [7:0] NOT_SYNCHRONIZED = 8'h02;
  localparam logic [7:0] DOMAIN_ERROR     = 8'h03;
  localparam logic [7:0] ABORTED          = 8'h04;
  localparam logic [7:0] BAD_REQUEST      = 8'h05;
  localparam logic [7:0] BAD_ADDRESS      = 8'h06;
  localparam logic [7:0] NO_REPLY         = 8'hFF;

  localparam int MAX_ACCESSES = 64;

  typedef struct packed {
    logic [7:0]  op;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
  } access_t;

  typedef struct packed {
    logic [7:0]  op;
    logic [7:0]  status;
    logic [15:0] address;
    logic [31:0] data;
  } result_t;

  // One frame seen on the wire, from the destination MAC to the end of the
  // payload, with its wire times
  class wire_frame;
    bytes_t data;
    real    start;
    real    stop;
  endclass

  function automatic string status_text(input logic [7:0] code);
    case (code)
      OK:               return "ok";
      BAD_SEQUENCE:     return "bad-sequence";
      NOT_SYNCHRONIZED: return "not-synchronized";
      DOMAIN_ERROR:     return "domain-error";
      ABORTED:          return "aborted";
      BAD_REQUEST:      return "bad-request";
      BAD_ADDRESS:      return "bad-address";
      NO_REPLY:         return "no reply";
      default:          return $sformatf("status %02h", code);
    endcase
  endfunction

  // Byte fields, big-endian
  function automatic void put16(ref bytes_t b, input logic [15:0] value);
    b.push_back(value[15:8]);
    b.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t b, input logic [31:0] value);
    put16(b, value[31:16]);
    put16(b, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t b, input logic [47:0] value);
    put16(b, value[47:32]);
    put32(b, value[31:0]);
  endfunction

  function automatic void append(ref bytes_t b, input bytes_t tail);
    foreach (tail[i]) b.push_back(tail[i]);
  endfunction

  function automatic logic [15:0] get16(input bytes_t b, input int offset);
    return {b[offset], b[offset + 1]};
  endfunction

  function automatic logic [31:0] get32(input bytes_t b, input int offset);
    return {b[offset], b[offset + 1], b[offset + 2], b[offset + 3]};
  endfunction

  function automatic logic [47:0] get48(input bytes_t b, input int offset);
    return {get16(b, offset), get32(b, offset + 2)};
  endfunction

  function automatic bytes_t slice(input bytes_t b, input int first, input int length);
    bytes_t part;
    for (int i = first; i < first + length && i < b.size(); i++) part.push_back(b[i]);
    return part;
  endfunction

  // Ethernet FCS, sent least significant byte first
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Internet checksum: the one's-complement sum of 16-bit words
  function automatic logic [15:0] ones_sum(input bytes_t data, input int first, input int length,
                                           input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < length; i += 2)
      sum += {16'd0, data[first + i], (i + 1 < length) ? data[first + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  // Frames
  function automatic bytes_t ethernet_header(input logic [47:0] destination, input logic [47:0] source,
                                             input logic [15:0] kind);
    bytes_t b;
    put48(b, destination);
    put48(b, source);
    put16(b, kind);
    return b;
  endfunction

  function automatic bytes_t ipv4_packet(input logic [31:0] source, input logic [31:0] destination,
                                         input logic [7:0] protocol, input bytes_t payload,
                                         input logic [15:0] identification = 16'd1,
                                         input logic [15:0] fragment = 16'h4000);
    bytes_t b;
    logic [15:0] checksum;
    b.push_back(8'h45);
    b.push_back(8'h00);
    put16(b, 16'(20 + payload.size()));
    put16(b, identification);
    put16(b, fragment);
    b.push_back(8'd64);
    b.push_back(protocol);
    put16(b, 16'h0000);
    put32(b, source);
    put32(b, destination);
    checksum = ~ones_sum(b, 0, 20, 0);
    b[10] = checksum[15:8];
    b[11] = checksum[7:0];
    append(b, payload);
    return b;
  endfunction

  function automatic logic [15:0] udp_checksum(input logic [31:0] source, input logic [31:0] destination,
                                               input bytes_t segment);
    logic [31:0] pseudo;
    logic [15:0] sum;
    pseudo = {16'd0, source[31:16]} + {16'd0, source[15:0]} + {16'd0, destination[31:16]}
           + {16'd0, destination[15:0]} + 32'd17 + 32'(segment.size());
    sum = ~ones_sum(segment, 0, segment.size(), pseudo);
    return sum == 16'h0000 ? 16'hFFFF : sum;
  endfunction

  function automatic bytes_t udp_segment(input logic [31:0] source_ip, input logic [31:0] destination_ip,
                                         input logic [15:0] source_port, input logic [15:0] destination_port,
                                         input bytes_t payload, input bit with_checksum = 1);
    bytes_t b;
    logic [15:0] checksum;
    put16(b, source_port);
    put16(b, destination_port);
    put16(b, 16'(8 + payload.size()));
    put16(b, 16'h0000);
    append(b, payload);
    if (with_checksum) begin
      checksum = udp_checksum(source_ip, destination_ip, b);
      b[6] = checksum[15:8];
      b[7] = checksum[7:0];
    end
    return b;
  endfunction

endpackage

// RGMII PHY model of the DAQ host: sends and receives Ethernet frames on the
// board's RGMII pins, checks every frame that the board sends and runs the
// client side of the register protocol. It answers nothing by itself.
module tb_ethernet_host (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl
);
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::fail;
  import tb_ethernet_pkg::*;

  real rx_period = 8000.0 * (1.0 + 20.0e-6);

  // Addresses. The board's own are its register defaults and follow every
  // write of the test to MAC_*, IP_ADDRESS and DEST_*.
  logic [47:0] host_mac    = 48'h02_00_00_00_00_10;
  logic [31:0] host_ip     = 32'hC0A8_0101;
  logic [15:0] client_port = 16'd40000;
  logic [47:0] board_mac   = 48'h02_00_00_00_00_01;
  logic [31:0] board_ip    = 32'hC0A8_010A;
  logic [47:0] readout_mac = 48'hFFFF_FFFF_FFFF;
  logic [31:0] readout_ip  = 32'hC0A8_0101;
  logic [15:0] readout_port = 16'd5122;

  // Receive clock of the PHY, free running
  bit rxc_running = 1;

  initial begin
    rxc = 1'b0;
    forever begin
      #(rx_period / 2.0);
      if (rxc_running || rxc) rxc = ~rxc;
    end
  end

  // Frames to the board
  //
  // Data change a quarter period ahead of each clock edge, so every nibble is
  // centred on the edge that takes it. RX_CTL on the falling edge is DV xor
  // ER, so a receive error is sent by dropping it for the second nibble.
  // Pause frames sent, for the check that no frame starts while one runs.
  // The board may still start a frame in the first pause_grace after the
  // pause frame ends, because it must see the whole frame and its FCS first.
  real pause_grace = 1.0e6;
  real pause_from = 0.0;
  real pause_until = 0.0;
  int  frames_in_pause = 0;

  bytes_t wire_queue [$];
  int     error_queue [$];
  int     quanta_queue [$];
  int     interframe_gap = 12;
  int     pauses_sent = 0;
  int     frames_sent = 0;
  real    last_sent_end = 0.0;
  bit     transmitting = 0;

  initial begin
    bytes_t bytes;
    int error_at, quanta;
    rxd = 4'h0;
    rx_ctl = 1'b0;
    forever begin
      @(negedge rxc);
      #(rx_period / 4.0);
      if (wire_queue.size() > 0) begin
        transmitting = 1;
        bytes = wire_queue.pop_front();
        error_at = error_queue.pop_front();
        quanta = quanta_queue.pop_front();
        foreach (bytes[i]) begin
          rxd = bytes[i][3:0];
          rx_ctl = 1'b1;
          @(posedge rxc);
          #(rx_period / 4.0);
          rxd = bytes[i][7:4];
          rx_ctl = i != error_at;
          @(negedge rxc);
          #(rx_period / 4.0);
        end
        rxd = 4'h0;
        rx_ctl = 1'b0;
        last_sent_end = $realtime;
        frames_sent++;
        if (quanta >= 0) begin
          pauses_sent++;
          pause_from = last_sent_end + pause_grace;
          pause_until = last_sent_end + quanta * 512.0 * 1000.0;
        end
        repeat (interframe_gap - 1) @(negedge rxc);
        transmitting = 0;
      end
    end
  end

  // Frame from the destination MAC to the end of the payload. Short frames
  // are padded to 60 bytes unless asked not to, and the FCS can be spoiled.
  task automatic send_frame(input bytes_t frame, input bit bad_fcs = 0, input int error_at = -1,
                            input bit pad = 1, input int quanta = -1);
    bytes_t stream;
    logic [31:0] fcs;
    if (pad) while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    repeat (7) stream.push_back(8'h55);
    stream.push_back(8'hD5);
    append(stream, frame);
    stream.push_back(fcs[7:0]);
    stream.push_back(fcs[15:8]);
    stream.push_back(fcs[23:16]);
    stream.push_back(fcs[31:24]);
    error_queue.push_back(error_at < 0 ? -1 : error_at + 8);
    quanta_queue.push_back(quanta);
    wire_queue.push_back(stream);
  endtask

  task automatic wait_sent();
    while (wire_queue.size() > 0 || transmitting) @(negedge rxc);
  endtask

  function automatic bytes_t udp_frame(input logic [15:0] source_port, input logic [15:0] destination_port,
                                       input bytes_t payload, input bit with_checksum = 1);
    bytes_t frame;
    frame = ethernet_header(board_mac, host_mac, TYPE_IPV4);
    append(frame, ipv4_packet(host_ip, board_ip, 8'd17,
                              udp_segment(host_ip, board_ip, source_port, destination_port, payload, with_checksum)));
    return frame;
  endfunction

  task automatic send_udp(input logic [15:0] destination_port, input bytes_t payload);
    send_frame(udp_frame(client_port, destination_port, payload));
  endtask

  // Frames from the board
  //
  // TX_CTL is TX_EN on the rising edge of TXC and TX_EN xor TX_ER on the
  // falling edge. Every frame must have its preamble, a good FCS, at least 12
  // byte times of gap ahead of it, and good checksums in every header.
  wire_frame readout_queue [$];
  bytes_t    register_replies [$];
  real       register_reply_times [$];
  bytes_t    arp_replies [$];
  bytes_t    icmp_replies [$];

  int  frames_received = 0;
  int  frame_errors = 0;
  int  readout_frames = 0;
  longint readout_wire_bytes = 0;
  real first_readout_start = -1.0;
  real last_readout_stop = 0.0;
  real shortest_gap = 1.0e30;

  bit  tx_enable_rise;
  logic [3:0] tx_low;
  real rise_time;
  bit  in_frame = 0;
  real frame_start;
  real previous_stop = -1.0;
  bytes_t collected;

  always @(posedge txc) begin
    tx_enable_rise = tx_ctl;
    tx_low = txd;
    rise_time = $realtime;
  end

  always @(negedge txc) begin
    if (tx_enable_rise) begin
      if (!tx_ctl) frame_error("transmit error (TX_ER) inside a frame");
      if (!in_frame) begin
        in_frame = 1;
        frame_start = rise_time;
        collected.delete();
      end
      collected.push_back({txd, tx_low});
    end else begin
      if (tx_ctl && rise_time > 0.0) frame_error("TX_CTL high on the falling edge outside a frame");
      if (in_frame) begin
        in_frame = 0;
        take_frame(collected, frame_start, rise_time);
      end
    end
  end

  // A reset of the board's Ethernet domain may cut the frame in flight. Errors
  // of frames that end between cut_from and cut_until are counted apart.
  real cut_from = 0.0;
  real cut_until = 0.0;
  int  cut_frames = 0;

  function automatic void frame_error(input string message);
    if ($realtime >= cut_from && $realtime < cut_until) begin
      cut_frames++;
      $display("%t ethernet: frame cut by a reset: %s", $realtime, message);
      return;
    end
    frame_errors++;
    fail({"ethernet: ", message});
  endfunction


  task automatic take_frame(input bytes_t stream, input real start, input real stop);
    bytes_t frame;
    logic [31:0] fcs;
    real gap;

    frames_received++;
    if (previous_stop >= 0.0) begin
      gap = start - previous_stop;
      if (gap < shortest_gap) shortest_gap = gap;
      if (gap < 12.0 * 8000.0 - 1000.0) frame_error($sformatf("interframe gap of %.1f ns", gap / 1000.0));
    end
    previous_stop = stop;

    if (start > pause_from && start < pause_until) begin
      frames_in_pause++;
      frame_error($sformatf("frame started %.3f us into a pause that runs until %.3f us",
                            (start - pause_from) / 1.0e6, pause_until / 1.0e6));
    end

    for (int i = 0; i < 8; i++)
      if (i >= stream.size() || stream[i] != (i == 7 ? 8'hD5 : 8'h55)) begin
        frame_error($sformatf("frame at %.3f us without preamble and SFD", start / 1.0e6));
        return;
      end
    frame = slice(stream, 8, stream.size() - 8);
    if (frame.size() < 64 || frame.size() > 1518) begin
      frame_error($sformatf("frame of %0d bytes", frame.size()));
      return;
    end
    fcs = {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]};
    repeat (4) void'(frame.pop_back());
    if (crc32(frame) != fcs) begin
      frame_error($sformatf("frame at %.3f us with a bad FCS", start / 1.0e6));
      return;
    end
    if (get48(frame, 6) != board_mac) begin
      frame_error($sformatf("frame from MAC %012h, the board is %012h", get48(frame, 6), board_mac));
      return;
    end

    case (get16(frame, 12))
      TYPE_ARP: take_arp(frame);
      TYPE_IPV4: take_ipv4(frame, start, stop);
      default: frame_error($sformatf("frame of type %04h", get16(frame, 12)));
    endcase
  endtask

  function automatic void take_arp(input bytes_t frame);
    if (frame.size() < 42 || get16(frame, 14) != 16'd1 || get16(frame, 16) != TYPE_IPV4
        || frame[18] != 8'd6 || frame[19] != 8'd4 || get16(frame, 20) != 16'd2) begin
      frame_error("ARP frame that is not a reply");
      return;
    end
    if (get48(frame, 0) != host_mac || get48(frame, 32) != host_mac || get32(frame, 38) != host_ip
        || get48(frame, 22) != board_mac || get32(frame, 28) != board_ip) begin
      frame_error("ARP reply with wrong addresses");
      return;
    end
    arp_replies.push_back(slice(frame, 14, 28));
  endfunction

  task automatic take_ipv4(input bytes_t frame, input real start, input real stop);
    bytes_t packet, segment, payload;
    int total;
    logic [15:0] source_port, destination_port;
    wire_frame datagram;

    packet = slice(frame, 14, frame.size() - 14);
    if (packet[0] != 8'h45) begin
      frame_error($sformatf("IPv4 header starts with %02h", packet[0]));
      return;
    end
    total = int'(get16(packet, 2));
    if (total < 28 || total > packet.size()) begin
      frame_error($sformatf("IPv4 total length %0d in a packet of %0d bytes", total, packet.size()));
      return;
    end
    if (ones_sum(packet, 0, 20, 0) != 16'hFFFF) begin
      frame_error("IPv4 header checksum wrong");
      return;
    end
    if ((get16(packet, 6) & 16'h3FFF) != 0) frame_error("IPv4 packet fragmented");
    if (packet[8] == 0) frame_error("IPv4 TTL of zero");
    if (get32(packet, 12) != board_ip) frame_error($sformatf("IPv4 packet from %08h", get32(packet, 12)));
    segment = slice(packet, 20, total - 20);

    if (packet[9] == 8'd1) begin
      if (ones_sum(segment, 0, segment.size(), 0) != 16'hFFFF) frame_error("ICMP checksum wrong");
      else if (get48(frame, 0) != host_mac || get32(packet, 16) != host_ip) frame_error("ICMP reply to another host");
      else icmp_replies.push_back(segment);
      return;
    end
    if (packet[9] != 8'd17) begin
      frame_error($sformatf("IPv4 protocol %0d", packet[9]));
      return;
    end

    if (int'(get16(segment, 4)) != segment.size()) begin
      frame_error($sformatf("UDP length %0d in %0d bytes", get16(segment, 4), segment.size()));
      return;
    end
    if (get16(segment, 6) != 16'h0000) begin
      bytes_t zeroed;
      zeroed = segment;
      zeroed[6] = 8'h00;
      zeroed[7] = 8'h00;
      if (udp_checksum(get32(packet, 12), get32(packet, 16), zeroed) != get16(segment, 6))
        frame_error("UDP checksum wrong");
    end
    source_port = get16(segment, 0);
    destination_port = get16(segment, 2);
    payload = slice(segment, 8, segment.size() - 8);

    if (source_port == REGISTER_PORT) begin
      if (get48(frame, 0) != host_mac || get32(packet, 16) != host_ip || destination_port != client_port)
        frame_error($sformatf("register reply to %012h %08h port %0d", get48(frame, 0), get32(packet, 16),
                              destination_port));
      register_replies.push_back(payload);
      register_reply_times.push_back(stop);
    end else if (source_port == READOUT_SOURCE_PORT) begin
      if (get48(frame, 0) != readout_mac || get32(packet, 16) != readout_ip || destination_port != readout_port)
        frame_error($sformatf("readout datagram to %012h %08h port %0d", get48(frame, 0), get32(packet, 16),
                              destination_port));
      datagram = new;
      datagram.data = payload;
      datagram.start = start;
      datagram.stop = stop;
      readout_queue.push_back(datagram);
      readout_frames++;
      readout_wire_bytes += longint'(frame.size() + 4 + 8 + 12);
      if (first_readout_start < 0.0) first_readout_start = start;
      last_readout_stop = stop;
    end else frame_error($sformatf("UDP datagram from port %0d", source_port));
  endtask

  // ARP and ICMP
  task automatic arp_request(input logic [31:0] target, input real timeout, output bit answered,
                             output logic [47:0] mac);
    bytes_t frame, reply;
    real deadline;
    frame = ethernet_header(48'hFFFF_FFFF_FFFF, host_mac, TYPE_ARP);
    put16(frame, 16'd1);
    put16(frame, TYPE_IPV4);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'd1);
    put48(frame, host_mac);
    put32(frame, host_ip);
    put48(frame, 48'd0);
    put32(frame, target);
    send_frame(frame);
    deadline = $realtime + timeout;
    answered = 0;
    mac = '0;
    while (!answered && $realtime < deadline) begin
      while (arp_replies.size() > 0) begin
        reply = arp_replies.pop_front();
        if (get32(reply, 14) == target) begin
          answered = 1;
          mac = get48(reply, 8);
        end
      end
      if (!answered) #(rx_period);
    end
  endtask

  task automatic ping(input logic [15:0] identifier, input logic [15:0] number, input int length,
                      input real timeout, output bit answered);
    bytes_t message, reply, frame;
    logic [15:0] checksum;
    real deadline;
    message.push_back(8'd8);
    message.push_back(8'd0);
    put16(message, 16'h0000);
    put16(message, identifier);
    put16(message, number);
    for (int i = 0; i < length; i++) message.push_back(8'(i * 7 + number));
    checksum = ~ones_sum(message, 0, message.size(), 0);
    message[2] = checksum[15:8];
    message[3] = checksum[7:0];
    frame = ethernet_header(board_mac, host_mac, TYPE_IPV4);
    append(frame, ipv4_packet(host_ip, board_ip, 8'd1, message));
    send_frame(frame);
    deadline = $realtime + timeout;
    answered = 0;
    while (!answered && $realtime < deadline) begin
      while (icmp_replies.size() > 0) begin
        reply = icmp_replies.pop_front();
        if (reply[0] == 8'd0 && get16(reply, 4) == identifier && get16(reply, 6) == number) begin
          answered = 1;
          if (reply.size() != message.size()) frame_error("echo reply of another length");
          else for (int i = 8; i < reply.size(); i++)
            if (reply[i] != message[i]) begin
              frame_error($sformatf("echo reply differs in byte %0d", i));
              break;
            end
        end
      end
      if (!answered) #(rx_period);
    end
  endtask

  // Pause frames. The pause window for the check is set when the frame has
  // left the host, and a renewal or a zero pause replaces it.

  task automatic send_pause(input logic [15:0] quanta);
    bytes_t frame;
    frame = ethernet_header(48'h0180_C200_0001, host_mac, TYPE_PAUSE);
    put16(frame, 16'h0001);
    put16(frame, quanta);
    send_frame(frame, 0, -1, 1, int'(quanta));
  endtask

  // Register protocol client
  //
  // One request outstanding. A request is sent again with the same number
  // when no reply matches within the time-out, up to attempts times in all.
  // A reply matches when opcode, sequence number and, for ACCESS, the session
  // are those of the request. Anything else is a late copy and is counted.
  logic [31:0] next_sequence = 32'd1000;
  logic [15:0] session = '0;
  bit  synchronized = 0;
  int  attempts = 3;
  int  accesses = 0;
  int  timeouts = 0;
  int  requests = 0;
  int  resends = 0;
  int  late_replies = 0;
  int  unknown_outcomes = 0;
  int  resyncs = 0;

  // Several processes of the testbench share the client, one request at a time
  bit client_busy = 0;

  task automatic claim();
    while (client_busy) @(posedge rxc);
    client_busy = 1;
  endtask

  function automatic void release_client();
    client_busy = 0;
  endfunction

  function automatic bytes_t request_header(input logic [7:0] opcode, input logic [15:0] request_session,
                                            input int count, input logic [31:0] number);
    bytes_t b;
    put16(b, MAGIC);
    b.push_back(VERSION);
    b.push_back(opcode);
    put16(b, request_session);
    b.push_back(8'(count));
    b.push_back(8'h00);
    put32(b, number);
    return b;
  endfunction

  function automatic bytes_t access_request(input logic [15:0] request_session, input logic [31:0] number,
                                            input access_t list [$]);
    bytes_t b;
    b = request_header(ACCESS, request_session, list.size(), number);
    foreach (list[i]) begin
      b.push_back(list[i].op);
      b.push_back(8'h00);
      put16(b, list[i].address);
      put32(b, list[i].data);
      put32(b, list[i].mask);
    end
    return b;
  endfunction

  // Waits for a reply that matches, and discards every other one
  task automatic await_reply(input logic [7:0] opcode, input logic [15:0] request_session,
                             input logic [31:0] number, input real deadline, output bytes_t reply,
                             output bit matched);
    bytes_t candidate;
    matched = 0;
    while (!matched && $realtime < deadline) begin
      while (!matched && register_replies.size() > 0) begin
        candidate = register_replies.pop_front();
        void'(register_reply_times.pop_front());
        if (candidate.size() >= 12 && get16(candidate, 0) == MAGIC && candidate[2] == VERSION
            && candidate[3] == (opcode | REPLY) && get32(candidate, 8) == number
            && (opcode == SYNC || get16(candidate, 4) == request_session)) begin
          matched = 1;
          reply = candidate;
        end else late_replies++;
      end
      if (!matched) #(rx_period);
    end
  endtask

  task automatic exchange(input bytes_t request, input real timeout, output bytes_t reply, output bit matched);
    logic [7:0]  opcode;
    logic [15:0] request_session;
    logic [31:0] number;
    opcode = request[3];
    request_session = get16(request, 4);
    number = get32(request, 8);
    requests++;
    matched = 0;
    // A pause that the host itself sent holds the reply, so an attempt made
    // during it waits for the end of the pause as well.
    for (int attempt = 0; attempt < attempts && !matched; attempt++) begin
      if (attempt > 0) resends++;
      send_udp(REGISTER_PORT, request);
      await_reply(opcode, request_session, number, ($realtime > pause_until ? $realtime : pause_until) + timeout,
                  reply, matched);
    end
  endtask

  // Opens a session. A SYNC reply carries the session and the most accesses
  // per request.
  task automatic sync(input real timeout, output bit opened);
    bytes_t reply;
    bit matched;
    logic [31:0] number;
    number = next_sequence;
    next_sequence++;
    exchange(request_header(SYNC, 16'd0, 0, number), timeout, reply, matched);
    opened = 0;
    if (!matched) return;
    if (reply[7] != OK || reply[6] != 0 || reply.size() != 16 || get16(reply, 12) != 16'(MAX_ACCESSES)
        || get16(reply, 14) != 0)
      fail($sformatf("SYNC reply: status %s, %0d bytes, limit %0d", status_text(reply[7]), reply.size(),
                     get16(reply, 12)));
    else if (get16(reply, 4) == 16'd0) fail("SYNC reply opens session 0");
    else begin
      session = get16(reply, 4);
      synchronized = 1;
      opened = 1;
    end
  endtask

  // Checks the entries of an ACCESS reply against its request and returns
  // them. Execution stops at the first access that does not end ok.
  function automatic void take_results(input access_t list [$], input bytes_t reply, ref result_t results [$]);
    int count;
    result_t entry;
    logic [7:0] status;
    results.delete();
    count = reply[6];
    status = reply[7];
    if (reply.size() != 12 + 8 * count) begin
      fail($sformatf("ACCESS reply of %0d bytes for %0d entries", reply.size(), count));
      return;
    end
    if (status == NOT_SYNCHRONIZED || status == BAD_SEQUENCE || status == BAD_REQUEST) begin
      if (count != 0) fail($sformatf("%s reply with %0d entries", status_text(status), count));
      return;
    end
    // An error on the last access leaves a full list, so only ok needs every entry
    if (count == 0 || count > list.size() || (status == OK && count != list.size()))
      fail($sformatf("ACCESS reply %s with %0d entries for %0d accesses", status_text(status), count, list.size()));
    for (int i = 0; i < count; i++) begin
      entry = {reply[12 + 8 * i], reply[13 + 8 * i], get16(reply, 14 + 8 * i), get32(reply, 16 + 8 * i)};
      results.push_back(entry);
      if (i >= list.size()) continue;
      if (entry.op != list[i].op || entry.address != list[i].address)
        fail($sformatf("reply entry %0d is %02h %04h for %02h %04h", i, entry.op, entry.address, list[i].op,
                       list[i].address));
      if (i < count - 1 && entry.status != OK)
        fail($sformatf("reply entry %0d ends %s but execution went on", i, status_text(entry.status)));
      if (i == count - 1 && entry.status != status)
        fail($sformatf("reply status %s, last entry %s", status_text(status), status_text(entry.status)));
      if (entry.data != 0 && (entry.status != OK || entry.op == OP_WRITE))
        fail($sformatf("reply entry %0d (%s, op %02h) carries data %08h", i, status_text(entry.status),
                       entry.op, entry.data));
    end
  endfunction

  // A request of 1 to 64 accesses. The status is the reply's, or NO_REPLY.
  // A bad-sequence answer means nothing ran, so the client opens a new
  // session and sends the accesses again under a new number. After
  // not-synchronized the outcome is unknown: the client reports it and only
  // opens a new session.
  task automatic request(input access_t list [$], input real timeout, output result_t results [$],
                         output logic [7:0] status);
    results.delete();
    status = NO_REPLY;
    if (list.size() < 1 || list.size() > MAX_ACCESSES) $fatal(1, "request of %0d accesses", list.size());
    claim();
    request_body(list, timeout, results, status);
    release_client();
  endtask

  task automatic request_body(input access_t list [$], input real timeout, ref result_t results [$],
                              ref logic [7:0] status);
    bytes_t reply;
    bit matched, opened;
    logic [31:0] number;

    for (int round = 0; round < 2; round++) begin
      if (!synchronized) begin
        sync(timeout, opened);
        if (!opened) return;
      end
      number = next_sequence;
      next_sequence++;
      exchange(access_request(session, number, list), timeout, reply, matched);
      if (!matched) return;
      status = reply[7];
      take_results(list, reply, results);
      if (status == BAD_SEQUENCE) begin
        synchronized = 0;
        resyncs++;
        continue;
      end
      if (status == NOT_SYNCHRONIZED) begin
        synchronized = 0;
        unknown_outcomes++;
      end
      return;
    end
  endtask

  // One access in the codes of the old register host: 0 done, 1 bad address,
  // 2 domain error, 3 aborted or unknown outcome, 4 bad request, 7 no reply.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input real timeout, output logic [31:0] read_data, output logic [2:0] status);
    access_t list [$];
    result_t results [$];
    logic [7:0] code;
    accesses++;
    list.push_back('{write ? OP_WRITE : OP_READ, address, write ? data : 32'd0, 32'd0});
    request(list, timeout, results, code);
    read_data = results.size() > 0 ? results[0].data : 32'd0;
    case (code)
      OK:               status = 3'd0;
      BAD_ADDRESS:      status = 3'd1;
      DOMAIN_ERROR:     status = 3'd2;
      ABORTED:          status = 3'd3;
      NOT_SYNCHRONIZED: status = 3'd3;
      BAD_REQUEST:      status = 3'd4;
      default:          status = 3'd7;
    endcase
    if (status == 3'd7) timeouts++;
  endtask

  task automatic modify(input logic [15:0] address, input logic [31:0] data, input logic [31:0] mask,
                        input real timeout, output logic [31:0] old, output logic [7:0] status);
    access_t list [$];
    result_t results [$];
    accesses++;
    list.push_back('{OP_RMW, address, data, mask});
    request(list, timeout, results, status);
    old = results.size() > 0 ? results[0].data : 32'd0;
    if (status == NO_REPLY) timeouts++;
  endtask

endmodule
