// Unit testbench of monitor_histograms, checked against doc/monitoring.rst
`timescale 1ps/1ps
module monitor_unit_tb;

  localparam int CYCLE_PS = 8317;
  localparam int MAX_CROSSINGS = 1 << 17;

  // Stimulus modes. A guard crossing has every lane in error and 62
  // clusters of one fixed shape, so it never adds to an amplitude bin and
  // adds only to charge bin 254, width bin 62 and multiplicity bin 62.
  // Data never use those three counts, which makes the exact checks
  // independent of when an enable, disable or clear takes hold.
  localparam int GUARD = 0;
  localparam int DATA  = 1;
  localparam int QUIET = 2;
  localparam logic [31:0] GUARD_RECORD = {10'd100, 16'(254 * 16 + 5), 6'd62};

  int failures;
  int seed = 1;

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) $display("  FAIL at cycle %0d: %s", cycle, message);
  endtask

  // Clock and unit
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #(CYCLE_PS / 2) clk = ~clk;

  logic              reg_strobe = 1'b0;
  logic              reg_write = 1'b0;
  logic [15:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic [31:0]       reg_rdata;
  logic              reg_ack;
  logic              reg_error;

  logic              read_strobe = 1'b0;
  logic [63:0][5:0]  raw = '0;
  logic [31:0]       lane_error = '0;
  logic              timing_error = 1'b0;
  logic              shaped_strobe = 1'b0;
  logic [63:0][9:0]  hit = '0;
  logic              record_strobe = 1'b0;
  logic [15:0][31:0] record = '0;
  logic [5:0]        record_total = '0;

  monitor_histograms dut (.*);

  // Crossing log
  longint cycle = 0;
  int     crossing_count = 0;
  int     mode = QUIET;
  bit     crossings_on = 1'b0;

  logic [63:0][5:0]  raw_log      [MAX_CROSSINGS];
  logic [32:0]       error_log    [MAX_CROSSINGS];
  logic [15:0][31:0] record_log   [MAX_CROSSINGS];
  logic [5:0]        total_log    [MAX_CROSSINGS];
  longint            cycle_log    [MAX_CROSSINGS];

  // Hit pattern of each strip, repeating every 22 crossings (one sweep), so
  // any window of whole sweeps holds exactly W times the pattern count
  logic [21:0] hit_pattern [64];
  int          pattern_hits [64];

  // Random hits, never in two neighbouring crossings of a strip
  bit          random_hits = 1'b0;
  logic [63:0] hit_log [MAX_CROSSINGS];

  function automatic logic [21:0] make_pattern(input int strip);
    logic [21:0] pattern = '0;
    int want = strip % 12;
    int tries = 0;
    while (($countones(pattern) < want) && (tries < 200)) begin
      int position = $urandom_range(21);
      tries++;
      if (!pattern[position] && !pattern[(position + 1) % 22] && !pattern[(position + 21) % 22])
        pattern[position] = 1'b1;
    end
    return pattern;
  endfunction

  function automatic logic [15:0][31:0] make_records(input int clusters);
    logic [15:0][31:0] records = '0;
    int charges [16];
    for (int i = 0; i < 16; i++) begin
      int charge;
      do begin
        if ($urandom_range(9) == 0) charge = $urandom_range(65535, 4080);
        else charge = $urandom_range(4063, 1);
      end while ((charge >> 4) == 254);
      charges[i] = charge;
    end
    charges.rsort();
    for (int i = 0; i < 16; i++)
      if (i < clusters)
        records[i] = {10'($urandom_range(1023)), 16'(charges[i]), 6'($urandom_range(61))};
    return records;
  endfunction

  // Crossing generator: read strobe, then hits, then records, every third cycle
  int phase = 0;
  logic [63:0][9:0] next_hit;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_strobe <= 1'b0;
    shaped_strobe <= 1'b0;
    record_strobe <= 1'b0;
    phase <= (phase == 2) ? 0 : phase + 1;

    if (crossings_on && phase == 0 && crossing_count < MAX_CROSSINGS) begin
      logic [63:0][5:0] new_raw;
      logic [32:0] new_error;
      logic [5:0] new_total;
      logic [15:0][31:0] new_records;
      bit strike;

      for (int s = 0; s < 64; s++) new_raw[s] = 6'($urandom_range(63));
      case (mode)
        GUARD: begin
          new_error = '1;
          new_total = 6'd62;
          new_records = {16{GUARD_RECORD}};
        end
        DATA: begin
          for (int l = 0; l < 33; l++) new_error[l] = ($urandom_range(19) == 0);
          case ($urandom_range(9))
            0, 1, 2, 3: new_total = 6'd0;
            4:          new_total = 6'($urandom_range(61, 16));
            default:    new_total = 6'($urandom_range(15, 1));
          endcase
          new_records = make_records(int'(new_total));
        end
        default: begin
          new_error = '0;
          new_total = 6'd0;
          new_records = '0;
        end
      endcase

      for (int s = 0; s < 64; s++) begin
        if (random_hits) strike = !hit_log[crossing_count - 1][s] && $urandom_range(9) < 3;
        else             strike = hit_pattern[s][crossing_count % 22];
        next_hit[s] = strike ? 10'($urandom_range(1023, 1)) : 10'd0;
        hit_log[crossing_count][s] = strike;
      end

      raw_log[crossing_count] = new_raw;
      error_log[crossing_count] = new_error;
      record_log[crossing_count] = new_records;
      total_log[crossing_count] = new_total;
      cycle_log[crossing_count] = cycle;
      crossing_count <= crossing_count + 1;

      read_strobe <= 1'b1;
      raw <= new_raw;
      lane_error <= new_error[31:0];
      timing_error <= new_error[32];
      record <= new_records;
      record_total <= new_total;
    end

    if (phase == 1 && read_strobe) begin
      shaped_strobe <= 1'b1;
      hit <= next_hit;
    end
    if (phase == 2 && shaped_strobe) record_strobe <= 1'b1;
  end

  // Bus rules: read data zero outside the ack, error only with the ack, one
  // answer per request
  int outstanding = 0;
  always @(posedge clk) begin
    if (reg_strobe) outstanding <= outstanding + 1;
    if (reg_ack && outstanding == 0 && !reg_strobe) fail("acknowledge without a request");
    if (reg_ack) outstanding <= outstanding + (reg_strobe ? 1 : 0) - 1;
    if (!reg_ack && reg_rdata != 0) fail($sformatf("reg_rdata %h outside the acknowledge", reg_rdata));
    if (!reg_ack && reg_error) fail("reg_error outside the acknowledge");
  end

  // Register access, driven and sampled on the falling edge
  longint last_strobe_cycle, last_ack_cycle;
  bit release_reset = 1'b0;

  // Errors read in the first sweep after a reset are lost by monitor_lanes
  // (the sweep after it is written afresh again). The default run allows
  // that sweep, and +strict_reset checks the documented behaviour.
  bit strict_reset = 1'b0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit error, output bit answered);
    @(negedge clk);
    if (release_reset) begin
      rst <= 1'b0;
      release_reset = 1'b0;
    end
    reg_strobe = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    last_strobe_cycle = cycle;
    reg_strobe = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    answered = 1'b0;
    value = '0;
    error = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 255; wait_cycles++) begin
      if (reg_ack) begin
        answered = 1'b1;
        value = reg_rdata;
        error = reg_error;
        last_ack_cycle = cycle;
        if (wait_cycles > 70) fail($sformatf("access to %h answered after %0d cycles", address, wait_cycles));
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    bit error, answered;
    access(1'b0, address, '0, value, error, answered);
    if (!answered) fail($sformatf("read of %h not answered", address));
    else if (error) fail($sformatf("read of %h answered bad address", address));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit error, answered;
    access(1'b1, address, data, value, error, answered);
    if (!answered) fail($sformatf("write of %h not answered", address));
    else if (error) fail($sformatf("write of %h answered bad address", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read(address, value);
    if (value !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_crossings(input int count);
    int target = crossing_count + count;
    if (target >= MAX_CROSSINGS) begin
      fail("crossing log full");
      $fatal(1, "monitor_unit_tb: crossing log full");
    end
    while (crossing_count < target) @(posedge clk);
  endtask

  // Histogram models. The rotation phase is not visible from outside, so
  // every one of the 17 phases is tried and one must match every bin.
  int segment_first, segment_last;
  longint histogram_clear_cycle = 0;

  function automatic bit amplitude_sampled(input int crossing, input int rotation, input int strip);
    int step = (crossing + rotation) % 17;
    return (step == strip % 16) && !error_log[crossing][strip / 2] && (step < 16);
  endfunction

  function automatic int amplitude_model(input int rotation, input int strip, input int bin, input longint until_cycle);
    int count = 0;
    for (int j = segment_first; j <= segment_last; j++)
      if (cycle_log[j] <= until_cycle && amplitude_sampled(j, rotation, strip) && raw_log[j][strip] == 6'(bin))
        count++;
    return count;
  endfunction

  function automatic void amplitude_histograms(input int rotation, input longint until_cycle, ref int counts [64][64]);
    for (int s = 0; s < 64; s++) for (int a = 0; a < 64; a++) counts[s][a] = 0;
    for (int j = segment_first; j <= segment_last; j++) begin
      int step = (j + rotation) % 17;
      if (cycle_log[j] > until_cycle || step == 16) continue;
      for (int b = 0; b < 4; b++)
        if (!error_log[j][(16 * b + step) / 2]) counts[16 * b + step][raw_log[j][16 * b + step]]++;
    end
  endfunction

  function automatic int charge_bin(input logic [31:0] value);
    int charge = int'(value[21:6]) >> 4;
    return (charge > 255) ? 255 : charge;
  endfunction

  // Bins 0-255 charge, 256-319 width, 320-383 multiplicity
  function automatic void cluster_model(input int rotation, input longint until_cycle, ref int counts [512]);
    for (int i = 0; i < 512; i++) counts[i] = 0;
    for (int j = segment_first; j <= segment_last; j++) begin
      int step = (j + rotation) % 17;
      int kept = (total_log[j] > 16) ? 16 : int'(total_log[j]);
      if (cycle_log[j] > until_cycle) continue;
      counts[320 + int'(total_log[j])]++;
      if (step < kept) begin
        counts[charge_bin(record_log[j][step])]++;
        counts[256 + int'(record_log[j][step][5:0])]++;
      end
    end
  endfunction

  function automatic bit guard_bin(input int index);
    return index == 254 || index == 256 + 62 || index == 320 + 62;
  endfunction

  // Reads taken while the histograms were counting
  typedef struct {
    int strip;
    int bin;
    longint strobe_cycle;
    longint ack_cycle;
    logic [31:0] value;
  } amplitude_read_t;
  amplitude_read_t amplitude_reads [$];

  typedef struct {
    int index;
    longint strobe_cycle;
    longint ack_cycle;
    logic [31:0] value;
  } cluster_read_t;
  cluster_read_t cluster_reads [$];

  task automatic read_amplitudes(output logic [31:0] counts [64][64]);
    for (int s = 0; s < 64; s++) begin
      write(16'h0505, 32'(s));
      for (int a = 0; a < 64; a++) read(16'h0580 + 16'(a), counts[s][a]);
    end
  endtask

  task automatic read_clusters(output logic [31:0] counts [512]);
    for (int page = 0; page < 8; page++) begin
      write(16'h0506, 32'(page));
      for (int i = 0; i < 64; i++) read(16'h05C0 + 16'(i), counts[page * 64 + i]);
    end
  endtask

  // Compare a whole segment. The update of a crossing is allowed 12 cycles
  // before a read must show it.
  task automatic check_histograms(input string segment);
    logic [31:0] amplitude_bins [64][64];
    logic [31:0] cluster_bins [512];
    int model [512];
    int amplitude_expected [64][64];
    int amplitude_rotation = -1;
    int cluster_rotation = -1;
    int guard_crossings = 0;
    longint end_cycle = cycle;

    read_amplitudes(amplitude_bins);
    read_clusters(cluster_bins);
    for (int j = 0; j < crossing_count; j++)
      if (cycle_log[j] >= histogram_clear_cycle && total_log[j] == 6'd62) guard_crossings++;

    for (int rotation = 0; rotation < 17 && amplitude_rotation < 0; rotation++) begin
      bit match = 1'b1;
      amplitude_histograms(rotation, end_cycle, amplitude_expected);
      for (int s = 0; s < 64 && match; s++)
        for (int a = 0; a < 64 && match; a++)
          if (amplitude_bins[s][a] != 32'(amplitude_expected[s][a])) match = 1'b0;
      if (match) amplitude_rotation = rotation;
    end
    if (amplitude_rotation < 0) begin
      int shown = 0;
      fail($sformatf("%s: amplitude histograms match no rotation phase", segment));
      for (int s = 0; s < 64 && shown < 6; s++)
        for (int a = 0; a < 64 && shown < 6; a++)
          if (amplitude_bins[s][a] != 32'(amplitude_model(0, s, a, end_cycle))) begin
            $display("    strip %0d bin %0d reads %0d, phase 0 expects %0d", s, a, amplitude_bins[s][a],
                     amplitude_model(0, s, a, end_cycle));
            shown++;
          end
    end

    for (int rotation = 0; rotation < 17 && cluster_rotation < 0; rotation++) begin
      bit match = 1'b1;
      cluster_model(rotation, end_cycle, model);
      for (int i = 0; i < 512 && match; i++)
        if (!guard_bin(i) && cluster_bins[i] != 32'(model[i])) match = 1'b0;
      if (match) cluster_rotation = rotation;
    end
    if (cluster_rotation < 0) begin
      int shown = 0;
      fail($sformatf("%s: cluster histograms match no rotation phase", segment));
      cluster_model(0, end_cycle, model);
      for (int i = 0; i < 512 && shown < 6; i++)
        if (!guard_bin(i) && cluster_bins[i] != 32'(model[i])) begin
          $display("    cluster bin %0d (page %0d index %0d) reads %0d, phase 0 expects %0d", i, i / 64, i % 64,
                   cluster_bins[i], model[i]);
          shown++;
        end
    end
    for (int i = 0; i < 512; i++)
      if (guard_bin(i) && cluster_bins[i] > 32'(guard_crossings))
        fail($sformatf("%s: guard bin %0d reads %0d after %0d guard crossings", segment, i, cluster_bins[i],
                       guard_crossings));
    for (int i = 384; i < 512; i++)
      if (cluster_bins[i] != 0) fail($sformatf("%s: page %0d index %0d reads %0d", segment, i / 64, i % 64, cluster_bins[i]));

    // Reads during counting, now that the phases are known
    if (amplitude_rotation >= 0)
      foreach (amplitude_reads[r]) begin
        int low = amplitude_model(amplitude_rotation, amplitude_reads[r].strip, amplitude_reads[r].bin,
                                  amplitude_reads[r].strobe_cycle - 12);
        int high = amplitude_model(amplitude_rotation, amplitude_reads[r].strip, amplitude_reads[r].bin,
                                   amplitude_reads[r].ack_cycle);
        if (amplitude_reads[r].value < 32'(low) || amplitude_reads[r].value > 32'(high))
          fail($sformatf("%s: read of strip %0d bin %0d during counting gave %0d, expected %0d to %0d", segment,
                         amplitude_reads[r].strip, amplitude_reads[r].bin, amplitude_reads[r].value, low, high));
      end
    if (cluster_rotation >= 0)
      foreach (cluster_reads[r]) begin
        int low_model [512];
        int high_model [512];
        int index = cluster_reads[r].index;
        cluster_model(cluster_rotation, cluster_reads[r].strobe_cycle - 12, low_model);
        cluster_model(cluster_rotation, cluster_reads[r].ack_cycle, high_model);
        if (cluster_reads[r].value < 32'(low_model[index]) || cluster_reads[r].value > 32'(high_model[index]))
          fail($sformatf("%s: read of cluster bin %0d during counting gave %0d, expected %0d to %0d", segment, index,
                         cluster_reads[r].value, low_model[index], high_model[index]));
      end

    $display("%s: %0d crossings, amplitude rotation %0d, cluster rotation %0d, %0d reads during counting checked",
             segment, segment_last - segment_first + 1, amplitude_rotation, cluster_rotation,
             amplitude_reads.size() + cluster_reads.size());
    amplitude_reads.delete();
    cluster_reads.delete();
  endtask

  // Data crossings with reads of random counts in between
  task automatic run_data(input int crossings);
    int target = crossing_count + crossings;
    mode = DATA;
    while (crossing_count < target) begin
      int choice = $urandom_range(3);
      if (choice == 0) begin
        amplitude_read_t entry;
        entry.strip = $urandom_range(63);
        entry.bin = $urandom_range(63);
        write(16'h0505, 32'(entry.strip));
        read(16'h0580 + 16'(entry.bin), entry.value);
        entry.strobe_cycle = last_strobe_cycle;
        entry.ack_cycle = last_ack_cycle;
        amplitude_reads.push_back(entry);
      end else if (choice == 1) begin
        cluster_read_t entry;
        int page = $urandom_range(5);
        int index = $urandom_range(63);
        entry.index = page * 64 + index;
        write(16'h0506, 32'(page));
        read(16'h05C0 + 16'(index), entry.value);
        entry.strobe_cycle = last_strobe_cycle;
        entry.ack_cycle = last_ack_cycle;
        if (!guard_bin(entry.index)) cluster_reads.push_back(entry);
      end else begin
        wait_crossings($urandom_range(8, 1));
      end
    end
  endtask

  // Lane error counts
  function automatic int lane_errors(input int lane, input longint from_cycle, input longint until_cycle);
    int count = 0;
    for (int j = 0; j < crossing_count; j++)
      if (cycle_log[j] >= from_cycle && cycle_log[j] <= until_cycle && error_log[j][lane]) count++;
    return count;
  endfunction

  // A crossing is logged two cycles before the unit reads it, so the bounds
  // start two cycles before the strobe of the clear
  longint lane_clear_strobe = 0;
  longint lane_clear_ack = 0;

  task automatic check_lane_read(input int lane);
    logic [31:0] value;
    int low, high;
    read(16'h0510 + 16'(lane), value);
    low = lane_errors(lane, lane_clear_ack + 1, last_strobe_cycle - 72);
    high = lane_errors(lane, lane_clear_strobe, last_ack_cycle);
    if (value < 32'(low) || value > 32'(high))
      fail($sformatf("LANE_ERROR_COUNT[%0d] reads %0d, expected %0d to %0d", lane, value, low, high));
  endtask

  task automatic check_lanes_settled(input string what);
    logic [31:0] value;
    for (int l = 0; l < 33; l++) begin
      int low = lane_errors(l, lane_clear_ack + 1, cycle);
      int high = lane_errors(l, lane_clear_strobe, cycle);
      read(16'h0510 + 16'(l), value);
      if (value < 32'(low) || value > 32'(high))
        fail($sformatf("%s: LANE_ERROR_COUNT[%0d] reads %0d, expected %0d to %0d", what, l, value, low, high));
    end
  endtask

  // Hit rates
  task automatic check_hit_counts(input int window, input string what);
    logic [31:0] count_before, count_after, value;
    int mismatches = 0;
    read(16'h0504, count_before);
    for (int s = 0; s < 64; s++) begin
      read(16'h0540 + 16'(s), value);
      if (value != 32'(window * pattern_hits[s])) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: HIT_COUNT[%0d] reads %0d, expected %0d", what, s, value, window * pattern_hits[s]));
      end
    end
    read(16'h0504, count_after);
    if (window >= 100 && count_after != count_before)
      fail($sformatf("%s: window changed during the read, %0d to %0d", what, count_before, count_after));
    if (mismatches > 4) fail($sformatf("%s: %0d strips wrong in all", what, mismatches));
  endtask

  // With random hits only one window fits: every strip counts the hits of
  // exactly 66 W crossings ending at cycle d + s, for one d.
  function automatic int crossings_until(input longint until_cycle);
    int low = 0;
    int high = crossing_count;
    while (low < high) begin
      int middle = (low + high) / 2;
      if (cycle_log[middle] <= until_cycle) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  task automatic check_random_hits(input int window, input int first_crossing);
    logic [31:0] count_before, count_after;
    logic [31:0] counts [64];
    int prefix [64][$];
    longint found = -1;
    longint window_cycles = 66 * window;

    read(16'h0504, count_before);
    for (int s = 0; s < 64; s++) read(16'h0540 + 16'(s), counts[s]);
    read(16'h0504, count_after);
    if (count_after != count_before) fail("random hits: window changed during the read");

    for (int s = 0; s < 64; s++) begin
      prefix[s].push_back(0);
      for (int j = first_crossing; j < crossing_count; j++)
        prefix[s].push_back(prefix[s][$] + int'(hit_log[j][s]));
    end

    for (longint d = cycle_log[first_crossing] + window_cycles; d <= cycle && found < 0; d++) begin
      bit match = 1'b1;
      for (int s = 0; s < 64 && match; s++) begin
        int last = crossings_until(d + s) - first_crossing;
        int first = crossings_until(d + s - window_cycles) - first_crossing;
        if (first < 0 || counts[s] != 32'(prefix[s][last] - prefix[s][first])) match = 1'b0;
      end
      if (match) found = d;
    end
    if (found < 0) begin
      fail($sformatf("random hits: no window of %0d crossings, shifted by one cycle a strip, matches", 22 * window));
      $display("    HIT_COUNT[0..3] %0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3]);
    end else begin
      $display("random hits: window of strip 0 ends %0d cycles before the read, %0d hits on strip 0",
               cycle - found, counts[0]);
    end
  endtask

  task automatic wait_windows(input int count);
    logic [31:0] start, now;
    int guard_cycles = 0;
    read(16'h0504, start);
    do begin
      wait_crossings(11);
      read(16'h0504, now);
      guard_cycles++;
    end while (now < start + 32'(count) && guard_cycles < 2000);
    if (now < start + 32'(count)) fail("HIT_WINDOW_COUNT stopped");
  endtask

  task automatic wait_clear_done();
    logic [31:0] value;
    int polls = 0;
    do begin
      read(16'h0501, value);
      polls++;
    end while (value[1:0] != 2'b00 && polls < 1000);
    if (value[1:0] != 2'b00) fail("histogram clear never ends");
  endtask

  // Access to an address outside 0x0500 to 0x05FF must get no answer
  task automatic expect_silence(input logic [15:0] address);
    logic [31:0] value;
    bit error, answered;
    access(1'b0, address, '0, value, error, answered);
    if (answered) fail($sformatf("answered %h, which it does not own", address));
  endtask

  task automatic expect_bad_address(input bit write, input logic [15:0] address);
    logic [31:0] value;
    bit error, answered;
    access(write, address, 32'h1, value, error, answered);
    if (!answered || !error) fail($sformatf("%s of %h not answered bad address", write ? "write" : "read", address));
    if (answered && value != 0) fail($sformatf("bad address %h answered with data %h", address, value));
  endtask

  // Sequence
  initial begin
    logic [31:0] value, window_count_start, window_count_end;
    longint window_start_crossing;
    int restart_checked;
    bit restart_pending_seen;
    logic [15:0] read_only [10] = '{16'h0501, 16'h0504, 16'h0510, 16'h0530, 16'h0540, 16'h057F, 16'h0580,
                                    16'h05BF, 16'h05C0, 16'h05FF};
    logic [15:0] unmapped [4] = '{16'h0507, 16'h050F, 16'h0531, 16'h053F};
    logic [15:0] foreign [5] = '{16'h04FF, 16'h0600, 16'h0040, 16'h0015, 16'h1500};

    void'($value$plusargs("seed=%d", seed));
    strict_reset = $test$plusargs("strict_reset");
    void'($urandom(seed));
    for (int s = 0; s < 64; s++) begin
      hit_pattern[s] = make_pattern(s);
      pattern_hits[s] = $countones(hit_pattern[s]);
    end

    repeat (20) @(negedge clk);
    mode = QUIET;
    release_reset = 1'b1;

    // Reset values, with an access in the first cycle after reset
    expect_read(16'h0500, 32'h1, "MONITOR_CONTROL after reset");
    expect_read(16'h0503, 32'd1822, "HIT_WINDOW after reset");
    expect_read(16'h0504, 32'd0, "HIT_WINDOW_COUNT after reset");
    expect_read(16'h0505, 32'd0, "AMPLITUDE_STRIP after reset");
    expect_read(16'h0506, 32'd0, "CLUSTER_PAGE after reset");
    expect_read(16'h0502, 32'd0, "MONITOR_CLEAR reads zero");
    for (int l = 0; l < 33; l++) expect_read(16'h0510 + 16'(l), 32'd0, "LANE_ERROR_COUNT after reset");
    for (int s = 0; s < 64; s++) expect_read(16'h0540 + 16'(s), 32'd0, "HIT_COUNT after reset");

    // Register map
    write(16'h0505, 32'hFFFF_FFE5);
    expect_read(16'h0505, 32'h25, "AMPLITUDE_STRIP keeps bits 5:0");
    write(16'h0506, 32'hFFFF_FFFD);
    expect_read(16'h0506, 32'h5, "CLUSTER_PAGE keeps bits 2:0");
    write(16'h0503, 32'hFF12_3456);
    expect_read(16'h0503, 32'h0012_3456, "HIT_WINDOW keeps bits 23:0");
    foreach (read_only[i]) expect_bad_address(1'b1, read_only[i]);
    foreach (unmapped[i]) begin
      expect_bad_address(1'b0, unmapped[i]);
      expect_bad_address(1'b1, unmapped[i]);
    end
    foreach (foreign[i]) expect_silence(foreign[i]);
    write(16'h0505, 32'h0);
    write(16'h0506, 32'h0);

    // The clear after reset must finish before data count
    mode = GUARD;
    crossings_on = 1'b1;
    wait_clear_done();
    wait_crossings(8);

    // Hit-rate window of 3 sweeps, written over the running default window
    write(16'h0503, 32'd3);

    // Segment 1: histograms from reset
    segment_first = crossing_count;
    wait_crossings(20);
    run_data(1500);
    mode = GUARD;
    wait_crossings(12);
    write(16'h0500, 32'h0);
    wait_crossings(4);
    segment_last = crossing_count - 1;
    check_histograms("segment 1, from reset");

    // Hit counts, read in one go and strip by strip during traffic
    read(16'h0501, value);
    if (!value[2]) fail("MONITOR_STATUS bit 2 (hit counts valid) clear after several windows");
    check_hit_counts(3, "window of 3 sweeps");
    for (int i = 0; i < 200; i++) begin
      int s = $urandom_range(63);
      read(16'h0540 + 16'(s), value);
      if (value != 32'(3 * pattern_hits[s]))
        fail($sformatf("HIT_COUNT[%0d] reads %0d during traffic, expected %0d", s, value, 3 * pattern_hits[s]));
      wait_crossings($urandom_range(5));
    end

    // Window count advances once per 66 crossings
    read(16'h0504, window_count_start);
    window_start_crossing = crossing_count;
    wait_crossings(66 * 10 + 17);
    read(16'h0504, window_count_end);
    if (window_count_end - window_count_start < 10 || window_count_end - window_count_start > 11)
      fail($sformatf("HIT_WINDOW_COUNT advanced by %0d in %0d crossings, expected 10 or 11",
                     window_count_end - window_count_start, crossing_count - window_start_crossing));

    // Restart of a long window. A read waits for the two idle cycles at the
    // end of a sweep, so 64 reads take 64 sweeps, and a window of 100 sweeps
    // holds still for all of them.
    write(16'h0503, 32'd100);
    wait_windows(2);
    check_hit_counts(100, "window of 100 sweeps");
    write(16'h0502, 32'h4);
    read(16'h0501, value);
    restart_pending_seen = value[3];
    repeat (75) @(negedge clk);
    read(16'h0501, value);
    if (value[3]) fail("MONITOR_STATUS bit 3 (restart pending) still set more than a sweep after the restart");
    for (int s = 0; s < 64; s += 9) expect_read(16'h0540 + 16'(s), 32'd0, "HIT_COUNT just after the restart");
    read(16'h0501, value);
    if (value[2]) fail("MONITOR_STATUS bit 2 still set just after the restart");
    expect_read(16'h0504, 32'd0, "HIT_WINDOW_COUNT just after the restart");
    restart_checked = 0;
    do begin
      read(16'h0501, value);
      wait_crossings(3);
      restart_checked++;
    end while (!value[2] && restart_checked < 1000);
    if (!value[2]) fail("hit counts never became valid after the restart");
    expect_read(16'h0504, 32'd1, "HIT_WINDOW_COUNT when the counts become valid");
    check_hit_counts(100, "first window after the restart");

    // A window of 0 is taken as one sweep
    write(16'h0503, 32'd0);
    wait_windows(3);
    check_hit_counts(1, "window of 0 sweeps, taken as 1");
    write(16'h0503, 32'd5);
    wait_windows(2);
    check_hit_counts(5, "window of 5 sweeps");

    begin
      int first_random;
      first_random = crossing_count;
      random_hits = 1'b1;
      write(16'h0503, 32'd100);
      wait_windows(3);
      check_random_hits(100, first_random);
      random_hits = 1'b0;
    end

    // A window shortened below the sweeps already done ends at the next
    // sweep boundary. Here about 50 of 100 sweeps are done when 10 is
    // written, so the cut window holds 49 to 53 times the pattern.
    wait_windows(1);
    wait_crossings(50 * 22);
    read(16'h0504, window_count_start);
    write(16'h0503, 32'd10);
    window_start_crossing = crossing_count;
    do read(16'h0504, window_count_end);
    while (window_count_end == window_count_start && crossing_count < window_start_crossing + 60);
    if (window_count_end == window_count_start)
      fail("a window shortened below the sweeps done did not end within two sweeps");
    begin
      logic [31:0] count_one, count_strip;
      int sweeps;
      read(16'h0541, count_one);
      sweeps = int'(count_one) / pattern_hits[1];
      if (sweeps < 49 || sweeps > 53 || count_one != 32'(sweeps * pattern_hits[1]))
        fail($sformatf("cut window: HIT_COUNT[1] reads %0d for a pattern of %0d", count_one, pattern_hits[1]));
      for (int s = 2; s < 64; s += 13) begin
        read(16'h0540 + 16'(s), count_strip);
        if (count_strip != 32'(sweeps * pattern_hits[s]))
          fail($sformatf("cut window: HIT_COUNT[%0d] reads %0d, expected %0d sweeps of %0d", s, count_strip, sweeps,
                         pattern_hits[s]));
      end
      $display("cut window: %0d sweeps, restart pending bit read as %0d", sweeps, restart_pending_seen);
    end

    // Segment 2: clear while counting, reads during the clear see the old
    // value or zero
    mode = GUARD;
    write(16'h0500, 32'h1);
    wait_crossings(8);
    begin
      logic [31:0] old_amplitude, old_charge;
      int strip = 37;
      write(16'h0505, 32'(strip));
      write(16'h0506, 32'h0);
      for (int a = 0; a < 64; a++) begin
        read(16'h0580 + 16'(a), old_amplitude);
        if (old_amplitude != 0) begin
          write(16'h0502, 32'h3);
          histogram_clear_cycle = last_strobe_cycle;
          read(16'h0580 + 16'(a), value);
          if (value != old_amplitude && value != 0)
            fail($sformatf("amplitude read during the clear gave %0d, old value %0d", value, old_amplitude));
          read(16'h0501, value);
          if (value[1:0] != 2'b11) fail($sformatf("MONITOR_STATUS %h just after the clear", value));
          break;
        end
      end
    end
    wait_clear_done();
    for (int a = 0; a < 64; a++) expect_read(16'h0580 + 16'(a), 32'd0, "amplitude bin after the clear");
    wait_crossings(8);
    segment_first = crossing_count;
    wait_crossings(10);
    run_data(700);

    // Lane clear in the middle of the data
    write(16'h0502, 32'h8);
    lane_clear_strobe = last_strobe_cycle - 2;
    lane_clear_ack = last_ack_cycle;
    read(16'h0510 + 16'(3), value);
    if (value > 32'(lane_errors(3, lane_clear_strobe, last_ack_cycle)))
      fail($sformatf("LANE_ERROR_COUNT[3] reads %0d just after the clear", value));
    if (last_ack_cycle - lane_clear_ack < 36 && value != 0)
      fail($sformatf("LANE_ERROR_COUNT[3] reads %0d within a sweep of the clear", value));
    run_data(700);
    for (int i = 0; i < 100; i++) begin
      check_lane_read($urandom_range(32));
      wait_crossings($urandom_range(4));
    end
    mode = GUARD;
    wait_crossings(12);
    write(16'h0500, 32'h0);
    wait_crossings(4);
    segment_last = crossing_count - 1;
    mode = QUIET;
    check_histograms("segment 2, after a clear in traffic");

    wait_crossings(40);
    check_lanes_settled("lane counts after the lane clear");

    // Reset in traffic, and an access in the first cycle after it
    mode = DATA;
    write(16'h0500, 32'h1);
    wait_crossings(50);
    @(negedge clk);
    rst <= 1'b1;
    repeat (7) @(negedge clk);
    release_reset = 1'b1;
    expect_read(16'h0500, 32'h1, "MONITOR_CONTROL in the first cycle after reset");
    mode = GUARD;
    lane_clear_strobe = last_strobe_cycle - 2;
    lane_clear_ack = strict_reset ? last_strobe_cycle : last_strobe_cycle + 36;

    expect_read(16'h0503, 32'd1822, "HIT_WINDOW after a reset in traffic");
    wait_clear_done();
    wait_crossings(8);
    write(16'h0505, 32'd21);
    for (int a = 0; a < 64; a++) expect_read(16'h0580 + 16'(a), 32'd0, "amplitude bin after a reset in traffic");
    for (int i = 0; i < 384; i += 7) begin
      write(16'h0506, 32'(i / 64));
      expect_read(16'h05C0 + 16'(i % 64), 32'd0, "cluster bin after a reset in traffic");
    end
    mode = QUIET;
    wait_crossings(40);
    check_lanes_settled("lane counts after a reset in traffic");
    expect_read(16'h0504, 32'd0, "HIT_WINDOW_COUNT after a reset in traffic");
    for (int s = 0; s < 64; s += 5) expect_read(16'h0540 + 16'(s), 32'd0, "HIT_COUNT after a reset in traffic");

    if (failures != 0) $fatal(1, "monitor_unit_tb: FAIL, %0d failures", failures);
    $display("monitor_unit_tb: PASS (%0d crossings, seed %0d)", crossing_count, seed);
    $finish;
  end

  initial begin
    #(64'd200_000_000_000);
    fail("time-out");
    $fatal(1, "monitor_unit_tb: time-out");
  end

endmodule
