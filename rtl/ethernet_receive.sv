// Receive frame handling in the Ethernet domain.
//
// Every byte of a frame is parsed as it comes out of the receive FIFO: fields
// are taken at fixed offsets, the IP header, ICMP and UDP checksums are summed
// on the fly, and the payload of a register request or an echo request is
// written to its buffer while it passes. Nothing is acted on until the last
// byte has brought the FCS verdict and the sums have been folded three cycles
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

  // Byte position in the frame, from the first byte of the destination
  logic [10:0] position;
  logic        long_frame;
  logic [23:0] recent;
  logic [15:0] word16;
  logic [31:0] word32;

  assign word16 = {recent[7:0], byte_data};
  assign word32 = {recent[23:0], byte_data};

  always_ff @(posedge clk)
    if (rst || receive_rst) begin
      position   <= '0;
      long_frame <= 1'b0;
    end else if (byte_valid) begin
      recent <= word32[23:0];
      if (byte_last) begin
        position   <= '0;
        long_frame <= 1'b0;
      end else if (position == 11'd2047) begin
        long_frame <= 1'b1;
      end else begin
        position <= position + 11'd1;
      end
    end

  // Header fields
  logic        to_us, to_broadcast, to_pause_group;
  logic [47:0] source_mac;
  logic [15:0] ethertype;
  logic        ip_plain, ip_for_us;
  logic [15:0] ip_total;
  logic [10:0] ip_end;
  logic [7:0]  protocol;
  logic [31:0] source_ip;
  logic [15:0] source_port, destination_port, udp_length;
  logic        udp_checksum_used;
  logic        echo_request;
  logic [15:0] received_checksum;
  logic        arp_header_good, arp_request, arp_for_us;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic        pause_opcode;
  logic [15:0] quanta;

  logic [7:0] own_mac_byte, group_byte;

  always_comb begin
    own_mac_byte = 8'h00;
    group_byte   = 8'h00;
    for (int i = 0; i < 6; i++)
      if (position == 11'(i)) begin
        own_mac_byte = own_mac[47 - 8*i -: 8];
        group_byte   = PAUSE_GROUP[47 - 8*i -: 8];
      end
  end

  always_ff @(posedge clk)
    if (byte_valid) begin
      if (position == 0) begin
        to_us          <= byte_data == own_mac_byte;
        to_broadcast   <= byte_data == 8'hFF;
        to_pause_group <= byte_data == group_byte;
      end else if (position < 6) begin
        if (byte_data != own_mac_byte) to_us <= 1'b0;
        if (byte_data != 8'hFF)        to_broadcast <= 1'b0;
        if (byte_data != group_byte)   to_pause_group <= 1'b0;
      end

      case (position)
        11'd7:  source_mac[47:32] <= word16;
        11'd11: source_mac[31:0]  <= word32;
        11'd13: ethertype         <= word16;
        11'd14: ip_plain          <= byte_data == 8'h45;
        11'd15: pause_opcode      <= word16 == 16'h0001;
        11'd17: begin
          ip_total        <= word16;
          quanta          <= word16;
          arp_header_good <= word32 == 32'h0001_0800;
        end
        11'd18: ip_end <= ip_total[10:0] + 11'd14;
        11'd21: begin
          if (word16[13:0] != 0 || ip_total > 16'd1500 || ip_total < 16'd28) ip_plain <= 1'b0;
          arp_request <= word32 == 32'h0604_0001;
        end
        11'd23: begin
          protocol                <= byte_data;
          arp_sender_mac[47:32]   <= word16;
        end
        11'd27: arp_sender_mac[31:0] <= word32;
        11'd29: source_ip            <= word32;
        11'd31: arp_sender_ip        <= word32;
        11'd33: ip_for_us            <= word32 == own_ip;
        11'd34: echo_request         <= byte_data == 8'h08;
        11'd35: begin
          source_port <= word16;
          if (byte_data != 8'h00) echo_request <= 1'b0;
        end
        11'd37: begin
          destination_port  <= word16;
          received_checksum <= word16;
        end
        11'd39: udp_length        <= word16;
        11'd41: begin
          udp_checksum_used <= word16 != 0;
          arp_for_us        <= word32 == own_ip;
        end
        default: ;
      endcase
    end

  // Checksums, summed as 16-bit words of the IP header, the addresses and the IP payload
  logic [16:0] header_sum;
  logic [18:0] address_sum;
  logic [25:0] payload_sum;
  logic [15:0] addend;

  assign addend = position[0] ? {8'h00, byte_data} : {byte_data, 8'h00};

  always_ff @(posedge clk)
    if (byte_valid) begin
      if (position == 0) begin
        header_sum  <= '0;
        address_sum <= '0;
        payload_sum <= '0;
      end else begin
        if (position >= 14 && position < 34) header_sum  <= 17'(header_sum[15:0] + header_sum[16] + addend);
        if (position >= 26 && position < 34) address_sum <= address_sum + 19'(addend);
        if (position >= 34 && position < ip_end) payload_sum <= payload_sum + 26'(addend);
      end
    end

  // Buffers are claimed at the first byte, so a buffer freed mid-frame stays out of that frame
  logic request_free, echo_free;

  always_ff @(posedge clk)
    if (rst) begin
      request_free <= 1'b0;
      echo_free    <= 1'b0;
    end else if (byte_valid && position == 0) begin
      request_free <= !request_valid;
      echo_free    <= !echo_pending;
    end

  logic [7:0] request_buffer [2048];
  logic [7:0] echo_buffer [2048];
  logic [10:0] payload_index, echo_index;

  assign payload_index = position - 11'd42;
  assign echo_index    = position - 11'd34;

  always_ff @(posedge clk) begin
    if (byte_valid && request_free && position >= 42 && position < ip_end)
      request_buffer[payload_index] <= byte_data;
    request_byte <= request_buffer[request_address];
  end

  always_ff @(posedge clk) begin
    if (byte_valid && echo_free && position >= 34 && position < ip_end)
      echo_buffer[echo_index] <= byte_data;
    echo_byte <= echo_buffer[echo_address];
  end

  // Verdict at the last byte, before the sums are folded
  typedef enum logic [2:0] {KIND_NONE, KIND_ARP, KIND_ECHO, KIND_REQUEST, KIND_PAUSE} kind_t;

  kind_t       kind, finish_kind;
  logic        length_good, is_ipv4;
  logic [10:0] frame_bytes;

  assign frame_bytes = position + 11'd1;
  assign is_ipv4     = ethertype == TYPE_IPV4 && to_us && ip_plain && ip_for_us
                    && 12'(frame_bytes) >= 12'(ip_end) + 12'd4;
  assign length_good = frame_good && !long_frame && frame_bytes >= 11'd64 && frame_bytes <= 11'd1518;

  always_comb begin
    kind = KIND_NONE;
    if (ethertype == TYPE_ARP && (to_us || to_broadcast) && arp_header_good && arp_request && arp_for_us)
      kind = KIND_ARP;
    else if (ethertype == TYPE_MAC_CONTROL && (to_us || to_pause_group) && pause_opcode)
      kind = KIND_PAUSE;
    else if (is_ipv4 && protocol == 8'd1 && echo_request)
      kind = KIND_ECHO;
    else if (is_ipv4 && protocol == 8'd17 && destination_port == REGISTER_PORT
             && udp_length >= 16'd8 && udp_length == ip_total - 16'd20)
      kind = KIND_REQUEST;
    if (!length_good) kind = KIND_NONE;
  end

  // Folding the sums
  logic [1:0]  finish_step;
  logic [26:0] udp_raw;
  logic [25:0] icmp_raw;
  logic [16:0] header_raw;
  logic [16:0] udp_fold, icmp_fold;
  logic [15:0] udp_total, icmp_total, header_total;
  logic        request_slot, echo_slot;

  always_ff @(posedge clk)
    if (rst) begin
      finish_step <= '0;
    end else begin
      finish_step <= {finish_step[0], byte_valid && byte_last};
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
  end

  assign udp_total  = udp_fold[15:0] + 16'(udp_fold[16]);
  assign icmp_total = icmp_fold[15:0] + 16'(icmp_fold[16]);

  // Actions
  logic header_good, accepted;

  assign header_good = header_total == 16'hFFFF;

  always_comb begin
    accepted = 1'b0;
    case (finish_kind)
      KIND_ARP:     accepted = !arp_pending;
      KIND_PAUSE:   accepted = 1'b1;
      KIND_ECHO:    accepted = header_good && icmp_total == 16'hFFFF && echo_slot;
      KIND_REQUEST: accepted = header_good && (!udp_checksum_used || udp_total == 16'hFFFF) && request_slot;
      default:      accepted = 1'b0;
    endcase
  end

  // RFC 1624 update of the checksum for type 8 becoming type 0
  logic [15:0] inverted_checksum;
  logic [16:0] echo_sum;

  assign inverted_checksum = ~received_checksum;
  assign echo_sum          = {1'b0, inverted_checksum} + 17'h0F7FF;

  always_ff @(posedge clk)
    if (rst) begin
      request_valid  <= 1'b0;
      arp_pending    <= 1'b0;
      echo_pending   <= 1'b0;
      pause_received <= 1'b0;
      frame_dropped  <= 1'b0;
    end else begin
      pause_received <= 1'b0;
      frame_dropped  <= 1'b0;

      if (request_done) request_valid <= 1'b0;
      if (arp_sent)     arp_pending   <= 1'b0;
      if (echo_sent)    echo_pending  <= 1'b0;

      if (finish_step[1]) begin
        frame_dropped <= !accepted;
        if (accepted)
          case (finish_kind)
            KIND_ARP: begin
              arp_pending <= 1'b1;
              arp_mac     <= arp_sender_mac;
              arp_ip      <= arp_sender_ip;
            end
            KIND_PAUSE: begin
              pause_received <= 1'b1;
              pause_quanta   <= quanta;
            end
            KIND_ECHO: begin
              echo_pending  <= 1'b1;
              echo_mac      <= source_mac;
              echo_ip       <= source_ip;
              echo_length   <= ip_total[10:0] - 11'd20;
              echo_checksum <= ~(echo_sum[15:0] + 16'(echo_sum[16]));
            end
            KIND_REQUEST: begin
              request_valid  <= 1'b1;
              request_length <= udp_length[10:0] - 11'd8;
              request_mac    <= source_mac;
              request_ip     <= source_ip;
              request_port   <= source_port;
              request_to_mac <= own_mac;
              request_to_ip  <= own_ip;
            end
            default: ;
          endcase
      end
    end

endmodule
