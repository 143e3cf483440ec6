// Readout datagrams against the records of the reference model
//
// With exact set, every record must equal the next line of records.hex. With
// pauses or full stores the hardware frees slices at other times than the
// model, so there every event must equal its event in records_all.hex, and
// every accept must be in exactly one event or counted in an overflow record.
// With frames_only, where resets of the pipeline restart the event numbers,
// only the datagram headers and the record structure are checked.
module tb_readout_scoreboard;
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::fail;
  import tb_ethernet_pkg::*;

  bytes_t expected [$];
  bytes_t every_event [$];
  bit     exact = 1;
  bit     enabled = 0;
  bit     frames_only = 0;
  int     corrupt = -1;

  // Results
  int  records = 0;
  int  events = 0;
  int  overflows = 0;
  int  compared = 0;
  int  mismatches = 0;
  int  dropped_total = 0;
  int  next_record = 0;
  logic [31:0] next_sequence = 0;
  bit  restart_allowed = 0;
  bit  received_event [int];
  int  overflow_first [$];
  int  overflow_count [$];
  logic [15:0] overflow_bunch [$];

  function automatic bytes_t hex_bytes(input string line);
    bytes_t b;
    int value;
    for (int i = 0; i + 1 < line.len(); i += 2) begin
      void'($sscanf(line.substr(i, i + 1), "%h", value));
      b.push_back(8'(value));
    end
    return b;
  endfunction

  task automatic load_file(input string path, ref bytes_t list [$]);
    int fd;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() > 0) list.push_back(hex_bytes(line));
    end
    $fclose(fd);
  endtask

  task automatic load(input string case_dir, input bit exact_compare);
    load_file({case_dir, "/records.hex"}, expected);
    load_file({case_dir, "/records_all.hex"}, every_event);
    exact = exact_compare;
    enabled = 1;
    if ($value$plusargs("corrupt_record=%d", corrupt) && corrupt < expected.size()) begin
      expected[corrupt][20] ^= 8'h10;
      $display("expected readout record %0d corrupted on purpose", corrupt);
    end
  endtask

  // The first datagram after an Ethernet-domain reset has sequence number 0
  function automatic void allow_restart();
    restart_allowed = 1;
  endfunction

  function automatic int first_difference(input bytes_t a, input bytes_t b);
    for (int i = 0; i < a.size() && i < b.size(); i++) if (a[i] != b[i]) return i;
    return a.size() == b.size() ? -1 : (a.size() < b.size() ? a.size() : b.size());
  endfunction

  function automatic void compare(input bytes_t got, input bytes_t want, input string what);
    int at;
    compared++;
    at = first_difference(got, want);
    if (at >= 0) begin
      mismatches++;
      fail($sformatf("readout %s: %0d bytes, expected %0d, first difference at byte %0d (%02h, expected %02h)%s",
                     what, got.size(), want.size(), at, at < got.size() ? got[at] : 8'h00,
                     at < want.size() ? want[at] : 8'h00, event_difference(got, want)));
    end
  endfunction

  // Fields of two event records that differ, block by block
  function automatic int block_length(input bytes_t record, input int at);
    int lanes, clusters;
    lanes = $countones(get32(record, at + 9));
    clusters = record[at + 2] > 16 ? 16 : int'(record[at + 2]);
    return 16 + 80 + (12 * lanes + 31) / 32 * 4 + 4 * clusters;
  endfunction

  // A field of a most-significant-bit-first stream
  function automatic logic [11:0] stream_field(input bytes_t record, input int at, input int first, input int width);
    logic [11:0] value;
    value = '0;
    for (int k = first; k < first + width; k++) value = {value[10:0], record[at + k / 8][7 - k % 8]};
    return value;
  endfunction

  function automatic string count_of(input int count, input string noun);
    string text;
    text = $sformatf("%0d %s", count, noun);
    if (count != 1) text = {text, "s"};
    return text;
  endfunction

  function automatic string event_difference(input bytes_t got, input bytes_t want);
    string text, parts;
    int got_at, want_at, strips, lanes, clusters, records;

    if (got.size() < 16 || want.size() < 16 || got[0] != 8'h01 || want[0] != 8'h01) return "";
    text = "";
    if (got[1] != want[1]) text = {text, $sformatf(", header flags %02h", got[1])};
    if (get16(got, 8) != get16(want, 8)) text = {text, $sformatf(", L1A bunch %0d", get16(got, 8))};
    if (get32(got, 12) != get32(want, 12)) text = {text, ", input error count"};
    if (got[2] != want[2]) return {text, $sformatf(", window of %0d crossings", got[2])};

    got_at = 16;
    want_at = 16;
    for (int c = 0; c < got[2]; c++) begin
      if (got_at + 16 > got.size() || want_at + 16 > want.size()
          || got_at + block_length(got, got_at) > got.size() || want_at + block_length(want, want_at) > want.size())
        return {text, $sformatf("; block %0d cut short", c)};
      parts = "";
      if (get16(got, got_at) != get16(want, want_at)) parts = {parts, $sformatf(", bunch counter %0d", get16(got, got_at))};
      if (got[got_at + 2] != want[want_at + 2])
        parts = {parts, $sformatf(", %0d clusters (expected %0d)", got[got_at + 2], want[want_at + 2])};
      if (got[got_at + 3] != want[want_at + 3]) parts = {parts, $sformatf(", flags %02h", got[got_at + 3])};
      if (get32(got, got_at + 4) != get32(want, want_at + 4) || got[got_at + 8] != want[want_at + 8])
        parts = {parts, ", lane error flags"};

      strips = 0;
      for (int strip = 0; strip < 64; strip++)
        if (stream_field(got, got_at + 16, 10 * strip, 10) != stream_field(want, want_at + 16, 10 * strip, 10)) strips++;
      if (strips > 0) parts = {parts, $sformatf(", shaped samples of %s", count_of(strips, "strip"))};

      if (get32(got, got_at + 9) != get32(want, want_at + 9)) parts = {parts, ", raw lanes included"};
      else begin
        lanes = 0;
        for (int l = 0; l < $countones(get32(got, got_at + 9)); l++)
          if (stream_field(got, got_at + 96, 12 * l, 12) != stream_field(want, want_at + 96, 12 * l, 12)) lanes++;
        if (lanes > 0) parts = {parts, $sformatf(", raw samples of %s", count_of(lanes, "lane"))};
      end

      if (got[got_at + 2] == want[want_at + 2]) begin
        clusters = got[got_at + 2] > 16 ? 16 : int'(got[got_at + 2]);
        records = 0;
        for (int r = 0; r < clusters; r++)
          if (get32(got, got_at + block_length(got, got_at) - 4 * (clusters - r))
              != get32(want, want_at + block_length(want, want_at) - 4 * (clusters - r))) records++;
        if (records > 0) parts = {parts, $sformatf(", %s", count_of(records, "cluster record"))};
      end

      if (parts != "")
        text = {text, $sformatf("; block %0d (bunch %0d): %s", c, get16(want, want_at), parts.substr(2, parts.len() - 1))};
      got_at += block_length(got, got_at);
      want_at += block_length(want, want_at);
    end
    return text;
  endfunction

  // SECDED injections into the shaped-sample words (7 to 16), as written to
  // SECDED_INJECT. A corrected crossing must read out as the model has it
  // with the corrected flags set. An uncorrectable one reads out as stored,
  // so its flips are undone before the compare, with the flags.
  logic [31:0] injections [$];
  int corrected_blocks = 0;
  int uncorrectable_blocks = 0;

  function automatic void flip_shaped(ref bytes_t record, input int block, input int word, input int bit_number);
    int packed_bit, strip, index;
    if (word < 7 || word > 16 || bit_number > 63) return;
    packed_bit = 64 * (word - 7) + bit_number;
    strip = packed_bit / 10;
    index = strip * 10 + 9 - packed_bit % 10;
    record[block + 16 + index / 8] ^= 8'h80 >> (index % 8);
  endfunction

  function automatic bytes_t undo_injections(input bytes_t record);
    int block, lanes, clusters;
    logic [31:0] raw_lanes;
    block = 16;
    for (int c = 0; c < record[2] && block + 16 <= record.size(); c++) begin
      raw_lanes = get32(record, block + 9);
      lanes = $countones(raw_lanes);
      clusters = record[block + 2] > 16 ? 16 : int'(record[block + 2]);
      if (record[block + 3][2]) begin
        corrected_blocks++;
        record[block + 3][2] = 1'b0;
        record[1][2] = 1'b0;
      end
      if (record[block + 3][3]) begin
        uncorrectable_blocks++;
        record[block + 3][3] = 1'b0;
        record[1][1] = 1'b0;
        foreach (injections[i])
          if (injections[i][15]) begin
            flip_shaped(record, block, int'(injections[i][20:16]), int'(injections[i][6:0]));
            flip_shaped(record, block, int'(injections[i][20:16]), int'(injections[i][14:8]));
          end
      end
      block += 16 + 80 + (12 * lanes + 31) / 32 * 4 + 4 * clusters;
    end
    return record;
  endfunction

  function automatic int find_event(input int number);
    foreach (every_event[i])
      if (every_event[i][0] == 8'h01 && int'(get32(every_event[i], 4)) == number) return i;
    return -1;
  endfunction

  function automatic void take(input wire_frame datagram);
    bytes_t payload, record;
    logic [31:0] sequence_number, event_number;
    int number, index;
    string what;

    payload = datagram.data;
    if (!enabled) begin
      fail($sformatf("readout datagram of %0d bytes while the readout is off", payload.size()));
      return;
    end
    if (payload.size() < 8 + 16) begin
      fail($sformatf("readout datagram of %0d bytes", payload.size()));
      return;
    end
    sequence_number = get32(payload, 0);
    if (restart_allowed) next_sequence = 0;
    if (sequence_number != next_sequence)
      fail($sformatf("readout sequence number %0d, expected %0d", sequence_number, next_sequence));
    restart_allowed = 0;
    next_sequence = sequence_number + 1;
    event_number = get32(payload, 4);
    record = slice(payload, 8, payload.size() - 8);
    records++;
    number = int'(get32(record, 4));
    what = $sformatf("record %0d (type %02h, event %0d)", records - 1, record[0], number);
    if (event_number != get32(record, 4))
      fail($sformatf("readout %s: header names event %0d", what, event_number));

    case (record[0])
      8'h01: begin
        events++;
        if (get16(record, 10) != record.size())
          fail($sformatf("readout %s: length field %0d in %0d bytes", what, get16(record, 10), record.size()));
        if (received_event.exists(number) && !frames_only) fail($sformatf("readout %s: event sent twice", what));
        received_event[number] = 1;
      end
      8'h02: begin
        overflows++;
        if (record.size() != 16) fail($sformatf("readout %s: overflow record of %0d bytes", what, record.size()));
        overflow_first.push_back(number);
        overflow_count.push_back(int'(get32(record, 8)));
        overflow_bunch.push_back(get16(record, 12));
        dropped_total += int'(get32(record, 8));
      end
      default: begin
        fail($sformatf("readout %s: unknown record type", what));
        return;
      end
    endcase

    if (record[0] == 8'h01 && injections.size() > 0) record = undo_injections(record);

    if (frames_only) return;
    if (exact) begin
      if (next_record >= expected.size()) fail($sformatf("readout %s: more records than the model's %0d", what,
                                                          expected.size()));
      else compare(record, expected[next_record], what);
      next_record++;
    end else if (record[0] == 8'h01) begin
      index = find_event(number);
      if (index < 0) fail($sformatf("readout %s: no such event in the model", what));
      else compare(record, every_event[index], what);
    end
  endfunction

  function automatic string number_list(input int numbers [$]);
    string text;
    text = "";
    foreach (numbers[i]) begin
      if (i == 12) return {text, " ..."};
      text = {text, i > 0 ? " " : "", $sformatf("%0d", numbers[i])};
    end
    return text;
  endfunction

  // Every accept is in one received event or counted in one overflow record.
  // The overflow records, in the order received, each start at the lowest
  // accept that no event and no earlier overflow record holds. accepts is
  // the number of L1As of the stimulus, and bunches their bunch counters.
  //
  // Accepts named in may_miss (those that met an Ethernet-domain reset) may
  // be missing without an overflow record.
  bit may_miss [int];

  function automatic void finish(input int accepts, input logic [15:0] bunches [$]);
    int missing [$];
    int position, count, excused;
    if (!enabled || frames_only) return;
    if (exact) begin
      if (next_record != expected.size())
        fail($sformatf("readout: %0d records received, the model has %0d", next_record, expected.size()));
      return;
    end
    for (int n = 0; n < accepts; n++) if (!received_event.exists(n)) missing.push_back(n);
    foreach (received_event[n])
      if (n >= accepts) fail($sformatf("readout: event %0d received, the stimulus has %0d accepts", n, accepts));

    // Excused accepts may be missing without a record, so they are passed
    // over wherever no overflow record claims them.
    position = 0;
    excused = 0;
    foreach (overflow_first[i]) begin
      while (position < missing.size() && missing[position] != overflow_first[i] && may_miss.exists(missing[position])) begin
        position++;
        excused++;
      end
      if (position >= missing.size() || overflow_first[i] != missing[position])
        fail($sformatf("readout: overflow record %0d starts at event %0d, the first uncounted missing event is %0d",
                       i, overflow_first[i], position < missing.size() ? missing[position] : -1));
      else if (overflow_first[i] < bunches.size() && overflow_bunch[i] != bunches[overflow_first[i]])
        fail($sformatf("readout: overflow record %0d names bunch %0d, event %0d came at bunch %0d", i,
                       overflow_bunch[i], overflow_first[i], bunches[overflow_first[i]]));
      count = overflow_count[i];
      if (count < 1) fail($sformatf("readout: overflow record %0d counts %0d accepts", i, count));
      position += count;
    end
    while (position < missing.size() && may_miss.exists(missing[position])) begin
      position++;
      excused++;
    end
    if (excused > 0) $display("readout: %0d accepts met an Ethernet-domain reset and were not received", excused);
    if (position != missing.size())
      fail($sformatf("readout: %0d accepts missing from the events (%s), the overflow records count %0d",
                     missing.size() - excused, number_list(missing), position - excused));
  endfunction

endmodule
