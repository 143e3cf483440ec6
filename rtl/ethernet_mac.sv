// Ethernet unit: RGMII MAC, ARP, ICMP echo, IPv4/UDP, pause and MDIO, with its registers.
//
// Received frames cross from the PHY clock through a small FIFO and are parsed
// in the Ethernet domain, which hands register requests to the protocol engine
// and queues ARP and echo replies. The transmitter sends those replies, the
// engine's replies and the readout datagrams in that order of priority, and a
// pause frame holds back every new frame until its timer runs out.
module ethernet_mac (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  input  logic        clk,
  input  logic        clk_90,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst,
  /* verilator lint_on SYNCASYNCNET */
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_txc,

  output logic        phy_mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,

  // Register protocol engine
  output logic        request_valid,
  output logic [10:0] request_length,
  output logic [47:0] request_mac,
  output logic [31:0] request_ip,
  output logic [15:0] request_port,
  input  logic [10:0] request_address,
  output logic [7:0]  request_byte,
  input  logic        request_done,

  input  logic        reply_valid,
  input  logic [9:0]  reply_length,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  output logic [9:0]  reply_address,
  input  logic [7:0]  reply_byte,
  output logic        reply_sent,

  // Readout records
  input  logic [31:0] record_data,
  input  logic        record_valid,
  input  logic        record_last,
  output logic        record_ready,

  // Ethernet-domain local register bus
  input  logic        reg_strobe,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_error
);

  // Addresses, set by configuration and kept through an Ethernet-domain reset
  /* verilator lint_off PROCASSINIT */
  logic [15:0] mac_high      = 16'h0200;
  logic [31:0] mac_low       = 32'h0000_0001;
  logic [31:0] ip_address    = 32'hC0A8_010A;
  logic [31:0] dest_ip       = 32'hC0A8_0101;
  logic [15:0] dest_mac_high = 16'hFFFF;
  logic [31:0] dest_mac_low  = 32'hFFFF_FFFF;
  logic [15:0] dest_port     = 16'd5122;
  logic [6:0]  rx_delay      = 7'd0;
  /* verilator lint_on PROCASSINIT */

  logic [47:0] own_mac, dest_mac;

  assign own_mac  = {mac_high, mac_low};
  assign dest_mac = {dest_mac_high, dest_mac_low};

  // Receive
  // The receive port reset comes from a reset synchronizer and is used
  // synchronously by the parser.
  /* verilator lint_off SYNCASYNCNET */
  logic       receive_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic       byte_valid, byte_last, frame_good;
  logic [7:0] byte_data;

  // Receive input delay, stepped one tap at a time towards RX_DELAY. A reset
  // loads tap 0, because the delay cells keep their setting through it.
  logic [6:0] delay_tap;
  logic [2:0] delay_cycle;
  logic       delay_load_n, delay_move, delay_direction;

  always_ff @(posedge clk)
    if (rst) begin
      delay_tap    <= '0;
      delay_cycle  <= '0;
      delay_load_n <= 1'b0;
      delay_move   <= 1'b0;
    end else begin
      delay_load_n <= 1'b1;
      delay_cycle  <= delay_cycle + 3'd1;
      if (delay_cycle == 3'd0 && delay_tap != rx_delay) begin
        delay_move      <= 1'b1;
        delay_direction <= rx_delay < delay_tap;
      end
      if (delay_cycle == 3'd4 && delay_move) begin
        delay_move <= 1'b0;
        delay_tap  <= delay_direction ? delay_tap - 7'd1 : delay_tap + 7'd1;
      end
    end

  ethernet_rgmii_rx rgmii_rx (
    .rx_clk, .rx_rst, .rgmii_rxd, .rgmii_rx_ctl, .delay_load_n, .delay_move, .delay_direction,
    .clk, .rst, .receive_rst, .byte_valid, .byte_data, .byte_last, .frame_good
  );

  logic        arp_pending, arp_sent, echo_pending, echo_sent;
  logic [47:0] arp_mac, echo_mac, request_to_mac;
  logic [31:0] arp_ip, echo_ip, request_to_ip;
  logic [10:0] echo_length, echo_address;
  logic [15:0] echo_checksum, pause_quanta;
  logic [7:0]  echo_byte;
  logic        pause_received, frame_dropped;

  ethernet_receive receive (
    .clk, .rst,
    .receive_rst, .byte_valid, .byte_data, .byte_last, .frame_good,
    .own_mac, .own_ip (ip_address),
    .request_valid, .request_length, .request_mac, .request_ip, .request_port,
    .request_address, .request_byte, .request_done, .request_to_mac, .request_to_ip,
    .arp_pending, .arp_mac, .arp_ip, .arp_sent,
    .echo_pending, .echo_mac, .echo_ip, .echo_length, .echo_checksum,
    .echo_address, .echo_byte, .echo_sent,
    .pause_received, .pause_quanta, .frame_dropped
  );

  // Pause timer, one quantum every 64 cycles from the check of the pause frame
  logic [15:0] pause_left;
  logic [5:0]  pause_cycle;
  logic        paused;

  always_ff @(posedge clk)
    if (rst) begin
      pause_left  <= '0;
      pause_cycle <= '0;
      paused      <= 1'b0;
    end else if (pause_received) begin
      pause_left  <= pause_quanta;
      pause_cycle <= '0;
      paused      <= pause_quanta != 0;
    end else if (paused) begin
      pause_cycle <= pause_cycle + 6'd1;
      if (pause_cycle == 6'd63) begin
        pause_left <= pause_left - 16'd1;
        if (pause_left == 16'd1) paused <= 1'b0;
      end
    end

  // Readout slots and transmitter
  logic        slot_ready, slot_sent;
  logic [9:0]  slot_words;
  logic [31:0] slot_event, slot_word;
  logic [8:0]  slot_address;

  ethernet_readout readout (
    .clk, .rst,
    .record_data, .record_valid, .record_last, .record_ready,
    .slot_ready, .slot_words, .slot_event, .slot_address, .slot_word, .slot_sent
  );

  ethernet_transmit transmit (
    .clk, .clk_90, .rst, .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc,
    .paused, .request_waiting (request_valid),
    .own_mac, .own_ip (ip_address), .dest_mac, .dest_ip, .dest_port,
    .arp_pending, .arp_mac, .arp_ip, .arp_sent,
    .echo_pending, .echo_mac, .echo_ip, .echo_length, .echo_checksum,
    .echo_address, .echo_byte, .echo_sent,
    .reply_valid, .reply_length, .reply_mac, .reply_ip, .reply_port,
    .reply_from_mac (request_to_mac), .reply_from_ip (request_to_ip),
    .reply_address, .reply_byte, .reply_sent,
    .slot_ready, .slot_words, .slot_event, .slot_address, .slot_word, .slot_sent
  );

  // Register access in progress
  logic        access, access_write, access_events, access_mapped, access_read_only;
  logic [3:0]  access_index;
  logic [31:0] access_data;

  // MDIO
  logic        mdio_start, mdio_busy;
  /* verilator lint_off PROCASSINIT */
  logic [26:0] mdio_command = 27'd0;
  /* verilator lint_on PROCASSINIT */
  logic [15:0] mdio_read_data;

  ethernet_mdio mdio (
    .clk, .rst,
    .start (mdio_start), .write (mdio_command[26]), .phy_address (mdio_command[25:21]),
    .register_address (mdio_command[20:16]), .write_data (mdio_command[15:0]),
    .busy (mdio_busy), .read_data (mdio_read_data),
    .phy_mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  // Counters, saturating
  logic [31:0] events_sent, frames_dropped, pause_time;
  logic [15:0] pause_frames;
  logic [6:0]  pause_microsecond;

  always_ff @(posedge clk)
    if (rst) begin
      events_sent       <= '0;
      frames_dropped    <= '0;
      pause_time        <= '0;
      pause_frames      <= '0;
      pause_microsecond <= '0;
    end else begin
      if (slot_sent && events_sent != '1)        events_sent    <= events_sent + 32'd1;
      if (frame_dropped && frames_dropped != '1) frames_dropped <= frames_dropped + 32'd1;
      if (pause_received && pause_frames != '1)  pause_frames   <= pause_frames + 16'd1;
      if (paused) begin
        pause_microsecond <= pause_microsecond == 7'd124 ? 7'd0 : pause_microsecond + 7'd1;
        if (pause_microsecond == 7'd124 && pause_time != '1) pause_time <= pause_time + 32'd1;
      end
    end

  // Registers 0x0307 and 0x0400 to 0x04FF, except the protocol engine's 0x040A
  // and 0x040B. The access is decoded in the cycle after the strobe and
  // answered two cycles later.
  always_ff @(posedge clk) begin
    access           <= reg_strobe && (reg_addr == 16'h0307
                        || (reg_addr[15:8] == 8'h04 && reg_addr != 16'h040A && reg_addr != 16'h040B));
    access_write     <= reg_write;
    access_events    <= reg_addr == 16'h0307;
    access_index     <= reg_addr[3:0];
    access_mapped    <= reg_addr == 16'h0307 || reg_addr <= 16'h0409 || (reg_addr >= 16'h040C && reg_addr <= 16'h040E);
    access_read_only <= reg_addr == 16'h0307 || (reg_addr >= 16'h0407 && reg_addr <= 16'h0409) || reg_addr == 16'h040D;
    access_data      <= reg_wdata;
  end

  // The transaction starts in the cycle after MDIO_COMMAND is written
  always_ff @(posedge clk)
    mdio_start <= access && access_write && access_mapped && !access_events && access_index == 4'hC
               && !rst && !mdio_busy;

  // Reads are selected within groups of four registers and then between groups
  logic             answer, answer_error;
  logic [1:0]       answer_group;
  logic [3:0][31:0] read_group;

  always_ff @(posedge clk) begin
    answer       <= access;
    answer_error <= access && (rst || !access_mapped || (access_write && access_read_only));
    answer_group <= access_events ? 2'd0 : access_index[3:2];
    read_group   <= '0;

    if (access && access_mapped && !rst) begin
      if (access_write && !access_events)
        case (access_index)
          4'h0: mac_high      <= access_data[15:0];
          4'h1: mac_low       <= access_data;
          4'h2: ip_address    <= access_data;
          4'h3: dest_ip       <= access_data;
          4'h4: dest_mac_high <= access_data[15:0];
          4'h5: dest_mac_low  <= access_data;
          4'h6: dest_port     <= access_data[15:0];
          4'hC: if (!mdio_busy) mdio_command <= access_data[26:0];
          4'hE: rx_delay <= access_data[6:0];
          default: ;
        endcase
      else if (access_events)
        read_group[0] <= events_sent;
      else if (!access_write) begin
        case (access_index[1:0])
          2'd0: read_group[0] <= {16'h0000, mac_high};
          2'd1: read_group[0] <= mac_low;
          2'd2: read_group[0] <= ip_address;
          2'd3: read_group[0] <= dest_ip;
        endcase
        case (access_index[1:0])
          2'd0: read_group[1] <= {16'h0000, dest_mac_high};
          2'd1: read_group[1] <= dest_mac_low;
          2'd2: read_group[1] <= {16'h0000, dest_port};
          2'd3: read_group[1] <= {pause_frames, 15'd0, paused};
        endcase
        case (access_index[1:0])
          2'd0: read_group[2] <= pause_time;
          2'd1: read_group[2] <= frames_dropped;
          default: read_group[2] <= '0;
        endcase
        case (access_index[1:0])
          2'd0: read_group[3] <= {5'd0, mdio_command};
          2'd1: read_group[3] <= {mdio_busy, 15'd0, mdio_read_data};
          2'd2: read_group[3] <= {9'd0, delay_tap, 9'd0, rx_delay};
          default: read_group[3] <= '0;
        endcase
      end
    end

    reg_ack   <= answer;
    reg_error <= answer_error;
    reg_rdata <= answer && !answer_error ? read_group[answer_group] : '0;
  end

endmodule
