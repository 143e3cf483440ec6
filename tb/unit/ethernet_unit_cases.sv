// Cases of ethernet_unit_tb, included into its module

  localparam logic [15:0] ID = 16'h0000, VERSION_REGISTER = 16'h0001, SCRATCH = 16'h0002;
  localparam logic [15:0] MAC_HIGH = 16'h0400, MAC_LOW = 16'h0401, IP_ADDRESS = 16'h0402, DEST_IP = 16'h0403;
  localparam logic [15:0] DEST_MAC_HIGH = 16'h0404, DEST_MAC_LOW = 16'h0405, DEST_PORT = 16'h0406;
  localparam logic [15:0] PAUSE_STATUS = 16'h0407, PAUSE_TIME = 16'h0408, FRAMES_DROPPED = 16'h0409;
  localparam logic [15:0] SESSION = 16'h040A, PROTOCOL_REJECTS = 16'h040B, EVENTS_SENT = 16'h0307;
  localparam logic [15:0] MDIO_COMMAND = 16'h040C, MDIO_STATUS = 16'h040D, RX_DELAY = 16'h040E;

  function automatic logic [31:0] read_only(input logic [15:0] tag, input logic [15:0] address);
    return {~tag, address};
  endfunction

  function automatic logic [31:0] merged(input logic [31:0] old, input logic [31:0] data, input logic [31:0] mask);
    return (old & ~mask) | (data & mask);
  endfunction

  int bad_sequence_answers = 0;
  int not_synchronized_answers = 0;

  task automatic expect_rejects(input string what);
    expect_register(what, PROTOCOL_REJECTS, {16'(not_synchronized_answers), 16'(bad_sequence_answers)});
  endtask

  // ARP and echo
  task automatic case_arp();
    bit answered;
    logic [47:0] found;
    start_case("arp");
    host.arp_request(host.board_ip, 50.0e6, answered, found);
    if (!answered) fail("ARP request for the board: no reply");
    else expect_value("ARP reply MAC, low bytes", found[31:0], 32'h0000_0001);
    if (answered && found[47:32] != 16'h0200) fail($sformatf("ARP reply MAC %012h", found));
    end_case("arp");
  endtask

  task automatic case_echo();
    bit answered;
    start_case("echo");
    host.ping(16'h1234, 16'd1, 56, 50.0e6, answered);
    if (!answered) fail("echo of 56 bytes: no reply");
    host.ping(16'h1234, 16'd2, 1000, 50.0e6, answered);
    if (!answered) fail("echo of 1,000 bytes: no reply");
    host.ping(16'hBEEF, 16'd3, 1, 50.0e6, answered);
    if (!answered) fail("echo of 1 byte: no reply");
    end_case("echo");
  endtask

  // Sessions
  task automatic case_sync();
    bytes_t again, expected;
    start_case("sync");
    last_number = 32'hFFFF_FFF0;
    sync("SYNC");

    // A repeat of the SYNC that opened the session gets the stored reply,
    // as long as no ACCESS has run since
    again = header(SYNC, 16'd0, 0, 8'h00, last_number);
    expected = header(SYNC | REPLY, session, 0, OK, last_number);
    put16(expected, 16'd64);
    put16(expected, 16'd0);
    expect_reply("SYNC repeated", again, expected);
    expect_register("SESSION after the repeated SYNC", SESSION, {15'd0, 1'b1, session});
    end_case("sync");
  endtask

  // Reads, writes and read-modify-writes in every domain
  task automatic case_reads();
    access_t list [$];
    logic [31:0] values [$];
    start_case("reads");
    list = {read(ID), read(VERSION_REGISTER), read(MAC_HIGH), read(MAC_LOW), read(IP_ADDRESS), read(DEST_IP),
            read(DEST_MAC_HIGH), read(DEST_MAC_LOW), read(DEST_PORT), read(16'h0010), read(16'h0012),
            read(16'h0011), read(16'h0020), read(16'h0031), read(16'h0300), read(16'h0100), read(16'h0191),
            read(16'h0105), read(16'h0029), read(16'h0140), read(16'h01A2)};
    values = {32'h5354_5247, 32'h0001_0000, 32'h0000_0200, 32'h0000_0001, 32'hC0A8_010A, 32'hC0A8_0101,
              32'h0000_FFFF, 32'hFFFF_FFFF, 32'd5122, read_only(16'h0510, 16'h0010), read_only(16'h0510, 16'h0012),
              32'h0510_0011, read_only(16'h0120, 16'h0020), read_only(16'h0120, 16'h0031),
              32'h0120_0300, read_only(16'h0801, 16'h0100), read_only(16'h0801, 16'h0191),
              32'h0801_0105, read_only(16'h0802, 16'h0029), read_only(16'h0802, 16'h0140),
              32'h0802_01A2};
    if (corrupt_expected == 0) values[0] ^= 32'h0000_0001;
    run("reads in every domain", list, values);

    // A single read of each kind of register, and the longest request
    list = {read(16'h0041)};
    values = {32'h0510_0041};
    run("one oscillator read", list, values);
    list.delete();
    values.delete();
    for (int i = 0; i < 64; i++) begin
      list.push_back(read(i % 2 ? 16'h0201 : ID));
      values.push_back(i % 2 ? 32'h0120_0201 : 32'h5354_5247);
    end
    run("64 reads", list, values);
    end_case("reads");
  endtask

  task automatic case_writes();
    access_t list [$];
    logic [31:0] values [$];
    start_case("writes");
    list = {write(SCRATCH, 32'h1234_5678), write(16'h0011, 32'hA5A5_0011), write(16'h0200, 32'h0000_0033),
            write(16'h0101, 32'h0000_0041), write(16'h01A0, 32'h0000_1A0F), write(DEST_PORT, 32'd5122)};
    values = {32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    run("writes in every domain", list, values);
    expect_value("oscillator register after the write", osc_target.stored(16'h0011), 32'hA5A5_0011);
    expect_value("pipeline register after the write", pipe_target.stored(16'h0200), 32'h0000_0033);
    expect_value("left register after the write", left_target.stored(16'h0101), 32'h0000_0041);
    expect_value("right register after the write", right_target.stored(16'h01A0), 32'h0000_1A0F);

    list = {read(SCRATCH), read(16'h0011), read(16'h0200), read(16'h0101), read(16'h01A0)};
    values = {32'h1234_5678, 32'hA5A5_0011, 32'h0000_0033, 32'h0000_0041, 32'h0000_1A0F};
    run("read back", list, values);

    // Execution stops at the first access that does not end ok
    list = {read(SCRATCH), write(16'h0020, 32'd1), write(16'h0011, 32'hDEAD_0000)};
    values = {32'h1234_5678, 32'd0, 32'd0};
    run("write to a pipeline RO register", list, values, 1, BAD_ADDRESS);
    expect_value("oscillator register after a stopped request", osc_target.stored(16'h0011), 32'hA5A5_0011);
    list = {write(ID, 32'd1)};
    run("write to ID", list, values, 0, BAD_ADDRESS);
    list = {write(PAUSE_STATUS, 32'd1)};
    run("write to PAUSE_STATUS", list, values, 0, BAD_ADDRESS);
    list = {write(SESSION, 32'd1)};
    run("write to SESSION", list, values, 0, BAD_ADDRESS);
    list = {read(16'h0410)};
    run("read of an unmapped Ethernet address", list, values, 0, BAD_ADDRESS);
    list = {read(16'h0050)};
    run("read of a gap in the map", list, values, 0, BAD_ADDRESS);
    list = {read(16'h0013)};
    run("read of an address no oscillator register answers", list, values, 0, BAD_ADDRESS);
    list = {write(16'h0140, 32'd1)};
    run("write to a right RO register", list, values, 0, BAD_ADDRESS);

    // A target that never answers is given up after 255 of its cycles
    list = {read(16'h0300), read(16'h0301), read(16'h0300)};
    values = {32'h0120_0300, 32'd0, 32'd0};
    run("read that the pipeline target never answers", list, values, 1, BAD_ADDRESS);
    list = {read(16'h0300)};
    run("pipeline read after the bridge time-out", list, values);
    end_case("writes");
  endtask

  task automatic case_modify();
    access_t list [$];
    logic [31:0] values [$];
    logic [31:0] old [4];
    logic [15:0] addresses [4] = '{16'h0040, 16'h0021, 16'h0190, 16'h002B};
    logic [31:0] data = 32'hF0F0_1234, mask = 32'h00FF_FF00;
    int strobes;
    start_case("read-modify-write");
    old[0] = osc_target.stored(addresses[0]);
    old[1] = pipe_target.stored(addresses[1]);
    old[2] = left_target.stored(addresses[2]);
    old[3] = right_target.stored(addresses[3]);
    list = {modify(addresses[0], data, mask), modify(addresses[1], data, mask), modify(addresses[2], data, mask),
            modify(addresses[3], data, mask), modify(SCRATCH, 32'hFFFF_0000, 32'h0F0F_0F0F)};
    values = {old[0], old[1], old[2], old[3], 32'h1234_5678};
    run("read-modify-write in every domain", list, values);
    expect_value("oscillator register after RMW", osc_target.stored(addresses[0]), merged(old[0], data, mask));
    expect_value("pipeline register after RMW", pipe_target.stored(addresses[1]), merged(old[1], data, mask));
    expect_value("left register after RMW", left_target.stored(addresses[2]), merged(old[2], data, mask));
    expect_value("right register after RMW", right_target.stored(addresses[3]), merged(old[3], data, mask));
    expect_register("SCRATCH after RMW", SCRATCH, merged(32'h1234_5678, 32'hFFFF_0000, 32'h0F0F_0F0F));

    // Read and write back to back on the target bus
    check_pair("oscillator", osc_target.history, addresses[0], merged(old[0], data, mask));
    check_pair("pipeline", pipe_target.history, addresses[1], merged(old[1], data, mask));
    check_pair("left", left_target.history, addresses[2], merged(old[2], data, mask));
    check_pair("right", right_target.history, addresses[3], merged(old[3], data, mask));

    // On an RO register the read is not followed by a write
    strobes = pipe_target.strobes;
    list = {modify(16'h0031, 32'hFFFF_FFFF, 32'hFFFF_FFFF)};
    values = {32'd0};
    run("RMW of a pipeline RO register", list, values, 0, BAD_ADDRESS);
    if (pipe_target.strobes != strobes + 2)
      fail($sformatf("RMW of an RO register made %0d strobes, expected 2", pipe_target.strobes - strobes));
    list = {modify(ID, 32'hFFFF_FFFF, 32'hFFFF_FFFF)};
    run("RMW of ID", list, values, 0, BAD_ADDRESS);
    list = {modify(16'h0013, 32'hFFFF_FFFF, 32'hFFFF_FFFF)};
    strobes = osc_target.strobes;
    run("RMW of an unanswered oscillator address", list, values, 0, BAD_ADDRESS);
    if (osc_target.strobes != strobes + 1)
      fail($sformatf("RMW of an unmapped address made %0d strobes, expected the read alone", osc_target.strobes - strobes));
    end_case("read-modify-write");
  endtask

  function automatic void check_pair(input string domain, input ethernet_unit_pkg::entry_t history [$],
                                     input logic [15:0] address, input logic [31:0] value);
    int n;
    n = history.size();
    if (n < 2 || history[n - 2].write || history[n - 2].address != address || !history[n - 1].write
        || history[n - 1].address != address || history[n - 1].data != value)
      fail($sformatf("%s RMW is not a read and a write of %08h at %04h", domain, value, address));
  endfunction

  // Repeats, stale numbers and other sessions
  task automatic case_repeat();
    access_t list [$];
    logic [31:0] values [$];
    bytes_t payload, expected;
    result_t results [$];
    int strobes;
    logic [31:0] old;
    start_case("repeat");
    old = osc_target.stored(16'h0042);
    list = {write(16'h0201, 32'h0000_0201), modify(16'h0042, 32'h0000_0001, 32'h0000_0001), read(16'h0042)};
    last_number++;
    payload = access_request(session, last_number, list);
    results.push_back('{OP_WRITE, OK, 16'h0201, 32'd0});
    results.push_back('{OP_RMW, OK, 16'h0042, old});
    results.push_back('{OP_READ, OK, 16'h0042, old | 32'd1});
    expected = access_reply(session, last_number, list, results);
    expect_reply("request before its repeat", payload, expected);
    strobes = total_strobes();
    expect_reply("repeated request", payload, expected);
    expect_reply("request repeated twice", payload, expected);
    if (total_strobes() != strobes)
      fail($sformatf("a repeated request ran %0d accesses again", total_strobes() - strobes));
    end_case("repeat");
  endtask

  task automatic case_stale();
    access_t list [$];
    int strobes;
    start_case("bad-sequence");
    list = {write(16'h0011, 32'h5555_5555)};
    strobes = total_strobes();
    expect_reply("number last - 1", access_request(session, last_number - 1, list),
                 header(ACCESS | REPLY, session, 0, BAD_SEQUENCE, last_number - 1));
    expect_reply("number last + 2", access_request(session, last_number + 2, list),
                 header(ACCESS | REPLY, session, 0, BAD_SEQUENCE, last_number + 2));
    expect_reply("number last - 2^31", access_request(session, last_number ^ 32'h8000_0000, list),
                 header(ACCESS | REPLY, session, 0, BAD_SEQUENCE, last_number ^ 32'h8000_0000));
    bad_sequence_answers += 3;
    if (total_strobes() != strobes) fail("a bad-sequence request ran an access");
    expect_rejects("PROTOCOL_REJECTS after bad-sequence");
    end_case("bad-sequence");
  endtask

  task automatic case_session();
    access_t list [$];
    logic [31:0] values [$];
    int strobes;
    start_case("not-synchronized");
    list = {write(16'h0011, 32'h6666_6666)};
    strobes = total_strobes();
    expect_reply("another session", access_request(session + 16'd1, last_number + 1, list),
                 header(ACCESS | REPLY, session + 16'd1, 0, NOT_SYNCHRONIZED, last_number + 1));
    expect_reply("session 0", access_request(16'd0, last_number + 1, list),
                 header(ACCESS | REPLY, 16'd0, 0, NOT_SYNCHRONIZED, last_number + 1));
    expect_reply("previous session", access_request(session - 16'd1, last_number, list),
                 header(ACCESS | REPLY, session - 16'd1, 0, NOT_SYNCHRONIZED, last_number));
    not_synchronized_answers += 3;
    if (total_strobes() != strobes) fail("a not-synchronized request ran an access");
    expect_rejects("PROTOCOL_REJECTS after not-synchronized");

    // The number of the rejected requests is still free
    values = {32'd0};
    run("request after the rejected ones", list, values);
    expect_value("oscillator register", osc_target.stored(16'h0011), 32'h6666_6666);
    end_case("not-synchronized");
  endtask

  task automatic case_bad_request();
    access_t list [$];
    bytes_t payload;
    int strobes;
    logic [31:0] number;
    start_case("bad-request");
    strobes = total_strobes();
    number = last_number + 1;
    list = {write(16'h0011, 32'h7777_7777), write(16'h0200, 32'h7777_7777)};

    payload = access_request(session, number, list);
    payload[6] = 8'd3;
    expect_reply("count above the entries", payload, header(ACCESS | REPLY, session, 0, BAD_REQUEST, number));

    payload = access_request(session, number, list);
    payload[12 + 12] = 8'h04;
    expect_reply("op 4 in the last entry", payload, header(ACCESS | REPLY, session, 0, BAD_REQUEST, number));

    payload = access_request(session, number, list);
    payload.push_back(8'h00);
    expect_reply("one byte more than the count", payload, header(ACCESS | REPLY, session, 0, BAD_REQUEST, number));

    payload = header(ACCESS, session, 0, 8'h00, number);
    expect_reply("ACCESS with no entry", payload, header(ACCESS | REPLY, session, 0, BAD_REQUEST, number));

    payload = access_request(session, number, list);
    payload[3] = 8'h03;
    expect_reply("opcode 3", payload, header(8'h83, session, 0, BAD_REQUEST, number));

    payload = header(SYNC, 16'd0, 1, 8'h00, number);
    expect_reply("SYNC with a count", payload, header(SYNC | REPLY, 16'd0, 0, BAD_REQUEST, number));

    // Malformed whatever the session and number
    payload = access_request(session + 16'd7, number + 5, list);
    payload[6] = 8'd0;
    expect_reply("count 0 in another session", payload,
                 header(ACCESS | REPLY, session + 16'd7, 0, BAD_REQUEST, number + 5));

    // Another magic or version gets no reply
    payload = access_request(session, number, list);
    payload[0] = 8'h00;
    send_request(payload);
    payload = access_request(session, number, list);
    payload[2] = 8'h02;
    send_request(payload);
    payload = access_request(session, number, list);
    payload[3] = 8'h82;
    send_request(payload);
    expect_silence("other magic, version or a reply opcode", 30.0e6);

    if (total_strobes() != strobes) fail("a bad request ran an access");
    expect_register("SESSION after bad requests", SESSION, {15'd0, 1'b1, session});
    expect_value("oscillator register after bad requests", osc_target.stored(16'h0011), 32'h6666_6666);
    end_case("bad-request");
  endtask

  // Target domains in reset
  task automatic case_domain_error();
    access_t list [$];
    logic [31:0] values [$];
    logic [15:0] addresses [4] = '{16'h0010, 16'h0020, 16'h0100, 16'h0029};
    logic [15:0] tags [4] = '{16'h0510, 16'h0120, 16'h0801, 16'h0802};
    int strobes;
    start_case("domain-error");
    for (int d = 0; d < 4; d++) begin
      hold_target(d, 1);
      strobes = total_strobes();
      list = {read(SCRATCH), read(addresses[d]), read(addresses[d])};
      values = {merged(32'h1234_5678, 32'hFFFF_0000, 32'h0F0F_0F0F), 32'd0, 32'd0};
      run($sformatf("read of domain %0d in reset", d), list, values, 1, DOMAIN_ERROR);
      if (total_strobes() != strobes) fail($sformatf("domain %0d strobed in reset", d));

      // The first request after the release is answered normally
      hold_target(d, 0);
      list = {read(addresses[d])};
      values = {read_only(tags[d], addresses[d])};
      run($sformatf("read of domain %0d after its reset", d), list, values);
    end
    end_case("domain-error");
  endtask

  task automatic case_domain_reset_in_flight();
    access_t list [$];
    bytes_t got;
    bit matched;
    int count;
    start_case("aborted");
    for (int i = 0; i < 64; i++) list.push_back(read(16'h0012));
    last_number++;
    exchanges++;
    send_request(access_request(session, last_number, list));
    #(12.0e6);
    hold_target(OSC, 1);
    #(1.0e6);
    hold_target(OSC, 0);
    transact_wait(ACCESS, last_number, got, matched);
    if (!matched) fail("request cut by an oscillator reset: no reply");
    else begin
      count = got[6];
      if (got[7] != ABORTED && got[7] != DOMAIN_ERROR)
        fail($sformatf("request cut by an oscillator reset ends %s", status_text(got[7])));
      if (count < 2 || count >= 64 || got.size() != 12 + 8 * count)
        fail($sformatf("request cut by an oscillator reset: %0d entries in %0d bytes", count, got.size()));
      else
        for (int i = 0; i < count; i++) begin
          if (got[13 + 8 * i] != (i == count - 1 ? got[7] : OK)
              || get32(got, 16 + 8 * i) != (i == count - 1 ? 32'd0 : read_only(16'h0510, 16'h0012)))
            fail($sformatf("request cut by an oscillator reset: entry %0d is %s with %08h", i,
                           status_text(got[13 + 8 * i]), get32(got, 16 + 8 * i)));
        end
      $display("%t oscillator reset cut the request after %0d accesses (%s)", $realtime, count, status_text(got[7]));
    end
    end_case("aborted");
  endtask

  // Waits for the reply to a request sent before
  task automatic transact_wait(input logic [7:0] opcode, input logic [31:0] number, output bytes_t got,
                               output bit matched, input real timeout = TIMEOUT);
    real deadline;
    deadline = $realtime + timeout;
    matched = 0;
    while (!matched && $realtime < deadline) begin
      if (host.register_replies.size() == 0) begin
        #(ETH_PERIOD);
        continue;
      end
      got = host.register_replies.pop_front();
      void'(host.register_reply_times.pop_front());
      if (got.size() >= 12 && got[3] == (opcode | REPLY) && get32(got, 8) == number) matched = 1;
      else fail($sformatf("unexpected register reply of %0d bytes, status %s, number %08h, waiting for %08h",
                          got.size(), status_text(got[7]), get32(got, 8), number));
    end
  endtask

  // Release of a target reset around the arrival of an access. Each access
  // must either run once and end ok, or not run and end domain-error.
  task automatic case_release_sweep(input int domain, input logic [15:0] address, input logic [15:0] tag,
                                    input real step);
    access_t list [$];
    bytes_t got;
    bit matched;
    int strobes, ran, refused;
    logic [31:0] number;
    start_case($sformatf("release sweep, domain %0d", domain));
    ran = 0;
    refused = 0;
    list = {read(address)};
    for (int k = 0; k < 40; k++) begin
      hold_target(domain, 1);
      #(1.0e6);
      strobes = total_strobes();
      last_number++;
      number = last_number;
      exchanges++;
      send_request(access_request(session, number, list));
      host.wait_sent();
      #(k * step);
      target_hold[domain] = 0;
      transact_wait(ACCESS, number, got, matched);
      if (!matched || got.size() != 20) begin
        fail($sformatf("release sweep %0d: no reply or %0d bytes", k, got.size()));
        continue;
      end
      if (got[7] == OK && get32(got, 16) == read_only(tag, address) && total_strobes() == strobes + 1) ran++;
      else if (got[7] == DOMAIN_ERROR && get32(got, 16) == 0 && total_strobes() == strobes) refused++;
      else fail($sformatf("release %.0f ns after the request: %s with %08h and %0d strobes", k * step / 1000.0,
                          status_text(got[7]), get32(got, 16), total_strobes() - strobes));
      wait (target_rst[domain] == 0);
    end
    $display("%t release sweep, domain %0d: %0d ran, %0d refused", $realtime, domain, ran, refused);
    if (ran == 0 || refused == 0) fail("the release sweep did not reach both sides of the release");
    end_case($sformatf("release sweep, domain %0d", domain));
  endtask

  // Receive reset alone, in the middle of a request frame
  task automatic case_receive_reset();
    access_t list [$];
    logic [31:0] values [$];
    logic [31:0] count_dropped;
    int strobes;
    start_case("receive reset");
    read_register(FRAMES_DROPPED, count_dropped);
    strobes = total_strobes();
    list = {write(16'h0201, 32'h0000_5A5A)};
    send_request(access_request(session, last_number + 1, list));
    wait (host.transmitting);
    #(200.0e3);
    @(posedge rx_clk);
    rst_rx_hold = 1;
    repeat (4) @(posedge rx_clk);
    rst_rx_hold = 0;
    host.wait_sent();
    expect_silence("request cut by the receive reset", 10.0e6);
    if (total_strobes() != strobes) fail("a request cut by the receive reset ran an access");
    expect_register("FRAMES_DROPPED after the receive reset", FRAMES_DROPPED, count_dropped + 32'd1);

    values = {32'd0};
    run("request after the receive reset", list, values);
    expect_value("pipeline register", pipe_target.stored(16'h0201), 32'h0000_5A5A);
    end_case("receive reset");
  endtask

  // Readout datagrams
  int events_sent = 0;

  task automatic case_readout();
    start_case("readout");
    send_record(event_record(24'h000101, 12'd100, 1, 0));
    send_record(event_record(24'h000102, 12'd200, 1, 3));
    send_record(overflow_record(32'h0000_0103, 32'd7, 12'd301));
    send_record(event_record(24'h000110, 12'd3563, 4, 2));
    send_record(event_record(24'hFFFFFF, 12'd0, 8, 16));
    send_record(event_record(24'h000111, 12'd5, 1, 16));
    send_record(overflow_record(32'h0000_0112, 32'd1, 12'd6));
    events_sent += 7;
    check_datagrams(200.0e6);
    expect_register("EVENTS_SENT", EVENTS_SENT, 32'(events_sent));
    end_case("readout");
  endtask

  // Pauses
  task automatic case_pause();
    real start, cancel, waited;
    bytes_t got;
    bit matched;
    logic [31:0] status;
    access_t list [$];
    start_case("pause");

    // A pause that runs out by itself holds a record for its full time
    host.send_pause(16'd100);
    start = host.last_sent_end;
    send_record(event_record(24'h000200, 12'd10, 1, 1));
    while (host.readout_queue.size() == 0 && $realtime < start + 100.0e6) #(ETH_PERIOD);
    waited = host.readout_queue.size() > 0 ? host.readout_queue[0].start - start : -1.0;
    if (waited < 51.2e6 || waited > 53.0e6)
      fail($sformatf("datagram %.3f us after a pause of 51.2 us", waited / 1.0e6));
    events_sent++;
    check_datagrams(10.0e6);

    // A pause renewed and then cancelled holds records and a register reply
    host.send_pause(16'd200);
    start = host.last_sent_end;
    for (int i = 0; i < 5; i++) send_record(event_record(24'h000210 + 24'(i), 12'(20 + i), 2, i));
    events_sent += 5;
    #(5.0e6);
    list = {read(PAUSE_STATUS)};
    last_number++;
    exchanges++;
    send_request(access_request(session, last_number, list));
    #(55.0e6);
    host.send_pause(16'd200);
    #(60.0e6);
    if (host.readout_queue.size() != 0 || host.register_replies.size() != 0)
      fail($sformatf("%0d datagrams and %0d replies sent during the pause", host.readout_queue.size(),
                     host.register_replies.size()));
    host.send_pause(16'd0);
    cancel = host.last_sent_end;

    // The reply leaves first once the pause is cancelled
    while (host.register_replies.size() == 0 && $realtime < cancel + 20.0e6) #(ETH_PERIOD);
    if (host.register_replies.size() == 0) fail("no reply after the pause was cancelled");
    else begin
      if (host.register_reply_times[0] - cancel > 3.0e6)
        fail($sformatf("reply %.3f us after the cancel", (host.register_reply_times[0] - cancel) / 1.0e6));
      while (host.readout_queue.size() == 0 && $realtime < cancel + 20.0e6) #(ETH_PERIOD);
      if (host.readout_queue.size() > 0 && host.readout_queue[0].start < host.register_reply_times[0])
        fail("a readout datagram left ahead of the waiting reply");
      transact_wait(ACCESS, last_number, got, matched);
      status = get32(got, 16);
      if (!matched || got.size() != 20 || status[0] != 1'b1 || status[31:16] != 16'd2)
        fail($sformatf("PAUSE_STATUS read during the pause: %08h", status));
    end
    check_datagrams(50.0e6);

    read_register(PAUSE_STATUS, status);
    expect_value("PAUSE_STATUS after the cancel", status, {16'd4, 16'd0});
    read_register(PAUSE_TIME, status);
    waited = (cancel - start) / 1.0e6 + 51.2;
    if (real'(status) < waited - 2.0 || real'(status) > waited + 2.0)
      fail($sformatf("PAUSE_TIME %0d us, expected about %.1f", status, waited));
    expect_register("EVENTS_SENT after the pauses", EVENTS_SENT, 32'(events_sent));
    end_case("pause");
  endtask

  // IPv4 header checksum recomputed after an edit
  function automatic bytes_t with_checksum(input bytes_t packet, input int header_length);
    logic [15:0] checksum;
    packet[10] = 8'h00;
    packet[11] = 8'h00;
    checksum = ~ones_sum(packet, 0, header_length, 0);
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    return packet;
  endfunction

  // Sends one frame that must be dropped, then checks that nothing answered
  // or ran and that FRAMES_DROPPED went up by one
  logic [31:0] dropped_count;

  task automatic expect_dropped(input string what, input bytes_t frame, input bit pad = 1, input int error_at = -1);
    int strobes;
    strobes = total_strobes();
    host.send_frame(frame, 0, error_at, pad);
    host.wait_sent();
    expect_silence(what, 3.0e6);
    if (host.icmp_replies.size() != 0 || host.arp_replies.size() != 0) begin
      fail({what, ": answered"});
      host.icmp_replies.delete();
      host.arp_replies.delete();
    end
    if (total_strobes() != strobes) fail({what, ": ran an access"});
    dropped_count++;
    expect_register({"FRAMES_DROPPED after ", what}, FRAMES_DROPPED, dropped_count);
  endtask

  // Frames of other kinds that the MAC must drop
  bytes_t drop_frames [$];
  string  drop_names [$];
  bit     drop_pad [$];
  int     drop_error [$];

  function automatic void add_drop(input string what, input bytes_t frame, input bit pad = 1, input int error_at = -1);
    drop_frames.push_back(frame);
    drop_names.push_back(what);
    drop_pad.push_back(pad);
    drop_error.push_back(error_at);
  endfunction

  task automatic build_drops(input bytes_t payload);
    bytes_t segment, packet, frame, message;
    drop_frames.delete();
    drop_names.delete();
    drop_pad.delete();
    drop_error.delete();

    segment = udp_segment(host.host_ip, host.board_ip, host.client_port, REGISTER_PORT, payload);

    frame = ethernet_header(48'hFFFF_FFFF_FFFF, host.host_mac, TYPE_ARP);
    put16(frame, 16'd1);
    put16(frame, TYPE_IPV4);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'd1);
    put48(frame, host.host_mac);
    put32(frame, host.host_ip);
    put48(frame, 48'd0);
    put32(frame, host.board_ip);
    add_drop("runt ARP request", frame, 0);

    frame = ethernet_header(host.board_mac, host.host_mac, TYPE_VLAN);
    put16(frame, 16'h0005);
    put16(frame, TYPE_IPV4);
    append(frame, ipv4_packet(host.host_ip, host.board_ip, 8'd17, segment));
    add_drop("VLAN-tagged request", frame);

    frame = ethernet_header(host.board_mac, host.host_mac, TYPE_IPV6);
    append(frame, ipv4_packet(host.host_ip, host.board_ip, 8'd17, segment));
    add_drop("IPv6 frame", frame);

    packet = ipv4_packet(host.host_ip, host.board_ip, 8'd17, segment);
    packet[0] = 8'h46;
    put16(packet, 16'h0000);
    put16(packet, 16'h0000);
    for (int i = packet.size() - 1; i >= 24; i--) packet[i] = packet[i - 4];
    for (int i = 20; i < 24; i++) packet[i] = i == 23 ? 8'h00 : 8'h01;
    packet[2] = 8'(packet.size() >> 8);
    packet[3] = 8'(packet.size());
    frame = ethernet_header(host.board_mac, host.host_mac, TYPE_IPV4);
    append(frame, with_checksum(packet, 24));
    add_drop("IPv4 with options", frame);

    packet = ipv4_packet(host.host_ip, host.board_ip, 8'd17, segment);
    packet[0] = 8'h46;
    put16(packet, 16'h0000);
    for (int i = packet.size() - 1; i >= 24; i--) packet[i] = packet[i - 4];
    for (int i = 20; i < 24; i++) packet[i] = i == 23 ? 8'h00 : 8'h01;
    packet[2] = 8'(packet.size() >> 8);
    packet[3] = 8'(packet.size());
    frame = ethernet_header(host.board_mac, host.host_mac, TYPE_IPV4);
    append(frame, with_checksum(packet, 24));
    add_drop("IPv4 with options, UDP cut short", frame);

    frame = ethernet_header(host.board_mac, host.host_mac, TYPE_IPV4);
    append(frame, ipv4_packet(host.host_ip, host.board_ip, 8'd17, segment, 16'd2, 16'h2000));
    add_drop("first fragment", frame);

    frame = ethernet_header(host.board_mac, host.host_mac, TYPE_IPV4);
    append(frame, ipv4_packet(host.host_ip, host.board_ip, 8'd17, segment, 16'd3, 16'h0010));
    add_drop("later fragment", frame);

    packet = ipv4_packet(host.host_ip, host.board_ip, 8'd17, segment);
    packet[3] = packet[3] + 8'd40;
    frame = ethernet_header(host.board_mac, host.host_mac, TYPE_IPV4);
    append(frame, with_checksum(packet, 20));
    add_drop("IP total length past the frame", frame);

    frame = ethernet_header(48'h02_00_00_00_00_99, host.host_mac, TYPE_IPV4);
    append(frame, ipv4_packet(host.host_ip, host.board_ip, 8'd17, segment));
    add_drop("request to another MAC", frame);

    frame = ethernet_header(48'hFFFF_FFFF_FFFF, host.host_mac, TYPE_IPV4);
    append(frame, ipv4_packet(host.host_ip, host.board_ip, 8'd17, segment));
    add_drop("request to the broadcast MAC", frame);

    frame = ethernet_header(host.board_mac, host.host_mac, TYPE_IPV4);
    append(frame, ipv4_packet(host.host_ip, 32'hC0A8_010B, 8'd17,
                              udp_segment(host.host_ip, 32'hC0A8_010B, host.client_port, REGISTER_PORT, payload)));
    add_drop("request to another IP address", frame);

    add_drop("request with a receive error", host.udp_frame(host.client_port, REGISTER_PORT, payload), 1, 50);

    frame = ethernet_header(48'h02_00_00_00_00_99, host.host_mac, TYPE_PAUSE);
    put16(frame, 16'h0001);
    put16(frame, 16'hFFFF);
    add_drop("pause to another MAC", frame);

    message = '{8'd8, 8'd0, 8'h12, 8'h34, 8'h00, 8'h07, 8'h00, 8'h01, 8'hAA, 8'h55};
    frame = ethernet_header(host.board_mac, host.host_mac, TYPE_IPV4);
    append(frame, ipv4_packet(host.host_ip, host.board_ip, 8'd1, message));
    add_drop("echo request with a bad ICMP checksum", frame);
  endtask

  task automatic case_dropped_kinds();
    access_t list [$];
    bytes_t payload, frame, got;
    bit matched;
    start_case("dropped frame kinds");
    read_register(FRAMES_DROPPED, dropped_count);
    list = {write(16'h0200, 32'hBAD0_0002)};

    // Every frame carries a request under the next free number, so a frame
    // that is taken by mistake shows in the target
    build_drops(access_request(session, last_number + 1, list));
    foreach (drop_frames[i]) expect_dropped(drop_names[i], drop_frames[i], drop_pad[i], drop_error[i]);

    // The same frames back to back, then a request
    build_drops(access_request(session, last_number + 1, list));
    foreach (drop_frames[i]) begin
      host.send_frame(drop_frames[i], 0, drop_error[i], drop_pad[i]);
      dropped_count++;
    end
    host.wait_sent();
    expect_silence("frames dropped back to back", 3.0e6);
    expect_register("FRAMES_DROPPED after frames back to back", FRAMES_DROPPED, dropped_count);

    // A zero UDP checksum is accepted
    last_number++;
    exchanges++;
    payload = access_request(session, last_number, list);
    host.send_frame(host.udp_frame(host.client_port, REGISTER_PORT, payload, 0));
    transact_wait(ACCESS, last_number, got, matched);
    if (!matched || got.size() != 20 || got[7] != OK) fail("request with a zero UDP checksum: no ok reply");
    expect_value("pipeline register", pipe_target.stored(16'h0200), 32'hBAD0_0002);

    // A pause to our own address holds a datagram
    frame = ethernet_header(host.board_mac, host.host_mac, TYPE_PAUSE);
    put16(frame, 16'h0001);
    put16(frame, 16'd40);
    host.send_frame(frame);
    host.wait_sent();
    send_record(event_record(24'h000290, 12'd90, 1, 0));
    events_sent++;
    while (host.readout_queue.size() == 0 && $realtime < host.last_sent_end + 50.0e6) #(ETH_PERIOD);
    if (host.readout_queue.size() == 0 || host.readout_queue[0].start - host.last_sent_end < 20.48e6)
      fail("a pause sent to our own address was not honoured");
    check_datagrams(10.0e6);
    end_case("dropped frame kinds");
  endtask

  // ARP reply, echo reply, register reply and datagram all waiting behind a
  // pause leave in that order
  task automatic case_priority();
    access_t list [$];
    bytes_t got;
    bit matched, arp_answered, echo_answered;
    int first;
    real cancel;
    string expected [4] = '{"arp", "echo", "reply", "readout"};
    start_case("priority");
    arp_answered = 0;
    echo_answered = 0;
    host.send_pause(16'hFFFF);
    send_record(event_record(24'h000280, 12'd80, 1, 2));
    events_sent++;
    fork
      begin
        bit answered;
        logic [47:0] found;
        host.arp_request(host.board_ip, 200.0e6, answered, found);
        arp_answered = answered;
      end
      begin
        bit answered;
        host.ping(16'h0042, 16'd9, 100, 200.0e6, answered);
        echo_answered = answered;
      end
    join_none
    list = {read(SCRATCH)};
    last_number++;
    exchanges++;
    send_request(access_request(session, last_number, list));
    host.wait_sent();
    #(10.0e6);
    first = sent_kinds.size();
    host.send_pause(16'd0);
    cancel = host.last_sent_end;
    while (sent_kinds.size() < first + 4 && $realtime < cancel + 50.0e6) #(ETH_PERIOD);
    if (sent_kinds.size() != first + 4)
      fail($sformatf("%0d frames after the cancel, expected 4", sent_kinds.size() - first));
    else
      for (int i = 0; i < 4; i++)
        if (sent_kinds[first + i] != expected[i])
          fail($sformatf("frame %0d after the cancel is %s, expected %s", i, sent_kinds[first + i], expected[i]));
    transact_wait(ACCESS, last_number, got, matched);
    if (!matched) fail("register reply held by the pause: missing");
    #(5.0e6);
    if (!arp_answered || !echo_answered)
      fail($sformatf("after the cancel: ARP answered %0d, echo answered %0d", arp_answered, echo_answered));
    check_datagrams(20.0e6);
    end_case("priority");
  endtask

  // A second request sent while the engine still runs the first is either
  // dropped and counted, or held and answered after the first
  task automatic case_request_while_busy();
    access_t list [$], second [$];
    bytes_t got;
    bit matched;
    logic [31:0] count_dropped, after, first_number;
    start_case("request while busy");
    read_register(FRAMES_DROPPED, count_dropped);
    for (int i = 0; i < 64; i++) list.push_back(read(16'h0012));
    second = {write(SCRATCH, 32'h0000_B05E)};
    last_number++;
    first_number = last_number;
    exchanges += 2;
    send_request(access_request(session, first_number, list));
    send_request(access_request(session, first_number + 1, second));
    transact_wait(ACCESS, first_number, got, matched);
    if (!matched || got.size() != 12 + 8 * 64 || got[7] != OK) fail("first request: no reply or not ok");
    transact_wait(ACCESS, first_number + 1, got, matched, 20.0e6);
    if (matched) begin
      last_number++;
      if (got.size() != 20 || got[7] != OK) fail("second request answered, but not ok");
      expect_register("SCRATCH after the held request", SCRATCH, 32'h0000_B05E);
      expect_register("FRAMES_DROPPED after the held request", FRAMES_DROPPED, count_dropped);
      $display("%t second request held and answered", $realtime);
    end else begin
      read_register(FRAMES_DROPPED, after);
      expect_value("FRAMES_DROPPED after the dropped request", after, count_dropped + 32'd1);
      $display("%t second request dropped and counted", $realtime);
    end
    end_case("request while busy");
  endtask

  // Ethernet-domain reset while a datagram is on the wire
  task automatic case_reset_while_sending();
    access_t list [$];
    logic [31:0] values [$];
    int cut;
    start_case("Ethernet reset while sending");
    cut = host.cut_frames;
    send_record(event_record(24'h000400, 12'd40, 8, 16));
    while (!sending) #(ETH_PERIOD);
    #(3.0e6);
    host.cut_from = $realtime;
    host.cut_until = $realtime + 2.0e6;
    reset_ethernet(20);
    expected_records.delete();
    #(20.0e6);
    if (host.cut_frames != cut + 1) fail($sformatf("%0d frames cut by the reset, expected 1", host.cut_frames - cut));
    if (host.readout_queue.size() != 0) fail("the datagram cut by the reset was received whole");
    host.readout_queue.delete();

    sync("SYNC after the reset while sending");
    not_synchronized_answers = 0;
    bad_sequence_answers = 0;
    send_record(event_record(24'h000401, 12'd41, 1, 1));
    check_datagrams(20.0e6);
    list = {read(EVENTS_SENT), read(FRAMES_DROPPED)};
    values = {32'd1, 32'd0};
    run("counters after the reset while sending", list, values);
    end_case("Ethernet reset while sending");
  endtask

  // Frames that must be dropped and counted
  task automatic case_dropped();
    access_t list [$];
    logic [31:0] values [$];
    bytes_t payload, frame;
    logic [31:0] count_before;
    int strobes, dropped;
    bit answered;
    logic [47:0] found;
    start_case("dropped frames");
    read_register(FRAMES_DROPPED, count_before);
    strobes = total_strobes();
    list = {write(16'h0200, 32'hBAD0_0001)};
    payload = access_request(session, last_number + 1, list);

    host.send_frame(host.udp_frame(host.client_port, REGISTER_PORT, payload), 1);
    frame = host.udp_frame(host.client_port, REGISTER_PORT, payload);
    frame[14 + 10] ^= 8'h01;
    host.send_frame(frame);
    host.send_frame(host.udp_frame(host.client_port, 16'd5123, payload));
    frame = host.udp_frame(host.client_port, REGISTER_PORT, payload);
    frame[14 + 20 + 6] ^= 8'h01;
    host.send_frame(frame);
    for (int i = 0; i < 1480; i++) payload.push_back(8'(i));
    host.send_frame(host.udp_frame(host.client_port, REGISTER_PORT, payload));
    host.arp_request(32'hC0A8_0177, 5.0e6, answered, found);
    if (answered) fail("ARP reply for another address");
    dropped = 6;
    expect_silence("dropped frames", 20.0e6);
    if (total_strobes() != strobes) fail("a dropped frame ran an access");
    expect_register("FRAMES_DROPPED", FRAMES_DROPPED, count_before + 32'(dropped));

    // The number of the dropped request is still free
    values = {32'd0};
    run("request after the dropped frames", list, values);
    expect_value("pipeline register", pipe_target.stored(16'h0200), 32'hBAD0_0001);
    end_case("dropped frames");
  endtask

  // Address registers. The reply to the write that changes an address
  // leaves from the address the request was sent to, so the host follows
  // the change only once it has that reply.
  task automatic case_addresses();
    access_t list [$];
    logic [31:0] values [$];
    bytes_t frame;
    bit answered;
    logic [47:0] found, old_mac;
    start_case("address registers");

    list = {write(IP_ADDRESS, 32'hC0A8_0114), read(IP_ADDRESS)};
    values = {32'd0, 32'hC0A8_0114};
    run("new IP address", list, values);
    host.board_ip = 32'hC0A8_0114;
    expect_register("IP_ADDRESS through the new address", IP_ADDRESS, 32'hC0A8_0114);
    host.arp_request(32'hC0A8_0114, 20.0e6, answered, found);
    if (!answered || found != host.board_mac) fail("ARP request for the new IP address: no reply");
    host.ping(16'h0077, 16'd1, 20, 20.0e6, answered);
    if (!answered) fail("echo request to the new IP address: no reply");

    old_mac = host.board_mac;
    list = {write(MAC_HIGH, 32'h0000_0600), write(MAC_LOW, 32'h0000_0077)};
    values = {32'd0, 32'd0};
    run("new MAC address", list, values);
    host.board_mac = 48'h06_00_00_00_00_77;
    list = {read(MAC_HIGH), read(MAC_LOW)};
    values = {32'h0000_0600, 32'h0000_0077};
    run("MAC address through the new address", list, values);

    read_register(FRAMES_DROPPED, dropped_count);
    list = {write(16'h0200, 32'hBAD0_0003)};
    frame = ethernet_header(old_mac, host.host_mac, TYPE_IPV4);
    append(frame, ipv4_packet(host.host_ip, host.board_ip, 8'd17,
                              udp_segment(host.host_ip, host.board_ip, host.client_port, REGISTER_PORT,
                                          access_request(session, last_number + 1, list))));
    expect_dropped("request to the old MAC address", frame);

    // Readout destination
    list = {write(DEST_MAC_HIGH, 32'h0000_0200), write(DEST_MAC_LOW, 32'h0000_0010), write(DEST_IP, 32'hC0A8_0102),
            write(DEST_PORT, 32'd6000)};
    values = {32'd0, 32'd0, 32'd0, 32'd0};
    run("new readout destination", list, values);
    host.readout_mac = 48'h02_00_00_00_00_10;
    host.readout_ip = 32'hC0A8_0102;
    host.readout_port = 16'd6000;
    send_record(event_record(24'h000500, 12'd50, 2, 1));
    events_sent++;
    check_datagrams(20.0e6);
    end_case("address registers");
  endtask

  // PHY management
  task automatic mdio_command(input string what, input logic [31:0] command, output logic [31:0] status);
    access_t list [$];
    logic [31:0] values [$];
    list = {write(MDIO_COMMAND, command)};
    values = {32'd0};
    run(what, list, values);
    mdio_wait(what, status);
  endtask

  task automatic mdio_wait(input string what, output logic [31:0] status);
    real start;
    start = $realtime;
    do read_register(MDIO_STATUS, status);
    while (status[31] && $realtime < start + 100.0e6);
    if (status[31]) fail({what, ": MDIO_STATUS still busy after 100 us"});
  endtask

  task automatic case_mdio();
    access_t list [$];
    logic [31:0] values [$];
    logic [31:0] status;
    start_case("MDIO");
    if (phy_mdc !== 1'b0 || mdio_oe !== 1'b0) fail("MDC or the MDIO driver active while idle");

    // A second command while the first runs is ignored
    list = {write(MDIO_COMMAND, 32'h0424_BEEF), write(MDIO_COMMAND, 32'h0425_0001)};
    values = {32'd0, 32'd0};
    run("MDIO write and a command while busy", list, values);
    mdio_wait("MDIO write", status);
    expect_value("PHY register 4 after the write", 32'(phy.registers[4]), 32'h0000_BEEF);
    expect_value("PHY register 5 after the ignored command", 32'(phy.registers[5]), 32'h0000_1C05);
    expect_value("MDIO writes seen by the PHY", 32'(phy.writes), 32'd1);

    mdio_command("MDIO read of register 2", 32'h0022_0000, status);
    expect_value("MDIO_STATUS after reading register 2", status, 32'h0000_1C02);
    mdio_command("MDIO read of register 4", 32'h0024_0000, status);
    expect_value("MDIO_STATUS after reading register 4", status, 32'h0000_BEEF);
    expect_value("MDIO reads seen by the PHY", 32'(phy.reads), 32'd2);

    // No PHY at address 2, so the pulled-up line reads all ones
    mdio_command("MDIO read of an absent PHY", 32'h0042_0000, status);
    expect_value("MDIO_STATUS after reading an absent PHY", status, 32'h0000_FFFF);
    if (phy_mdc !== 1'b0 || mdio_oe !== 1'b0) fail("MDC or the MDIO driver active after the transactions");
    end_case("MDIO");
  endtask

  // Ethernet-domain reset in the middle of a request
  task automatic case_ethernet_reset();
    access_t list [$];
    logic [31:0] values [$];
    bytes_t got, payload;
    bit matched;
    int strobes;
    logic [15:0] old_session;
    start_case("Ethernet reset");
    for (int i = 0; i < 64; i++) list.push_back(write(16'h0041, 32'(i + 1)));
    last_number++;
    payload = access_request(session, last_number, list);
    exchanges++;
    send_request(payload);
    #(10.0e6);
    if (osc_target.stored(16'h0041) == 32'(64) || osc_target.stored(16'h0041) == 32'h0510_0041)
      fail("the request was not running when the reset came");
    host.cut_from = $realtime;
    host.cut_until = $realtime + 2.0e6;
    fork
      begin
        wait (rst_eth);
        send_record(event_record(24'h000300, 12'd30, 1, 2));
      end
    join_none
    reset_ethernet(100);
    strobes = osc_target.strobes;

    // A frame that starts right after the reset is handled normally
    old_session = session;
    expect_reply("repeat after the reset", payload, header(ACCESS | REPLY, session, 0, NOT_SYNCHRONIZED, last_number));
    not_synchronized_answers = 1;
    bad_sequence_answers = 0;
    if (host.register_replies.size() != 0) fail("a reply to the request cut by the reset was sent");
    if (osc_target.strobes > strobes + 1) fail("the request went on after the Ethernet reset");

    sync("SYNC after the reset");
    if (session != old_session + 16'd1) fail("the session counter did not go on through the reset");
    expect_register("SESSION after the reset", SESSION, {15'd0, 1'b1, session});
    expect_rejects("PROTOCOL_REJECTS after the reset");
    list = {read(SCRATCH), read(FRAMES_DROPPED), read(PAUSE_STATUS), read(PAUSE_TIME),
            read(IP_ADDRESS), read(MAC_LOW), read(DEST_MAC_LOW), read(DEST_PORT)};
    values = {32'd0, 32'd0, 32'd0, 32'd0, host.board_ip, host.board_mac[31:0], host.readout_mac[31:0],
              32'(host.readout_port)};
    run("registers after the reset", list, values);

    // The record offered from the first cycle after the reset leaves with
    // sequence number 0
    check_datagrams(50.0e6);
    expect_register("EVENTS_SENT after the reset", EVENTS_SENT, 32'd1);
    end_case("Ethernet reset");
  endtask

  // Receive delay taps, stepped to RX_DELAY and again after an Ethernet reset
  task automatic case_receive_delay();
    access_t list [$];
    logic [31:0] values [$];
    bit answered;
    start_case("receive delay");
    list = {write(RX_DELAY, 32'd40)};
    values = {32'd0};
    run("RX_DELAY of 40 taps", list, values);
    #(3.0e6);
    expect_register("RX_DELAY after 3 us", RX_DELAY, 32'h0028_0028);
    host.ping(16'h0040, 16'd1, 64, 20.0e6, answered);
    if (!answered) fail("echo with 40 receive delay taps: no reply");

    // The taps start again from 0 and need 40 steps of 64 ns
    reset_ethernet(20);
    #(10.0e6);
    sync("SYNC after the reset with receive delay");
    not_synchronized_answers = 0;
    bad_sequence_answers = 0;
    expect_register("RX_DELAY after the reset", RX_DELAY, 32'h0028_0028);
    host.ping(16'h0040, 16'd2, 64, 20.0e6, answered);
    if (!answered) fail("echo after the reset with receive delay: no reply");

    list = {write(RX_DELAY, 32'd0)};
    run("RX_DELAY back to 0", list, values);
    #(3.0e6);
    expect_register("RX_DELAY back at 0", RX_DELAY, 32'h0000_0000);
    expect_rejects("PROTOCOL_REJECTS with receive delay");
    end_case("receive delay");
  endtask

  task automatic run_cases();
    case_arp();
    case_echo();
    case_sync();
    case_reads();
    case_writes();
    case_modify();
    case_repeat();
    case_stale();
    case_session();
    case_bad_request();
    case_readout();
    case_pause();
    case_priority();
    case_request_while_busy();
    case_dropped();
    case_dropped_kinds();
    case_domain_error();
    case_domain_reset_in_flight();
    case_release_sweep(OSC, 16'h0010, 16'h0510, 30.0e3);
    case_release_sweep(LEFT, 16'h0191, 16'h0801, 15.0e3);
    case_receive_reset();
    case_addresses();
    case_mdio();
    case_ethernet_reset();
    case_reset_while_sending();
    case_receive_delay();
  endtask
