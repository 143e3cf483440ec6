// Ethernet, readout and register protocol sequences, included in tb_top

  localparam logic [15:0] ID_REGISTER          = 16'h0000;
  localparam logic [15:0] READOUT_CONTROL      = 16'h0300;
  localparam logic [15:0] SECDED_CORRECTED     = 16'h0305;
  localparam logic [15:0] SECDED_UNCORRECTABLE = 16'h0306;
  localparam logic [15:0] EVENTS_SENT          = 16'h0307;
  localparam logic [15:0] ACCEPTS_DROPPED      = 16'h0308;
  localparam logic [15:0] STORE_OCCUPANCY      = 16'h0309;
  localparam logic [15:0] SECDED_INJECT        = 16'h030A;
  localparam logic [15:0] DEST_MAC_HIGH        = 16'h0404;
  localparam logic [15:0] DEST_MAC_LOW         = 16'h0405;
  localparam logic [15:0] PAUSE_STATUS         = 16'h0407;
  localparam logic [15:0] PAUSE_TIME           = 16'h0408;
  localparam logic [15:0] FRAMES_DROPPED       = 16'h0409;
  localparam logic [15:0] SESSION_REGISTER     = 16'h040A;
  localparam logic [15:0] PROTOCOL_REJECTS     = 16'h040B;

  tb_readout_scoreboard readout ();

  // Plusargs of these sequences
  bit  readout_on = 0;
  bit  readout_exact = 1;
  bit  run_protocol = 0;
  int  network_at = -1;
  int  ethernet_reset_at [$];
  int  rx_clock_stop_at = -1;
  int  pause_crossing [$];
  int  pause_quanta [$];
  real occupancy_poll_us = 0.0;
  real readout_wait_us = 2000.0;
  bit  rate_report = 0;
  bit  no_overflow = 0;
  bit  ethernet_done = 0;
  int  inject_at [$];
  logic [31:0] inject_value [$];
  int  ethernet_resets = 0;

  task automatic ethernet_plusargs();
    string text, item;
    int start, colon;
    if ($test$plusargs("readout=1")) begin
      readout_on = 1;
      host.readout_mac = host.host_mac;
    end
    if ($test$plusargs("readout_exact=0")) readout_exact = 0;
    if ($test$plusargs("readout_frames_only=1")) readout.frames_only = 1;
    if ($test$plusargs("protocol=1")) run_protocol = 1;
    if ($test$plusargs("rate_report=1")) rate_report = 1;
    if ($test$plusargs("no_overflow=1")) no_overflow = 1;
    void'($value$plusargs("network_at=%d", network_at));
    void'($value$plusargs("rx_clock_stop_at=%d", rx_clock_stop_at));
    void'($value$plusargs("occupancy_poll_us=%f", occupancy_poll_us));
    void'($value$plusargs("readout_wait_us=%f", readout_wait_us));
    if ($value$plusargs("ethernet_reset_at=%s", text)) int_list(text, ethernet_reset_at);
    if ($value$plusargs("secded_inject_at=%s", text)) int_list(text, inject_at);
    if ($value$plusargs("secded_inject=%s", text)) begin
      start = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          item = text.substr(start, i - 1);
          inject_value.push_back(item.atohex());
          start = i + 1;
        end
    end
    if (inject_at.size() != inject_value.size()) $fatal(1, "secded_inject_at and secded_inject differ in length");
    if ($value$plusargs("pause_frames=%s", text)) begin
      start = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          item = text.substr(start, i - 1);
          colon = 0;
          while (colon < item.len() && item[colon] != ":") colon++;
          pause_crossing.push_back(item.substr(0, colon - 1).atoi());
          pause_quanta.push_back(item.substr(colon + 1, item.len() - 1).atoi());
          start = i + 1;
        end
    end
  endtask

  // Ethernet-domain reset
  //
  // The Ethernet PLL drops its lock when its 25 MHz reference stops for three
  // periods, so the oscillator pin is held for 300 ns. The rest of the
  // oscillator domain only pauses.
  task automatic ethernet_reset();
    host.cut_from = $realtime;
    host.cut_until = $realtime + 2.0e6;
    osc_running = 0;
    #(300.0e3);
    osc_running = 1;
    osc_restart = $realtime;
    ethernet_resets++;
    readout.allow_restart();
    $display("%t Ethernet-domain reset through the Ethernet PLL", $realtime);
  endtask

  // An ACCESS with session 0 is answered not-synchronized and changes nothing,
  // so probes of it tell when the board listens again without touching its
  // state. They go out back to back, one every 672 ns (84 byte times), so one
  // of them ends within that time of the reset's end. Once one is answered,
  // eight more, each sent after the reply to the one before, must be
  // answered too. Back to back they could find the request buffer in use.
  longint board_back = 0;
  real     osc_restart = 0.0;

  task automatic await_board(input real limit_us);
    tb_ethernet_pkg::bytes_t probe, reply, expected;
    tb_ethernet_pkg::access_t list [$];
    real deadline, sent_at [$];
    int sent, first, lock_us;
    bit matched;

    deadline = $realtime + limit_us * 1.0e6;
    list.push_back('{tb_ethernet_pkg::OP_READ, ID_REGISTER, 32'd0, 32'd0});
    host.register_replies.delete();
    host.register_reply_times.delete();
    sent = 0;
    while (host.register_replies.size() == 0 && $realtime < deadline) begin
      while (host.wire_queue.size() > 0) @(posedge rgmii_rxc);
      host.send_udp(tb_ethernet_pkg::REGISTER_PORT, host.access_request(16'd0, 32'hFFFF_0000 + sent, list));
      sent_at.push_back($realtime);
      sent++;
      #(8.0e3);
    end
    board_back = now_crossing() - data_start;
    if (host.register_replies.size() == 0) begin
      fail($sformatf("board silent %.0f us after an Ethernet-domain reset", limit_us));
      return;
    end

    // Every reply is not-synchronized to one of the probes
    wait_us(10.0);
    first = sent;
    while (host.register_replies.size() > 0) begin
      reply = host.register_replies.pop_front();
      expected = tb_ethernet_pkg::slice(host.access_request(16'd0, tb_ethernet_pkg::get32(reply, 8), list), 0, 12);
      expected[3] = 8'h82;
      expected[6] = 8'h00;
      expected[7] = tb_ethernet_pkg::NOT_SYNCHRONIZED;
      if (reply != expected || tb_ethernet_pkg::get32(reply, 8) - 32'hFFFF_0000 >= sent)
        fail($sformatf("probe answered %s", bytes_text(reply)));
      else if (int'(tb_ethernet_pkg::get32(reply, 8) - 32'hFFFF_0000) < first)
        first = int'(tb_ethernet_pkg::get32(reply, 8) - 32'hFFFF_0000);
    end
    host.register_reply_times.delete();
    $display("%t board answers again: probe %0d of %0d answered first, sent %.2f us after the oscillator restarted",
             $realtime, first, sent, (sent_at[first] - osc_restart) / 1.0e6);

    // The Ethernet PLL locks again lock_us after its reference returns, and
    // the reset ends a few cycles later. The first probe whose frame starts
    // 0.5 us after that must be taken.
    lock_us = 15000;
    void'($value$plusargs("pll_lock_us=%d", lock_us));
    if (osc_restart > 0.0 && sent_at[first] - osc_restart > (lock_us + 0.5) * 1.0e6 + 700.0e3)
      fail($sformatf("first probe answered was sent %.2f us after the oscillator restarted, the PLL locks after %0d us",
                     (sent_at[first] - osc_restart) / 1.0e6, lock_us));

    probe = host.access_request(16'd0, 32'hFFFF_FF00, list);
    expected = tb_ethernet_pkg::slice(probe, 0, 12);
    expected[3] = 8'h82;
    expected[6] = 8'h00;
    expected[7] = tb_ethernet_pkg::NOT_SYNCHRONIZED;
    repeat (8) begin
      host.send_udp(tb_ethernet_pkg::REGISTER_PORT, probe);
      host.await_reply(tb_ethernet_pkg::ACCESS, 16'd0, 32'hFFFF_FF00, $realtime + 20.0e6, reply, matched);
      if (!matched) fail("probe not answered after the board answered once");
      else if (reply != expected) fail($sformatf("probe answered %s", bytes_text(reply)));
    end
    host.synchronized = 0;
  endtask

  // registers.txt enables the readout and points DEST_MAC at the host
  task automatic readout_start();
    readout.load(case_dir, readout_exact);
    model_accepts();
    $display("%t readout on, %s compare, %0d records expected", $realtime, readout_exact ? "exact" : "accounting",
             readout.expected.size());
  endtask

  int peak_slices = 0;
  int peak_events = 0;

  task automatic poll_occupancy();
    logic [31:0] value;
    logic [2:0]  code;
    forever begin
      wait_us(occupancy_poll_us);
      host.access(1'b0, STORE_OCCUPANCY, 32'd0, reply_timeout, value, code);
      if (code == 0) begin
        if (int'(value[9:0]) > peak_slices) peak_slices = int'(value[9:0]);
        if (int'(value[25:16]) > peak_events) peak_events = int'(value[25:16]);
      end
    end
  endtask

  int accept_total = 0;
  int accept_crossings [$];
  logic [15:0] accept_bunches [$];

  function automatic void model_accepts();
    int fd, index, flag, fields;
    logic [11:0] bunch;
    logic [3:0] command;
    string line;
    fd = $fopen({case_dir, "/model.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/model.txt", case_dir);
    while ($fgets(line, fd) > 0) begin
      fields = $sscanf(line, "%d %h %h", index, bunch, command);
      if (fields != 3) $fatal(1, "%s/model.txt: line unreadable: %s", case_dir, line);
      if (command[3]) begin
        accept_total++;
        accept_bunches.push_back({4'd0, bunch});
        accept_crossings.push_back(index);
      end
    end
    $fclose(fd);
  endfunction

  // ARP, ICMP and frames that must be dropped
  task automatic network_checks();
    bit answered;
    logic [47:0] mac;
    logic [31:0] dropped_before, dropped_after, session_value;
    tb_ethernet_pkg::bytes_t payload, frame;
    int sent;
    int echo_lengths [4] = '{0, 18, 56, 1400};

    write_register(16'h0002, 32'h5A5A_0001);
    read_register(SESSION_REGISTER, session_value);
    if (session_value != {15'd0, 1'b1, host.session})
      fail($sformatf("SESSION reads %08h, the client has session %0d", session_value, host.session));

    host.arp_request(host.board_ip, 40.0e6, answered, mac);
    if (!answered || mac != host.board_mac) fail($sformatf("ARP for the board: answered %0d, MAC %012h", answered, mac));
    host.arp_request(host.board_ip + 1, 20.0e6, answered, mac);
    if (answered) fail("ARP for another address answered");
    foreach (echo_lengths[i]) begin
      host.ping(16'h5A00 + 16'(i), 16'(i + 1), echo_lengths[i], 40.0e6, answered);
      if (!answered) fail($sformatf("echo request of %0d bytes not answered", echo_lengths[i]));
    end

    // Each bad frame carries a good SYNC, so a frame taken by mistake is answered
    read_register(FRAMES_DROPPED, dropped_before);
    host.register_replies.delete();
    payload = host.request_header(tb_ethernet_pkg::SYNC, 16'd0, 0, 32'h7000_0000);
    sent = 0;

    host.send_frame(host.udp_frame(host.client_port, tb_ethernet_pkg::REGISTER_PORT, payload), 1);
    sent++;
    host.send_frame(host.udp_frame(host.client_port, 16'd5130, payload));
    sent++;
    frame = host.udp_frame(host.client_port, tb_ethernet_pkg::REGISTER_PORT, payload);
    frame.insert(12, 8'h81);
    frame.insert(13, 8'h00);
    frame.insert(14, 8'h00);
    frame.insert(15, 8'h05);
    host.send_frame(frame);
    sent++;
    frame = host.udp_frame(host.client_port, tb_ethernet_pkg::REGISTER_PORT, payload);
    frame[0] = 8'h02;
    frame[5] = 8'h99;
    host.send_frame(frame);
    sent++;
    frame = host.udp_frame(host.client_port, tb_ethernet_pkg::REGISTER_PORT, payload);
    for (int i = 0; i < 6; i++) frame[i] = 8'hFF;
    host.send_frame(frame);
    sent++;
    frame = host.udp_frame(host.client_port, tb_ethernet_pkg::REGISTER_PORT, payload);
    frame[24] ^= 8'h40;
    host.send_frame(frame);
    sent++;
    frame = host.udp_frame(host.client_port, tb_ethernet_pkg::REGISTER_PORT, payload);
    frame[40] ^= 8'h01;
    if (frame[40] == 8'h00 && frame[41] == 8'h00) frame[41] = 8'h01;
    host.send_frame(frame);
    sent++;
    frame = host.udp_frame(host.client_port, tb_ethernet_pkg::REGISTER_PORT, payload);
    frame[20] = 8'h20;
    ip_checksum(frame, 20);
    host.send_frame(frame);
    sent++;
    frame = host.udp_frame(host.client_port, tb_ethernet_pkg::REGISTER_PORT, payload);
    for (int i = 0; i < 4; i++) frame.insert(34, 8'h01);
    frame[14] = 8'h46;
    {frame[16], frame[17]} = 16'(frame.size() - 14);
    ip_checksum(frame, 24);
    host.send_frame(frame);
    sent++;
    frame = tb_ethernet_pkg::ethernet_header(host.board_mac, host.host_mac, tb_ethernet_pkg::TYPE_IPV6);
    for (int i = 0; i < 60; i++) frame.push_back(8'(i));
    host.send_frame(frame);
    sent++;
    frame = host.udp_frame(host.client_port, 16'd5131, payload);
    while (frame.size() < 1600) frame.push_back(8'hA5);
    host.send_frame(frame);
    sent++;
    host.wait_sent();
    wait_us(40.0);
    if (host.register_replies.size() > 0) fail($sformatf("%0d bad frames answered", host.register_replies.size()));
    read_register(FRAMES_DROPPED, dropped_after);
    $display("%t %0d bad frames sent, FRAMES_DROPPED moved by %0d", $realtime, sent, dropped_after - dropped_before);
    if (dropped_after - dropped_before != sent) fail($sformatf("FRAMES_DROPPED moved by %0d for %0d bad frames", dropped_after - dropped_before, sent));
    host.synchronized = 0;
  endtask

  function automatic void ip_checksum(ref tb_ethernet_pkg::bytes_t frame, input int length);
    logic [15:0] checksum;
    frame[24] = 8'h00;
    frame[25] = 8'h00;
    checksum = ~tb_ethernet_pkg::ones_sum(frame, 14, length, 0);
    {frame[24], frame[25]} = checksum;
  endfunction

  // Register protocol traces through the pins
  task automatic protocol_traces();
    int fd, model_session, offset, replies, sends;
    bit have_offset;
    string line, kind, text;
    tb_ethernet_pkg::bytes_t request, expected, reply;
    logic [15:0] address;
    logic [31:0] value, data;
    logic [2:0] code;
    real deadline;
    string trace;

    fd = $fopen({case_dir, "/protocol.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/protocol.txt", case_dir);
    sends = 0;
    while ($fgets(line, fd) > 0) begin
      void'($sscanf(line, "%s", kind));
      case (kind)
        "trace": begin
          void'($sscanf(line, "%s %s", kind, trace));
          have_offset = 0;
          offset = 0;
          host.claim();
          host.register_replies.delete();
          host.register_reply_times.delete();
        end
        "init", "restore": begin
          void'($sscanf(line, "%s %h %h", kind, address, data));
          host.release_client();
          write_register(address, data);
          host.claim();
        end
        "send", "corrupt": begin
          void'($sscanf(line, "%s %d %s", kind, model_session, text));
          request = readout.hex_bytes(text);
          if (model_session != 0) {request[4], request[5]} = 16'(model_session + offset);
          host.send_frame(host.udp_frame(host.client_port, tb_ethernet_pkg::REGISTER_PORT, request), kind == "corrupt");
          sends++;
        end
        "expect", "expect-optional": begin
          void'($sscanf(line, "%s %s", kind, text));
          if (text == "none") begin
            wait_us(20.0);
            if (host.register_replies.size() > 0) fail($sformatf("trace %s, request %0d: answered, expected no reply",
                                                                 trace, sends));
          end else begin
            void'($sscanf(line, "%s %d %s", kind, model_session, text));
            expected = readout.hex_bytes(text);
            deadline = $realtime + 40.0e6;
            if (kind == "expect-optional") deadline = $realtime + 20.0e6;
            while (host.register_replies.size() == 0 && $realtime < deadline) #(8000.0);
            if (host.register_replies.size() == 0) begin
              if (kind == "expect") fail($sformatf("trace %s, request %0d: no reply", trace, sends));
              else $display("%t trace %s: second copy of request %0d dropped", $realtime, trace, sends);
              continue;
            end
            reply = host.register_replies.pop_front();
            void'(host.register_reply_times.pop_front());
            if (!have_offset && expected[3] == 8'h81 && reply.size() >= 6) begin
              offset = int'(tb_ethernet_pkg::get16(reply, 4)) - model_session;
              have_offset = 1;
            end
            if (model_session != 0) {expected[4], expected[5]} = 16'(model_session + offset);
            if (reply != expected)
              fail($sformatf("trace %s, request %0d: reply %s, expected %s", trace, sends, bytes_text(reply),
                             bytes_text(expected)));
          end
        end
        "reset": begin
          ethernet_reset();
          await_board(500.0);
        end
        "final": begin
          void'($sscanf(line, "%s %h %h", kind, address, data));
          host.release_client();
          host.synchronized = 0;
          read_register(address, value);
          if (value != data) fail($sformatf("trace %s: register %04h reads %08h, expected %08h", trace, address,
                                            value, data));
          host.claim();
        end
        "end": begin
          host.release_client();
          host.synchronized = 0;
          $display("%t trace %s: %0d requests", $realtime, trace, sends);
        end
        default: $fatal(1, "%s/protocol.txt: line unreadable: %s", case_dir, line);
      endcase
    end
    $fclose(fd);
  endtask

  function automatic string bytes_text(input tb_ethernet_pkg::bytes_t b);
    string text;
    text = "";
    foreach (b[i]) text = {text, $sformatf("%02h", b[i])};
    return text;
  endfunction

  // Ethernet-domain reset during a request of 64 writes to GAIN[62]. There must
  // be no reply, the writes may have run up to the reset, and none may run
  // after it, so two reads 20 us apart must agree on one of the written values.
  task automatic reset_in_access();
    tb_ethernet_pkg::access_t list [$];
    tb_ethernet_pkg::bytes_t request;
    logic [31:0] first, second;
    bit opened;

    write_register(16'h027E, 32'd0);
    for (int i = 1; i <= 64; i++) list.push_back('{tb_ethernet_pkg::OP_WRITE, 16'h027E, 32'(i), 32'd0});
    host.claim();
    host.register_replies.delete();
    host.register_reply_times.delete();
    request = host.access_request(host.session, host.next_sequence, list);
    host.next_sequence++;
    host.send_udp(tb_ethernet_pkg::REGISTER_PORT, request);
    host.wait_sent();
    wait_us(1.0);
    if (host.register_replies.size() > 0) $display("%t the 64 writes were answered before the reset", $realtime);
    ethernet_reset();
    await_board(500.0);
    host.release_client();
    read_register(16'h027E, first);
    wait_us(20.0);
    read_register(16'h027E, second);
    $display("%t reset in mid-access: GAIN[62] reads %0d, then %0d", $realtime, first, second);
    if (first != second) fail($sformatf("GAIN[62] moved from %0d to %0d after the Ethernet-domain reset", first, second));
    if (first > 64) fail($sformatf("GAIN[62] reads %0d, never written", first));
    write_register(16'h027E, 32'd64);
  endtask

  // Sequences at data crossings
  initial begin
    ethernet_plusargs();
    wait (data_start != 64'h3fff_ffff_ffff_ffff);
    if (readout_on) begin
      readout_start();
      fork
        forever begin
          while (host.readout_queue.size() == 0) @(posedge rgmii_txc);
          readout.take(host.readout_queue.pop_front());
        end
      join_none
    end
    foreach (pause_crossing[i]) begin
      automatic int k = i;
      fork
        begin
          wait_crossing(data_start + pause_crossing[k]);
          host.send_pause(16'(pause_quanta[k]));
          $display("%t pause of %0d quanta at data crossing %0d", $realtime, pause_quanta[k], pause_crossing[k]);
        end
      join_none
    end
    if (occupancy_poll_us > 0.0) fork poll_occupancy(); join_none
    if (network_at >= 0) begin
      wait_crossing(data_start + network_at);
      network_checks();
    end
    if (run_protocol) begin
      protocol_traces();
      reset_in_access();
    end
    foreach (inject_at[i]) begin
      logic [31:0] value;
      wait_crossing(data_start + inject_at[i]);
      write_register(SECDED_INJECT, inject_value[i]);
      readout.injections.push_back(inject_value[i]);
      $display("%t SECDED_INJECT %08h at data crossing %0d", $realtime, inject_value[i], now_crossing() - data_start);
      wait_us(2.0);
      read_register(SECDED_INJECT, value);
      if (value[31]) fail($sformatf("SECDED_INJECT still armed 2 us after %08h", inject_value[i]));
    end
    foreach (ethernet_reset_at[i]) begin
      wait_crossing(data_start + ethernet_reset_at[i]);
      host.claim();
      ethernet_reset();
      await_board(500.0);
      host.release_client();
      if (readout_on) excuse_accepts(board_back);
    end
    if (rx_clock_stop_at >= 0) begin
      logic [31:0] value;
      wait_crossing(data_start + rx_clock_stop_at);
      host.claim();
      host.wait_sent();
      host.rxc_running = 0;
      wait_us(2.0);
      host.rxc_running = 1;
      host.release_client();
      $display("%t PHY receive clock stopped for 2 us", $realtime);
      read_register(ID_REGISTER, value);
      if (value != 32'h5354_5247) fail($sformatf("ID reads %08h after the receive clock stopped", value));
    end
    ethernet_done = 1;
  end

  // The builder goes on while the record FIFO is held in reset with the
  // Ethernet domain, and the records it writes meanwhile are lost. So every
  // accept up to 10 crossings after the board answers again that has not
  // arrived by then is excused, and every later one must arrive.
  function automatic void excuse_accepts(input longint reset_crossing);
    foreach (accept_crossings[n])
      if (accept_crossings[n] <= reset_crossing + 10 && !readout.received_event.exists(n)) readout.may_miss[n] = 1;
  endfunction

  // Checks at the end of the data
  task automatic ethernet_checks();
    logic [31:0] value, events_sent, dropped, occupancy;
    real deadline, span;
    int singles;

    wait (ethernet_done);
    if (readout_on) begin
      deadline = $realtime + readout_wait_us * 1.0e6;
      if (readout_exact && !readout.frames_only)
        while (readout.next_record < readout.expected.size() && $realtime < deadline) wait_us(2.0);
      else begin
        read_register(STORE_OCCUPANCY, occupancy);
        while (occupancy != 0 && $realtime < deadline) begin
          wait_us(20.0);
          read_register(STORE_OCCUPANCY, occupancy);
        end
        wait_us(20.0);
      end
      readout.finish(accept_total, accept_bunches);
      read_register(EVENTS_SENT, events_sent);
      read_register(ACCEPTS_DROPPED, dropped);
      read_register(STORE_OCCUPANCY, occupancy);
      $display("readout: %0d records (%0d events, %0d overflow records), %0d compared, %0d mismatches, %0d accepts",
               readout.records, readout.events, readout.overflows, readout.compared, readout.mismatches, accept_total);
      $display("readout: EVENTS_SENT %0d, ACCEPTS_DROPPED %0d, STORE_OCCUPANCY %08h", events_sent, dropped, occupancy);
      if (readout.frames_only && readout.records == 0) fail("no readout datagram received");
      if (ethernet_resets == 0 && events_sent != readout.records && events_sent != readout.events)
        fail($sformatf("EVENTS_SENT %0d, %0d readout datagrams received", events_sent, readout.records));
      if (no_overflow && (dropped != 0 || readout.overflows != 0))
        fail($sformatf("%0d accepts dropped in %0d overflow records, none allowed", dropped, readout.overflows));
      // An overflow record built while the record FIFO is held in reset is lost
      if (dropped != readout.dropped_total && !readout.frames_only && ethernet_resets == 0)
        fail($sformatf("ACCEPTS_DROPPED %0d, the overflow records count %0d", dropped, readout.dropped_total));
      if (occupancy != 0) fail($sformatf("STORE_OCCUPANCY %08h after the readout", occupancy));
      singles = 0;
      foreach (inject_value[i]) singles += !inject_value[i][15];
      read_register(SECDED_CORRECTED, value);
      $display("readout: SECDED_CORRECTED %0d, %0d blocks flagged corrected", value, readout.corrected_blocks);
      if (value != singles) fail($sformatf("SECDED_CORRECTED %0d after %0d single-bit injections", value, singles));
      read_register(SECDED_UNCORRECTABLE, value);
      $display("readout: SECDED_UNCORRECTABLE %0d, %0d blocks flagged uncorrectable", value,
               readout.uncorrectable_blocks);
      if (value != inject_value.size() - singles)
        fail($sformatf("SECDED_UNCORRECTABLE %0d after %0d double-bit injections", value, inject_value.size() - singles));
      if (singles > 0 && readout.corrected_blocks == 0) fail("no crossing block flagged corrected");
      if (singles < inject_value.size() && readout.uncorrectable_blocks == 0)
        fail("no crossing block flagged uncorrectable");
      if (rate_report && host.readout_frames > 1) begin
        span = host.last_readout_stop - host.first_readout_start;
        $display("readout rate: %0d datagrams, %0d wire bytes in %.1f us, %.1f Mb/s on the wire",
                 host.readout_frames, host.readout_wire_bytes, span / 1.0e6, host.readout_wire_bytes * 8.0e6 / span);
        $display("readout peak occupancy: %0d slices, %0d events (polled every %.1f us)", peak_slices, peak_events,
                 occupancy_poll_us);
      end
    end else if (host.readout_frames > 0) fail($sformatf("%0d readout datagrams with the readout off", host.readout_frames));

    read_register(PAUSE_STATUS, value);
    $display("ethernet: %0d pause frames sent, PAUSE_STATUS %08h, %0d frames received, %0d frame errors",
             host.pauses_sent, value, host.frames_received, host.frame_errors);
    if (ethernet_resets == 0 && int'(value[31:16]) != host.pauses_sent)
      fail($sformatf("PAUSE_STATUS counts %0d pause frames, %0d sent", value[31:16], host.pauses_sent));
    if (value[0]) fail("paused at the end");
    read_register(PAUSE_TIME, value);
    $display("ethernet: PAUSE_TIME %0d us, %0d requests, %0d resends, %0d late replies, %0d unknown outcomes",
             value, host.requests, host.resends, host.late_replies, host.unknown_outcomes);
  endtask
