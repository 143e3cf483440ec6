// Trigger-word scoreboard and latency meter
//
// A received word is tied to its crossing by the slot count of the receiver,
// with the offset fixed by the crossing number of the first valid word. Every
// later valid word must carry the crossing number of its crossing, or the
// latency has moved.
module tb_scoreboard;
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::*;

  logic [83:0] expected [];
  bit          comparable [];

  // Limits, set by the test before the first word
  real latency_limit;
  real latency_tolerance;
  int  search_window = 40;
  bit  check_reference = 0;

  // Results
  int  compared = 0;
  int  mismatches = 0;
  int  valid_words = 0;
  int  invalid_words = 0;
  int  invalid_in_data = 0;
  int  crc_errors = 0;
  int  latency_moves = 0;
  int  wraps = 0;
  bit  mapped = 0;
  longint slot_offset;
  bit  have_reference = 0;
  real reference_latency;
  real pin_latency_min = 1.0e30;
  real pin_latency_max = 0.0;
  real half_min [2] = '{1.0e30, 1.0e30};
  real half_max [2] = '{-1.0e30, -1.0e30};
  int  half_moves = 0;
  int  late_valid = 0;
  longint first_valid_crossing = -1;
  longint last_valid_crossing = -1;
  real last_valid_end = 0.0;
  longint valid_after [$];

  task automatic load(input string path, input int crossings);
    int fd, count, flag;
    logic [83:0] word;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    expected = new[crossings];
    comparable = new[crossings];
    for (int n = 0; n < crossings; n++) begin
      count = $fscanf(fd, "%h %d\n", word, flag);
      if (count != 2) $fatal(1, "%s: line %0d unreadable", path, n + 1);
      expected[n] = word;
      comparable[n] = flag != 0;
    end
    $fclose(fd);
  endtask

  // Crossing number that crossing g must carry, or -1 if unknown
  function automatic bit in_data(input longint g);
    return g >= data_start && g < data_start + expected.size();
  endfunction

  function automatic int crossing_number(input longint g);
    int n;
    if (in_data(g)) begin
      n = int'(g - data_start);
      return int'(expected[n][76:70]);
    end
    if (bcr_base < 0 || g < bcr_base) return -1;
    return int'(((g - bcr_base) % orbit_length) & 127);
  endfunction

  function automatic longint find_crossing(input logic [83:0] word, input real start);
    longint now, found;
    int hits;
    now = crossing_at(start);
    hits = 0;
    found = -1;
    for (longint g = now - search_window; g < now; g++)
      if (crossing_number(g) == int'(word[76:70])) begin
        hits++;
        if (found < 0) found = g;
      end
    if (hits > 1) fail($sformatf("crossing number %0d matches %0d crossings in the search window",
                                 word[76:70], hits));
    return found;
  endfunction

  function automatic string crossing_name(input longint g);
    if (in_data(g)) return $sformatf("crossing %0d", g - data_start);
    return $sformatf("grid crossing %0d", g);
  endfunction

  function automatic string fields(input logic [83:0] w);
    return $sformatf("v%0d o%0d n%0d bc%0d c0=%05h c1=%05h c2=%05h crc=%03h",
                     w[83], w[82], w[81:77], w[76:70], w[69:50], w[49:30], w[29:10], w[9:0]);
  endfunction

  function automatic string bits_moved(input int bits);
    string direction;
    direction = bits < 0 ? "earlier" : "later";
    if (bits == 0) return "in place";
    if (bits == 1 || bits == -1) return {"1 bit ", direction};
    return $sformatf("%0d bits %s", bits < 0 ? -bits : bits, direction);
  endfunction

  function automatic string half_moved(input received_t r);
    if (!r.located) return "";
    return $sformatf(", found whole with the left half %s and the right half %s", bits_moved(r.left_move),
                     bits_moved(r.right_move));
  endfunction

  // Valid words while the detector reference was off the bunch clock
  function automatic bit reference_off(input real first, input real last);
    foreach (reference_off_start[i])
      if (last > reference_off_start[i] && (reference_off_end[i] == 0.0 || first < reference_off_end[i]))
        return 1;
    return 0;
  endfunction

  task automatic check(input received_t r);
    longint g, found;
    int n;
    real latency, pin_latency;
    real half [2];

    if (r.located) half_moves++;
    if (!r.word[83]) begin
      invalid_words++;
      if (r.word != '0) fail($sformatf("invalid word %021h is not all zero%s", r.word, half_moved(r)));
      if (mapped) begin
        g = r.slot + slot_offset;
        if (in_data(g)) begin
          n = int'(g - data_start);
          if (comparable[n]) invalid_in_data++;
        end
      end
      return;
    end

    // The CRC-10 spans both sides, so a valid left half next to a zero or
    // moved right half fails here
    valid_words++;
    if (!word_crc_ok(r.word)) begin
      crc_errors++;
      fail($sformatf("slot %0d word %021h fails its CRC-10%s", r.slot, r.word, half_moved(r)));
      return;
    end

    // Crossing of this word
    if (mapped) begin
      g = r.slot + slot_offset;
      if (crossing_number(g) != int'(r.word[76:70])) begin
        found = find_crossing(r.word, r.start);
        latency_moves++;
        if (found < 0) begin
          fail($sformatf("slot %0d crossing number %0d fits no recent crossing", r.slot, r.word[76:70]));
          return;
        end
        fail($sformatf("latency moved by %0d crossings at slot %0d", g - found, r.slot));
        slot_offset = found - r.slot;
        g = found;
      end
    end else begin
      g = find_crossing(r.word, r.start);
      if (g < 0) return;
      mapped = 1;
      slot_offset = g - r.slot;
    end
    if (first_valid_crossing < 0) first_valid_crossing = g;
    if (last_valid_crossing >= 0 && g != last_valid_crossing + 1) valid_after.push_back(g);
    last_valid_crossing = g;

    // Latency, of the word and of each half
    latency = r.start - r.shift - crossing_time(g);
    pin_latency = r.start - earliest_input(g);
    half[0] = r.left - crossing_time(g);
    half[1] = r.right - crossing_time(g);
    if (!have_reference) begin
      have_reference = 1;
      reference_latency = latency;
      $display("%t scoreboard: first valid word of %s, latency %.1f ns (%.3f crossings) from the earliest input, halves %.1f and %.1f ns from the grid",
               $realtime, crossing_name(g), pin_latency / 1000.0, pin_latency / bunch_period, half[0] / 1000.0,
               half[1] / 1000.0);
    end else if (latency > reference_latency + latency_tolerance || latency < reference_latency - latency_tolerance) begin
      latency_moves++;
      fail($sformatf("%s latency %.1f ps, %.1f ps from the first word", crossing_name(g), latency, latency - reference_latency));
    end
    for (int side = 0; side < 2; side++) begin
      if (half[side] < half_min[side]) half_min[side] = half[side];
      if (half[side] > half_max[side]) half_max[side] = half[side];
    end
    last_valid_end = r.start + WORD_BITS * bit_period;
    if (check_reference && reference_off(r.start, last_valid_end)) begin
      late_valid++;
      fail($sformatf("valid word of %s leaves while the reference is off the bunch clock", crossing_name(g)));
    end
    if (pin_latency < pin_latency_min) pin_latency_min = pin_latency;
    if (pin_latency > pin_latency_max) pin_latency_max = pin_latency;
    if (pin_latency > latency_limit)
      fail($sformatf("%s latency %.1f ns above the limit of %.1f ns", crossing_name(g), pin_latency / 1000.0,
                     latency_limit / 1000.0));

    // Compare
    if (!in_data(g)) return;
    n = int'(g - data_start);
    if (!comparable[n]) return;
    compared++;
    if (n > 0 && expected[n][76:70] == 0) wraps++;
    if (r.word != expected[n]) begin
      mismatches++;
      fail($sformatf("crossing %0d: got %s", n, fields(r.word)));
      if (errors <= error_limit) $display("%t       expected %s", $realtime, fields(expected[n]));
    end
  endtask

  initial forever begin
    #(bunch_period);
    while (received.size() > 0) check(received.pop_front());
  end

endmodule
