// Receive frame handling in the Ethernet domain.
//
// Every byte of a frame is parsed as it comes out of the receive FIFO: fields
// are taken at fixed offsets, the IP header, ICMP and UDP checksums are summed
// on the fly, and the payload of a register request or an echo request is
// written to its buffer while it passes. Nothing is acted on until the last
// byte has brought the FCS verdict and the sums have been folded, four cycles
// later. A buffer that is still in use when a frame starts is left alone and
// that frame is dropped.
module ethernet_receive (
  input  logic        clk,
  input  logic        rst,

  input  logic        receive_rst,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_last,
  input  logic        frame_good,

  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  // Register protocol requests
  output logic        request_valid,
  output logic [10:0] request_length,
  output logic [47:0] request_mac,
  output logic [31:0] request_ip,
  output logic [15:0] request_port,
  input  logic [10:0] request_address,
  output logic [7:0]  request_byte,
  input  logic        request_done,
  output logic [47:0] request_to_mac,
  output logic [31:0] request_to_ip,

  // ARP requests to answer
  output logic        arp_pending,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,
  input  logic        arp_sent,

  // Echo requests to answer
  output logic        echo_pending,
  output logic [47:0] echo_mac,
  output logic [31:0] echo_ip,
  output logic [10:0] echo_length,
  output logic [15:0] echo_checksum,
  input  logic [10:0] echo_address,
  output logic [7:0]  echo_byte,
  input  logic        echo_sent,

  // Pause frames and drops
  output logic        pause_received,
  output logic [15:0] pause_quanta,
  output logic        frame_dropped
);

  import ethernet_pkg::*;

  // Byte position in the frame, from the first byte of the destination. The
  // fields are found with a one-hot copy of the first 42 positions and with
  // region flags, because comparators on the position were too slow.
  logic [10:0] position;
  logic [41:0] at;
  logic [23:0] recent;
  logic [15:0] word16;
  logic [31:0] word32;

  assign word16 = {recent[7:0], byte_data};
  assign word32 = {recent[23:0], byte_data};

  always_ff @(posedge clk)
    if (rst || receive_rst) begin
      position <= '0;
      at       <= 42'd1;
    end else if (byte_valid) begin
      recent <= word32[23:0];
      if (byte_last) begin
        position <= '0;
        at       <= 42'd1;
      end else begin
        if (position != 11'd2047) position <= position + 11'd1;
        at <= {at[40:0], 1'b0};
      end
    end

  // Header fields
  logic        to_us, to_broadcast, to_pause_group;
  logic [47:0] own_mac_shift, group_shift;
  logic [47:0] source_mac;
  logic        type_ipv4, type_arp, type_control;
  logic        ip_plain, ip_for_us, ip_icmp, ip_udp;
  logic [15:0] ip_total, ip_udp_length;
  logic [10:0] ip_last, ip_fcs_last;
  logic [31:0] source_ip;
  logic [15:0] source_port, udp_length;
  logic        to_register_port, udp_length_good;
  logic        udp_checksum_used;
  logic        echo_request;
  logic [15:0] received_checksum;
  logic        arp_header_good, arp_request, arp_for_us;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic        pause_opcode;
  logic [15:0] quanta;

  // Destination bytes are compared in one cycle and the results gathered in
  // the next. The expected bytes are reloaded between frames, so a new address
  // applies to the next frame.
  logic destination_compared, destination_first;
  logic own_match, broadcast_match, group_match;

  always_ff @(posedge clk) begin
    if (byte_valid && |at[5:0]) begin
      own_mac_shift <= {own_mac_shift[39:0], 8'h00};
      group_shift   <= {group_shift[39:0], 8'h00};
    end else if (at[0]) begin
      own_mac_shift <= own_mac;
      group_shift   <= PAUSE_GROUP;
    end

    destination_compared <= byte_valid && |at[5:0];
    destination_first    <= at[0];
    own_match            <= byte_data == own_mac_shift[47:40];
    broadcast_match      <= byte_data == 8'hFF;
    group_match          <= byte_data == group_shift[47:40];

    if (destination_compared) begin
      to_us          <= own_match && (destination_first || to_us);
      to_broadcast   <= broadcast_match && (destination_first || to_broadcast);
      to_pause_group <= group_match && (destination_first || to_pause_group);
    end
  end

  always_ff @(posedge clk)
    if (byte_valid) begin
      if (at[7])  source_mac[47:32] <= word16;
      if (at[11]) source_mac[31:0]  <= word32;
      if (at[13]) begin
        type_ipv4    <= word16 == TYPE_IPV4;
        type_arp     <= word16 == TYPE_ARP;
        type_control <= word16 == TYPE_MAC_CONTROL;
      end
      if (at[14]) ip_plain     <= byte_data == 8'h45;
      if (at[15]) pause_opcode <= word16 == 16'h0001;
      if (at[17]) begin
        ip_total        <= word16;
        quanta          <= word16;
        arp_header_good <= word32 == 32'h0001_0800;
      end
      if (at[18]) begin
        ip_udp_length <= ip_total - 16'd20;
        ip_last     <= ip_total[10:0] + 11'd13;
        ip_fcs_last <= ip_total[10:0] + 11'd16;
        if (ip_total > 16'd1500 || ip_total < 16'd28) ip_plain <= 1'b0;
      end
      if (at[21]) begin
        if (word16[13:0] != 0) ip_plain <= 1'b0;
        arp_request <= word32 == 32'h0604_0001;
      end
      if (at[23]) begin
        ip_icmp               <= byte_data == 8'd1;
        ip_udp                <= byte_data == 8'd17;
        arp_sender_mac[47:32] <= word16;
      end
      if (at[27]) arp_sender_mac[31:0] <= word32;
      if (at[29]) source_ip            <= word32;
      if (at[31]) arp_sender_ip        <= word32;
      if (at[33]) ip_for_us            <= word32 == own_ip;
      if (at[34]) echo_request         <= byte_data == 8'h08;
      if (at[35]) begin
        source_port <= word16;
        if (byte_data != 8'h00) echo_request <= 1'b0;
      end
      if (at[37]) begin
        to_register_port  <= word16 == REGISTER_PORT;
        received_checksum <= word16;
      end
      if (at[39]) udp_length <= word16;
      if (at[40]) udp_length_good <= udp_length >= 16'd8 && udp_length == ip_udp_length;
      if (at[41]) begin
        udp_checksum_used <= word16 != 0;
        arp_for_us        <= word32 == own_ip;
      end
    end

  // Regions and lengths, each flag describing the byte now at the input
  logic in_ip_header, in_addresses, in_payload, in_request;
  logic ip_complete, minimum_reached, oversize;

  always_ff @(posedge clk)
    if (rst || receive_rst) begin
      in_ip_header    <= 1'b0;
      in_addresses    <= 1'b0;
      in_payload      <= 1'b0;
      in_request      <= 1'b0;
      ip_complete     <= 1'b0;
      minimum_reached <= 1'b0;
      oversize        <= 1'b0;
    end else if (byte_valid) begin
      if (at[13]) in_ip_header <= 1'b1;
      if (at[33]) in_ip_header <= 1'b0;
      if (at[25]) in_addresses <= 1'b1;
      if (at[33]) in_addresses <= 1'b0;
      if (at[33]) in_payload   <= 1'b1;
      if (at[41]) in_request   <= in_payload;
      if (in_payload && position == ip_last) begin
        in_payload <= 1'b0;
        in_request <= 1'b0;
      end
      if (position == ip_fcs_last && !at[0]) ip_complete <= 1'b1;
      if (position == 11'd62)   minimum_reached <= 1'b1;
      if (position == 11'd1517) oversize        <= 1'b1;
      if (byte_last) begin
        in_ip_header    <= 1'b0;
        in_addresses    <= 1'b0;
        in_payload      <= 1'b0;
        in_request      <= 1'b0;
        ip_complete     <= 1'b0;
        minimum_reached <= 1'b0;
        oversize        <= 1'b0;
      end
    end

  // Checksums, summed as 16-bit words of the IP header, the addresses and the IP payload
  logic [16:0] header_sum;
  logic [18:0] address_sum;
  logic [25:0] payload_sum;
  logic [15:0] addend;

  assign addend = position[0] ? {8'h00, byte_data} : {byte_data, 8'h00};

  always_ff @(posedge clk)
    if (byte_valid) begin
      if (at[0]) begin
        header_sum  <= '0;
        address_sum <= '0;
        payload_sum <= '0;
      end else begin
        if (in_ip_header) header_sum  <= 17'(header_sum[15:0] + header_sum[16] + addend);
        if (in_addresses) address_sum <= address_sum + 19'(addend);
        if (in_payload)   payload_sum <= payload_sum + 26'(addend);
      end
    end

  // The echo buffer is claimed at the first byte, so a buffer freed mid-frame
  // stays out of that frame. Register requests go into a ring of 2,048 bytes
  // with up to 16 requests queued, and a request is given room before its
  // first payload byte once its UDP length is known.
  localparam int QUEUE = 16;

  logic        echo_free, request_free;
  logic [10:0] ring_tail;
  logic [11:0] ring_used;
  logic [4:0]  queue_count;
  logic [3:0]  queue_head, queue_tail;
  logic [10:0] payload_length;

  assign payload_length = udp_length[10:0] - 11'd8;

  always_ff @(posedge clk)
    if (rst) begin
      request_free <= 1'b0;
      echo_free    <= 1'b0;
    end else if (byte_valid) begin
      if (at[0])  echo_free    <= !echo_pending;
      if (at[0])  request_free <= 1'b0;
      if (at[40]) request_free <= queue_count != 5'(QUEUE) && 12'd2048 - ring_used >= 12'(payload_length);
    end

  logic [7:0]  request_buffer [2048];
  logic [7:0]  echo_buffer [2048];
  logic [10:0] request_index, echo_index;

  always_ff @(posedge clk)
    if (byte_valid) begin
      if (at[33]) echo_index <= '0;
      else        echo_index <= echo_index + 11'd1;
      if (at[41]) request_index <= '0;
      else        request_index <= request_index + 11'd1;
    end

  // The start of the oldest request is registered, a cycle after the queue
  // changes, which is before the engine can ask for a byte of it.
  logic [10:0] queue_start [QUEUE];
  logic [10:0] head_start;

  always_ff @(posedge clk) begin
    head_start <= queue_start[queue_head];
    if (byte_valid && request_free && in_request)
      request_buffer[ring_tail + request_index] <= byte_data;
    request_byte <= request_buffer[head_start + request_address];
  end

  always_ff @(posedge clk) begin
    if (byte_valid && echo_free && in_payload)
      echo_buffer[echo_index] <= byte_data;
    echo_byte <= echo_buffer[echo_address];
  end

  // Verdict at the last byte, before the sums are folded
  typedef enum logic [2:0] {KIND_NONE, KIND_ARP, KIND_ECHO, KIND_REQUEST, KIND_PAUSE} kind_t;

  kind_t kind, finish_kind;
  logic  length_good, is_ipv4;

  assign is_ipv4     = type_ipv4 && to_us && ip_plain && ip_for_us && ip_complete;
  assign length_good = frame_good && minimum_reached && !oversize;

  always_comb begin
    kind = KIND_NONE;
    if (type_arp && (to_us || to_broadcast) && arp_header_good && arp_request && arp_for_us)
      kind = KIND_ARP;
    else if (type_control && (to_us || to_pause_group) && pause_opcode)
      kind = KIND_PAUSE;
    else if (is_ipv4 && ip_icmp && echo_request)
      kind = KIND_ECHO;
    else if (is_ipv4 && ip_udp && to_register_port && udp_length_good)
      kind = KIND_REQUEST;
    if (!length_good) kind = KIND_NONE;
  end

  // Folding the sums
  logic [2:0]  finish_step;
  logic [26:0] udp_raw;
  logic [25:0] icmp_raw;
  logic [16:0] header_raw;
  logic [16:0] udp_fold, icmp_fold;
  logic [15:0] header_total;
  logic        header_good, udp_good, icmp_good;
  logic        request_slot, echo_slot;

  always_ff @(posedge clk)
    if (rst) begin
      finish_step <= '0;
    end else begin
      finish_step <= {finish_step[1:0], byte_valid && byte_last};
      if (byte_valid && byte_last) begin
        finish_kind  <= kind;
        request_slot <= request_free;
        echo_slot    <= echo_free;
      end
    end

  always_ff @(posedge clk) begin
    udp_raw      <= 27'(payload_sum) + 27'(address_sum) + 27'(udp_length) + 27'd17;
    icmp_raw     <= payload_sum;
    header_raw   <= header_sum;
    udp_fold     <= 17'(udp_raw[15:0]) + 17'(udp_raw[26:16]);
    icmp_fold    <= 17'(icmp_raw[15:0]) + 17'(icmp_raw[25:16]);
    header_total <= header_raw[15:0] + 16'(header_raw[16]);
    header_good  <= header_total == 16'hFFFF;
    udp_good     <= 16'(udp_fold[15:0] + 16'(udp_fold[16])) == 16'hFFFF;
    icmp_good    <= 16'(icmp_fold[15:0] + 16'(icmp_fold[16])) == 16'hFFFF;
  end

  // Verdict, registered before it fans out to the outputs
  logic accepted;
  logic take_arp, take_pause, take_echo, take_request, drop;

  always_comb begin
    accepted = 1'b0;
    case (finish_kind)
      KIND_ARP:     accepted = !arp_pending;
      KIND_PAUSE:   accepted = 1'b1;
      KIND_ECHO:    accepted = header_good && icmp_good && echo_slot;
      KIND_REQUEST: accepted = header_good && (!udp_checksum_used || udp_good) && request_slot;
      default:      accepted = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    take_arp     <= finish_step[2] && accepted && finish_kind == KIND_ARP;
    take_pause   <= finish_step[2] && accepted && finish_kind == KIND_PAUSE;
    take_echo    <= finish_step[2] && accepted && finish_kind == KIND_ECHO;
    take_request <= finish_step[2] && accepted && finish_kind == KIND_REQUEST;
    drop         <= finish_step[2] && !accepted;
  end

  // RFC 1624 update of the checksum for type 8 becoming type 0
  logic [15:0] inverted_checksum;
  logic [16:0] echo_sum;
  logic [15:0] echo_reply_checksum;

  assign inverted_checksum = ~received_checksum;

  always_ff @(posedge clk) begin
    echo_sum            <= {1'b0, inverted_checksum} + 17'h0F7FF;
    echo_reply_checksum <= ~(echo_sum[15:0] + 16'(echo_sum[16]));
  end

  always_ff @(posedge clk)
    if (rst) begin
      arp_pending    <= 1'b0;
      echo_pending   <= 1'b0;
      pause_received <= 1'b0;
      frame_dropped  <= 1'b0;
    end else begin
      pause_received <= 1'b0;

      if (arp_sent)     arp_pending   <= 1'b0;
      if (echo_sent)    echo_pending  <= 1'b0;

      frame_dropped <= drop;

      if (take_arp) begin
        arp_pending <= 1'b1;
        arp_mac     <= arp_sender_mac;
        arp_ip      <= arp_sender_ip;
      end

      if (take_pause) begin
        pause_received <= 1'b1;
        pause_quanta   <= quanta;
      end

      if (take_echo) begin
        echo_pending  <= 1'b1;
        echo_mac      <= source_mac;
        echo_ip       <= source_ip;
        echo_length   <= ip_total[10:0] - 11'd20;
        echo_checksum <= echo_reply_checksum;
      end

    end

  // Request queue. The engine sees the oldest request, and the addresses that
  // request was sent to are kept for its reply when the engine lets it go.
  logic [10:0] queue_length [QUEUE];
  logic [47:0] queue_mac [QUEUE];
  logic [31:0] queue_ip [QUEUE];
  logic [15:0] queue_port [QUEUE];
  logic [47:0] queue_to_mac [QUEUE];
  logic [31:0] queue_to_ip [QUEUE];

  always_ff @(posedge clk)
    if (take_request) begin
      queue_start[queue_tail]  <= ring_tail;
      queue_length[queue_tail] <= payload_length;
      queue_mac[queue_tail]    <= source_mac;
      queue_ip[queue_tail]     <= source_ip;
      queue_port[queue_tail]   <= source_port;
      queue_to_mac[queue_tail] <= own_mac;
      queue_to_ip[queue_tail]  <= own_ip;
    end

  always_ff @(posedge clk)
    if (rst) begin
      ring_tail   <= '0;
      ring_used   <= '0;
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      if (take_request) begin
        ring_tail  <= ring_tail + payload_length;
        queue_tail <= queue_tail + 4'd1;
      end
      if (request_done && queue_count != 0) begin
        queue_head     <= queue_head + 4'd1;
        request_to_mac <= queue_to_mac[queue_head];
        request_to_ip  <= queue_to_ip[queue_head];
      end
      ring_used   <= ring_used + (take_request ? 12'(payload_length) : 12'd0)
                               - (request_done && queue_count != 0 ? 12'(queue_length[queue_head]) : 12'd0);
      queue_count <= queue_count + 5'(take_request) - 5'(request_done && queue_count != 0);
    end

  assign request_valid  = queue_count != 0;
  assign request_length = queue_length[queue_head];
  assign request_mac    = queue_mac[queue_head];
  assign request_ip     = queue_ip[queue_head];
  assign request_port   = queue_port[queue_head];

endmodule
