// Frame transmitter with its arbiter, header builder, FCS and RGMII output cells.
//
// When the transmitter is idle and no pause runs, it picks the first waiting
// source in the order ARP reply, echo reply, register reply, readout datagram,
// and latches that frame's addresses and lengths. The header is built byte by
// byte from the latched fields while the payload comes from the source's
// buffer one cycle after its address, so every byte passes a position stage
// and a merge stage before the output register. Frames are padded to 60 bytes,
// get their FCS, and are followed by a 12-byte gap.
module ethernet_transmit (
  input  logic        clk,
  input  logic        clk_90,
  input  logic        rst,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_txc,

  input  logic        paused,
  input  logic        request_waiting,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic [47:0] dest_mac,
  input  logic [31:0] dest_ip,
  input  logic [15:0] dest_port,

  input  logic        arp_pending,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_sent,

  input  logic        echo_pending,
  input  logic [47:0] echo_mac,
  input  logic [31:0] echo_ip,
  input  logic [10:0] echo_length,
  input  logic [15:0] echo_checksum,
  output logic [10:0] echo_address,
  input  logic [7:0]  echo_byte,
  output logic        echo_sent,

  input  logic        reply_valid,
  input  logic [9:0]  reply_length,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  input  logic [47:0] reply_from_mac,
  input  logic [31:0] reply_from_ip,
  output logic [9:0]  reply_address,
  input  logic [7:0]  reply_byte,
  output logic        reply_sent,

  input  logic        slot_ready,
  input  logic [9:0]  slot_words,
  input  logic [31:0] slot_event,
  output logic [8:0]  slot_address,
  input  logic [31:0] slot_word,
  output logic        slot_sent
);

  import ethernet_pkg::*;

  typedef enum logic [1:0] {KIND_ARP, KIND_ECHO, KIND_REPLY, KIND_READOUT} kind_t;
  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, CHECK, GAP} phase_t;

  // Fields of the frame being sent
  kind_t       kind;
  logic [47:0] frame_dest_mac, frame_src_mac;
  logic [31:0] frame_src_ip, frame_dest_ip;
  logic [15:0] frame_ip_total, frame_src_port, frame_dest_port, frame_udp_length;
  logic [7:0]  frame_protocol;
  logic [31:0] frame_sequence, frame_event;
  logic [10:0] header_end, data_end, frame_last;
  logic [15:0] ip_checksum;
  logic [31:0] sequence_number;

  // Position stage
  phase_t      phase;
  logic [3:0]  count;
  logic [10:0] position;
  logic [11:0] data_index;

  logic [10:0] reply_end, echo_end, readout_end;
  logic [11:0] readout_bytes;

  assign reply_end     = 11'd42 + 11'(reply_length);
  assign echo_end      = 11'd34 + echo_length;
  assign readout_bytes = {slot_words, 2'b00};
  assign readout_end   = 11'd50 + readout_bytes[10:0];

  // The source is chosen a cycle ahead, because the start loads most of the
  // frame fields. Readout datagrams wait while a register request is queued,
  // so that its reply is not held behind them. A source never withdraws before it is sent, so the choice is
  // stale only in the cycles after a send, which the gap covers.
  logic choose_arp, choose_echo, choose_reply, choose_readout, chosen;

  always_ff @(posedge clk) begin
    choose_arp     <= !rst && arp_pending;
    choose_echo    <= !rst && !arp_pending && echo_pending;
    choose_reply   <= !rst && !arp_pending && !echo_pending && reply_valid;
    choose_readout <= !rst && !arp_pending && !echo_pending && !reply_valid && slot_ready && !request_waiting;
    chosen         <= !rst && (arp_pending || echo_pending || reply_valid || (slot_ready && !request_waiting));
  end

  always_ff @(posedge clk)
    if (rst) begin
      phase           <= IDLE;
      count           <= '0;
      arp_sent        <= 1'b0;
      echo_sent       <= 1'b0;
      reply_sent      <= 1'b0;
      slot_sent       <= 1'b0;
      sequence_number <= '0;
    end else begin
      arp_sent   <= 1'b0;
      echo_sent  <= 1'b0;
      reply_sent <= 1'b0;
      slot_sent  <= 1'b0;

      case (phase)
        // The fields follow the chosen source in every idle cycle, so the
        // start itself only moves the phase.
        IDLE: begin
          if (chosen && !paused) phase <= PREAMBLE;
          count <= '0;

          frame_src_mac    <= own_mac;
          frame_src_ip     <= own_ip;
          frame_src_port   <= REGISTER_PORT;
          frame_sequence   <= sequence_number;
          frame_event      <= slot_event;
          if (choose_arp) begin
            kind           <= KIND_ARP;
            frame_dest_mac <= arp_mac;
            frame_dest_ip  <= arp_ip;
            header_end     <= 11'd42;
            data_end       <= 11'd42;
          end
          if (choose_echo) begin
            kind             <= KIND_ECHO;
            frame_dest_mac   <= echo_mac;
            frame_dest_ip    <= echo_ip;
            frame_ip_total   <= 16'd20 + 16'(echo_length);
            frame_protocol   <= 8'd1;
            frame_src_port   <= 16'h0000;
            frame_dest_port  <= echo_checksum;
            header_end       <= 11'd38;
            data_end         <= echo_end;
          end
          if (choose_reply) begin
            kind             <= KIND_REPLY;
            frame_dest_mac   <= reply_mac;
            frame_dest_ip    <= reply_ip;
            frame_src_mac    <= reply_from_mac;
            frame_src_ip     <= reply_from_ip;
            frame_ip_total   <= 16'd28 + 16'(reply_length);
            frame_udp_length <= 16'd8 + 16'(reply_length);
            frame_protocol   <= 8'd17;
            frame_dest_port  <= reply_port;
            header_end       <= 11'd42;
            data_end         <= reply_end;
          end
          if (choose_readout) begin
            kind             <= KIND_READOUT;
            frame_dest_mac   <= dest_mac;
            frame_dest_ip    <= dest_ip;
            frame_ip_total   <= 16'd36 + 16'(readout_bytes);
            frame_udp_length <= 16'd16 + 16'(readout_bytes);
            frame_protocol   <= 8'd17;
            frame_src_port   <= READOUT_PORT;
            frame_dest_port  <= dest_port;
            header_end       <= 11'd50;
            data_end         <= readout_end;
          end
        end
        PREAMBLE: begin
          count <= count + 4'd1;
          if (count == 4'd0) frame_last <= (data_end < 11'd60 ? 11'd60 : data_end) - 11'd1;
          if (count == 4'd7) begin
            phase      <= DATA;
            position   <= '0;
            data_index <= kind == KIND_ECHO ? -12'sd34 : -12'(header_end);
          end
        end
        DATA: begin
          position   <= position + 11'd1;
          data_index <= data_index + 12'd1;
          if (position == frame_last) begin
            phase <= CHECK;
            count <= '0;
          end
        end
        CHECK: begin
          count <= count + 4'd1;
          if (count == 4'd3) begin
            phase      <= GAP;
            count      <= '0;
            arp_sent   <= kind == KIND_ARP;
            echo_sent  <= kind == KIND_ECHO;
            reply_sent <= kind == KIND_REPLY;
            slot_sent  <= kind == KIND_READOUT;
            if (kind == KIND_READOUT) sequence_number <= sequence_number + 32'd1;
          end
        end
        GAP: begin
          count <= count + 4'd1;
          if (count == 4'd11) phase <= IDLE;
        end
        default: phase <= IDLE;
      endcase
    end

  assign echo_address  = data_index[10:0];
  assign reply_address = data_index[9:0];
  assign slot_address  = data_index[10:2];

  // IP header checksum, ready long before its bytes
  logic [17:0] checksum_fixed, checksum_source, checksum_dest;
  logic [19:0] checksum_sum;
  logic [16:0] checksum_fold;

  always_ff @(posedge clk) begin
    checksum_fixed  <= 18'h4500 + 18'h4000 + {10'h040, frame_protocol} + 18'(frame_ip_total);
    checksum_source <= 18'(frame_src_ip[31:16]) + 18'(frame_src_ip[15:0]);
    checksum_dest   <= 18'(frame_dest_ip[31:16]) + 18'(frame_dest_ip[15:0]);
    checksum_sum    <= 20'(checksum_fixed) + 20'(checksum_source) + 20'(checksum_dest);
    checksum_fold   <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[19:16]);
    ip_checksum     <= ~(checksum_fold[15:0] + 16'(checksum_fold[16]));
  end

  // Header bytes. The read stage registers one byte for each group of eight
  // ats and the capture stage picks the group, which keeps the header
  // multiplexer to two short levels.
  function automatic logic [7:0] header_at(input logic [5:0] offset);
    logic [7:0] header_byte;
    header_byte = 8'h00;
    case (offset)
      6'd0: header_byte = frame_dest_mac[47:40];
      6'd1: header_byte = frame_dest_mac[39:32];
      6'd2: header_byte = frame_dest_mac[31:24];
      6'd3: header_byte = frame_dest_mac[23:16];
      6'd4: header_byte = frame_dest_mac[15:8];
      6'd5: header_byte = frame_dest_mac[7:0];
      6'd6: header_byte = frame_src_mac[47:40];
      6'd7: header_byte = frame_src_mac[39:32];
      6'd8: header_byte = frame_src_mac[31:24];
      6'd9: header_byte = frame_src_mac[23:16];
      6'd10: header_byte = frame_src_mac[15:8];
      6'd11: header_byte = frame_src_mac[7:0];
      6'd12: header_byte = 8'h08;
      default:
        if (kind == KIND_ARP)
          case (offset)
            6'd13: header_byte = 8'h06;
            6'd14: header_byte = 8'h00;
            6'd15: header_byte = 8'h01;
            6'd16: header_byte = 8'h08;
            6'd17: header_byte = 8'h00;
            6'd18: header_byte = 8'h06;
            6'd19: header_byte = 8'h04;
            6'd20: header_byte = 8'h00;
            6'd21: header_byte = 8'h02;
            6'd22: header_byte = frame_src_mac[47:40];
            6'd23: header_byte = frame_src_mac[39:32];
            6'd24: header_byte = frame_src_mac[31:24];
            6'd25: header_byte = frame_src_mac[23:16];
            6'd26: header_byte = frame_src_mac[15:8];
            6'd27: header_byte = frame_src_mac[7:0];
            6'd28: header_byte = frame_src_ip[31:24];
            6'd29: header_byte = frame_src_ip[23:16];
            6'd30: header_byte = frame_src_ip[15:8];
            6'd31: header_byte = frame_src_ip[7:0];
            6'd32: header_byte = frame_dest_mac[47:40];
            6'd33: header_byte = frame_dest_mac[39:32];
            6'd34: header_byte = frame_dest_mac[31:24];
            6'd35: header_byte = frame_dest_mac[23:16];
            6'd36: header_byte = frame_dest_mac[15:8];
            6'd37: header_byte = frame_dest_mac[7:0];
            6'd38: header_byte = frame_dest_ip[31:24];
            6'd39: header_byte = frame_dest_ip[23:16];
            6'd40: header_byte = frame_dest_ip[15:8];
            6'd41: header_byte = frame_dest_ip[7:0];
            default: header_byte = 8'h00;
          endcase
        else
          case (offset)
            6'd13: header_byte = 8'h00;
            6'd14: header_byte = 8'h45;
            6'd16: header_byte = frame_ip_total[15:8];
            6'd17: header_byte = frame_ip_total[7:0];
            6'd20: header_byte = 8'h40;
            6'd22: header_byte = 8'h40;
            6'd23: header_byte = frame_protocol;
            6'd24: header_byte = ip_checksum[15:8];
            6'd25: header_byte = ip_checksum[7:0];
            6'd26: header_byte = frame_src_ip[31:24];
            6'd27: header_byte = frame_src_ip[23:16];
            6'd28: header_byte = frame_src_ip[15:8];
            6'd29: header_byte = frame_src_ip[7:0];
            6'd30: header_byte = frame_dest_ip[31:24];
            6'd31: header_byte = frame_dest_ip[23:16];
            6'd32: header_byte = frame_dest_ip[15:8];
            6'd33: header_byte = frame_dest_ip[7:0];
            6'd34: header_byte = frame_src_port[15:8];
            6'd35: header_byte = frame_src_port[7:0];
            6'd36: header_byte = frame_dest_port[15:8];
            6'd37: header_byte = frame_dest_port[7:0];
            6'd38: header_byte = frame_udp_length[15:8];
            6'd39: header_byte = frame_udp_length[7:0];
            6'd42: header_byte = frame_sequence[31:24];
            6'd43: header_byte = frame_sequence[23:16];
            6'd44: header_byte = frame_sequence[15:8];
            6'd45: header_byte = frame_sequence[7:0];
            6'd46: header_byte = frame_event[31:24];
            6'd47: header_byte = frame_event[23:16];
            6'd48: header_byte = frame_event[15:8];
            6'd49: header_byte = frame_event[7:0];
            default: header_byte = 8'h00;
          endcase
    endcase
    return header_byte;
  endfunction

  logic [6:0][7:0] header_group;
  logic [2:0]      read_group;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 7; g++) header_group[g] <= header_at({3'(g), position[2:0]});
    read_group <= position[5:3];
  end

  // Position, read, capture and merge stages. The payload sources answer one
  // cycle after their address, and their bytes are registered once more before
  // the merge, because the EBR output is slow.
  phase_t     read_phase, capture_phase, merge_phase;
  logic [3:0] read_count, capture_count, merge_count;
  logic [7:0] capture_header;
  logic       read_in_header, read_in_data, capture_in_header, capture_in_data;
  logic [1:0] read_lane, capture_lane;
  logic [7:0] capture_echo, capture_reply, merged_byte;
  logic [31:0] capture_word;

  always_ff @(posedge clk) begin
    read_phase     <= phase;
    read_count     <= count;
    read_in_header <= position < header_end;
    read_in_data   <= position < data_end;
    read_lane      <= data_index[1:0];

    capture_phase     <= read_phase;
    capture_count     <= read_count;
    capture_header    <= header_group[read_group];
    capture_in_header <= read_in_header;
    capture_in_data   <= read_in_data;
    capture_lane      <= read_lane;
    capture_echo      <= echo_byte;
    capture_reply     <= reply_byte;
    capture_word      <= slot_word;

    merge_phase <= capture_phase;
    merge_count <= capture_count;
    if (rst) begin
      read_phase    <= IDLE;
      capture_phase <= IDLE;
      merge_phase   <= IDLE;
    end

    if (capture_in_header)
      merged_byte <= capture_header;
    else if (!capture_in_data)
      merged_byte <= 8'h00;
    else
      case (kind)
        KIND_ECHO:  merged_byte <= capture_echo;
        KIND_REPLY: merged_byte <= capture_reply;
        default:    merged_byte <= capture_word[31 - 8*capture_lane -: 8];
      endcase
  end

  // Output register and FCS
  logic [7:0]  transmit_byte;
  logic        transmit_enable;
  logic [31:0] crc;

  always_ff @(posedge clk)
    if (rst) begin
      transmit_byte   <= '0;
      transmit_enable <= 1'b0;
    end else begin
      transmit_enable <= merge_phase == PREAMBLE || merge_phase == DATA || merge_phase == CHECK;
      case (merge_phase)
        PREAMBLE: begin
          transmit_byte <= merge_count == 4'd7 ? 8'hD5 : 8'h55;
          crc           <= '1;
        end
        DATA: begin
          transmit_byte <= merged_byte;
          crc           <= crc_byte(crc, merged_byte);
        end
        CHECK: begin
          transmit_byte <= ~crc[7:0];
          crc           <= {8'h00, crc[31:8]};
        end
        default: transmit_byte <= 8'h00;
      endcase
    end

  // Transmit pins
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F txd_ddr (.SCLK(clk), .RST(rst), .D0(transmit_byte[i]), .D1(transmit_byte[4+i]), .Q(rgmii_txd[i]));
  end

  ODDRX1F tx_ctl_ddr (.SCLK(clk), .RST(rst), .D0(transmit_enable), .D1(transmit_enable), .Q(rgmii_tx_ctl));
  ODDRX1F txc_ddr    (.SCLK(clk_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
