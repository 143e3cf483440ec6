// Unit testbench of readout_unit against records from the readout model
`timescale 1ns / 1ps

module readout_unit_tb;

  localparam int MAX_SLOTS = 16384;
  localparam int MAX_WORDS = 1 << 19;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_ACTIONS = 1024;
  localparam int MAX_RECORD_WORDS = 4096;
  localparam int BUS_TIMEOUT = 255;
  localparam int SILENT_CYCLES = 300;
  localparam int DRAIN_CYCLES = 400000;
  localparam int SHOW_LIMIT = 12;
  localparam int END_SLOT = 99999999;

  // Clocks: pipeline 120.24 MHz, Ethernet 125 MHz
  logic clk = 1'b0;
  logic eth_clk = 1'b0;

  always #4.158 clk = ~clk;
  always #4.000 eth_clk = ~eth_clk;

  // Unit ports
  logic              rst = 1'b1;
  logic              read_strobe = 1'b0;
  logic [63:0][5:0]  raw = '0;
  logic [31:0]       lane_error = '0;
  logic              timing_error = 1'b0;
  logic [3:0]        command = '0;
  logic              timing_flag = 1'b0;
  logic [11:0]       bunch_counter = '0;
  logic              error_result = 1'b0;
  logic [31:0]       error_count = '0;
  logic              shaped_strobe = 1'b0;
  logic [63:0][9:0]  shaped = '0;
  logic              record_strobe = 1'b0;
  logic [15:0][31:0] record = '0;
  logic [5:0]        record_total = '0;
  logic              reg_strobe = 1'b0;
  logic              reg_write = 1'b0;
  logic [15:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic [31:0]       reg_rdata;
  logic              reg_ack;
  logic              reg_error;
  logic              eth_rst = 1'b1;
  logic [31:0]       record_data;
  logic              record_valid;
  logic              record_last;
  logic              record_ready = 1'b0;

  readout_unit dut (
    .clk, .rst, .read_strobe, .read_skip(1'b0), .raw, .lane_error, .timing_error, .command, .timing_flag,
    .bunch_counter, .error_result, .error_count, .shaped_strobe, .shaped, .record_strobe,
    .record, .record_total, .reg_strobe, .reg_write, .reg_addr, .reg_wdata, .reg_rdata,
    .reg_ack, .reg_error, .eth_clk, .eth_rst, .record_data, .record_valid, .record_last,
    .record_ready
  );

  // Results
  int failures = 0;
  int checks = 0;
  int shown = 0;

  function automatic void fail(input string text);
    failures++;
    if (shown < SHOW_LIMIT) $display("FAIL %s", text);
    shown++;
  endfunction

  function automatic void pass();
    checks++;
  endfunction

  // Crossings, one line each
  int               slots = 0;
  int               crossing_index [MAX_SLOTS];
  logic [383:0]     slot_raw [MAX_SLOTS];
  logic [31:0]      slot_lane_error [MAX_SLOTS];
  logic             slot_timing_error [MAX_SLOTS];
  logic [3:0]       slot_command [MAX_SLOTS];
  logic             slot_timing_flag [MAX_SLOTS];
  logic [11:0]      slot_bunch [MAX_SLOTS];
  logic             slot_error_result [MAX_SLOTS];
  logic [31:0]      slot_error_count [MAX_SLOTS];
  logic [639:0]     slot_shaped [MAX_SLOTS];
  logic [5:0]       slot_total [MAX_SLOTS];
  logic [511:0]     slot_record [MAX_SLOTS];

  // Expected records, one word each
  int               words = 0;
  int               records = 0;
  logic [31:0]      expected_word [MAX_WORDS];
  logic [31:0]      expected_mask [MAX_WORDS];
  logic [1:0]       expected_kind [MAX_WORDS];
  int               record_start [MAX_RECORDS];
  int               record_length [MAX_RECORDS];
  logic             record_lossable [MAX_RECORDS];

  // Actions
  int               actions = 0;
  int               action_slot [MAX_ACTIONS];
  string            action_kind [MAX_ACTIONS];
  int               action_a [MAX_ACTIONS];
  logic [31:0]      action_b [MAX_ACTIONS];
  logic [31:0]      action_c [MAX_ACTIONS];

  // Settings
  int shaped_delay = 9;
  int record_delay = 17;
  int ready_percent = 70;
  int seed = 1;
  int expect_corrected = 0;
  int expect_uncorrectable = 0;
  int handoff_min = 0;
  logic merge_overflow = 1'b0;
  logic verbose = 1'b0;

  // Loading
  task automatic load_crossings(input string path);
    int fd, fields, index;
    logic [383:0] f_raw;
    logic [31:0]  f_lane, f_count;
    logic [3:0]   f_timing, f_command, f_flag, f_result;
    logic [11:0]  f_bunch;
    logic [639:0] f_shaped;
    logic [7:0]   f_total;
    logic [511:0] f_record;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "readout_unit_tb: cannot open %s", path);
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%d %h %h %h %h %h %h %h %h %h %h %h\n", index, f_raw, f_lane, f_timing,
                       f_command, f_flag, f_bunch, f_result, f_count, f_shaped, f_total, f_record);
      if (fields == 12) begin
        if (slots == MAX_SLOTS) $fatal(1, "readout_unit_tb: more than %0d crossings", MAX_SLOTS);
        crossing_index[slots]    = index;
        slot_raw[slots]          = f_raw;
        slot_lane_error[slots]   = f_lane;
        slot_timing_error[slots] = f_timing[0];
        slot_command[slots]      = f_command;
        slot_timing_flag[slots]  = f_flag[0];
        slot_bunch[slots]        = f_bunch;
        slot_error_result[slots] = f_result[0];
        slot_error_count[slots]  = f_count;
        slot_shaped[slots]       = f_shaped;
        slot_total[slots]        = f_total[5:0];
        slot_record[slots]       = f_record;
        slots++;
      end else if (fields > 0) begin
        $fatal(1, "readout_unit_tb: bad line %0d in %s", slots + 1, path);
      end
    end
    $fclose(fd);
    if (slots == 0) $fatal(1, "readout_unit_tb: no crossings in %s", path);
  endtask

  task automatic load_expected(input string path);
    int fd, fields, number, kind, last, lossable;
    logic [31:0] word, mask;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "readout_unit_tb: cannot open %s", path);
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%d %h %h %d %d %d\n", number, word, mask, kind, last, lossable);
      if (fields == 6) begin
        if (words == MAX_WORDS || number >= MAX_RECORDS) $fatal(1, "readout_unit_tb: %s too long", path);
        if (number != records && !(number == records - 1 && record_length[number] > 0))
          $fatal(1, "readout_unit_tb: records out of order in %s", path);
        if (number == records) begin
          record_start[records] = words;
          record_length[records] = 0;
          record_lossable[records] = lossable[0];
          records++;
        end
        expected_word[words] = word;
        expected_mask[words] = mask;
        expected_kind[words] = kind[1:0];
        record_length[number]++;
        words++;
      end else if (fields > 0) begin
        $fatal(1, "readout_unit_tb: bad line %0d in %s", words + 1, path);
      end
    end
    $fclose(fd);
  endtask

  task automatic load_actions(input string path);
    int fd, fields, slot;
    string kind, line;
    int a;
    logic [31:0] b, c;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "readout_unit_tb: cannot open %s", path);
    while ($fgets(line, fd)) begin
      b = '0;
      c = '0;
      fields = $sscanf(line, "%d %s %h %h %h", slot, kind, a, b, c);
      if (fields < 3) $fatal(1, "readout_unit_tb: bad action line %0d in %s", actions + 1, path);
      if (actions == MAX_ACTIONS) $fatal(1, "readout_unit_tb: too many actions");
      action_slot[actions] = slot;
      action_kind[actions] = kind;
      action_a[actions] = a;
      action_b[actions] = b;
      action_c[actions] = c;
      actions++;
    end
    $fclose(fd);
  endtask

  // Cycle counters. They move on the rising edge, so that every process
  // driving on the falling edge sees the same count.
  longint cycle = 0;
  longint eth_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge eth_clk) eth_cycle <= eth_cycle + 1;

  // Delayed inputs: bunch counter, error result and count, shaped samples and
  // records follow each read strobe at fixed distances, in order. A pipeline
  // reset empties the queues, as it does in the trigger pipeline.
  typedef struct {
    longint due;
    int     slot;
  } due_t;

  due_t bunch_queue[$];
  due_t error_queue[$];
  due_t shaped_queue[$];
  due_t record_queue[$];

  always @(negedge clk) begin
    shaped_strobe <= 1'b0;
    record_strobe <= 1'b0;
    if (rst) begin
      bunch_queue.delete();
      error_queue.delete();
      shaped_queue.delete();
      record_queue.delete();
    end else begin
      if (bunch_queue.size() > 0 && bunch_queue[0].due == cycle) begin
        bunch_counter <= slot_bunch[bunch_queue[0].slot];
        void'(bunch_queue.pop_front());
      end
      if (error_queue.size() > 0 && error_queue[0].due == cycle) begin
        error_result <= slot_error_result[error_queue[0].slot];
        error_count  <= slot_error_count[error_queue[0].slot];
        void'(error_queue.pop_front());
      end
      if (shaped_queue.size() > 0 && shaped_queue[0].due == cycle) begin
        shaped_strobe <= 1'b1;
        shaped        <= slot_shaped[shaped_queue[0].slot];
        void'(shaped_queue.pop_front());
      end
      if (record_queue.size() > 0 && record_queue[0].due == cycle) begin
        record_strobe <= 1'b1;
        record        <= slot_record[record_queue[0].slot];
        record_total  <= slot_total[record_queue[0].slot];
        void'(record_queue.pop_front());
      end
    end
  end

  // Crossing driver
  int   slot_now = -1;
  logic started = 1'b0;
  logic stimulus_done = 1'b0;
  logic drained = 1'b0;
  logic reset_request = 1'b0;
  int   reset_cycles = 0;
  logic [31:0] reset_latency = '0;
  logic ethernet_reset_request = 1'b0;
  int   ethernet_reset_cycles = 0;
  int   stall_crossings = 0;

  task automatic slot_actions(input int slot);
    for (int i = 0; i < actions; i++)
      if (action_slot[i] == slot) begin
        if (action_kind[i] == "pipeline_reset") begin
          reset_cycles = action_a[i];
          reset_latency = action_b[i];
          reset_request = 1'b1;
          while (reset_request) @(negedge clk);
        end else if (action_kind[i] == "ethernet_reset") begin
          ethernet_reset_cycles = action_a[i];
          ethernet_reset_request = 1'b1;
        end else if (action_kind[i] == "stall") begin
          stall_crossings = action_a[i];
        end
      end
  endtask

  task automatic drive_crossing(input int slot);
    read_strobe  <= 1'b1;
    raw          <= slot_raw[slot];
    lane_error   <= slot_lane_error[slot];
    timing_error <= slot_timing_error[slot];
    command      <= slot_command[slot];
    timing_flag  <= slot_timing_flag[slot];
    bunch_queue.push_back('{cycle + 1, slot});
    error_queue.push_back('{cycle + 3, slot});
    shaped_queue.push_back('{cycle + shaped_delay, slot});
    record_queue.push_back('{cycle + shaped_delay + record_delay, slot});
    @(negedge clk);
    read_strobe <= 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // After the last line the last (idle) crossing is repeated until every
  // record is in, because crossings leave the latency pipeline only as new
  // ones are written.
  initial begin : driver
    wait (started && configured);
    for (int slot = 0; slot < slots; slot++) begin
      slot_actions(slot);
      slot_now = slot;
      drive_crossing(slot);
    end
    stimulus_done = 1'b1;
    while (!drained) drive_crossing(slots - 1);
  end

  // Register bus
  int outstanding = 0;

  always @(posedge clk) begin
    if (reg_ack === 1'b1) begin
      if (outstanding == 0) fail($sformatf("reg_ack at cycle %0d with no access outstanding", cycle));
      outstanding = 0;
    end else if (reg_ack !== 1'b0 && !rst) begin
      fail($sformatf("reg_ack unknown at cycle %0d", cycle));
    end
    if (reg_ack !== 1'b1 && reg_rdata !== 32'd0 && !rst)
      fail($sformatf("reg_rdata %h outside an ack cycle %0d", reg_rdata, cycle));
  end

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        input int timeout, output logic acked, output logic error,
                        output logic [31:0] rdata);
    reg_strobe  <= 1'b1;
    reg_write   <= write;
    reg_addr    <= address;
    reg_wdata   <= data;
    outstanding = 1;
    @(negedge clk);
    reg_strobe <= 1'b0;
    reg_write  <= 1'b0;
    reg_wdata  <= '0;
    acked = 1'b0;
    error = 1'b0;
    rdata = '0;
    for (int n = 0; n < timeout && !acked; n++) begin
      @(posedge clk);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        error = reg_error;
        rdata = reg_rdata;
      end
    end
    @(negedge clk);
    outstanding = 0;
  endtask

  task automatic run_access(input int i);
    logic acked, error;
    logic [31:0] rdata;
    string name;
    name = $sformatf("%s %h", action_kind[i], action_a[i][15:0]);
    if (action_kind[i] == "write") begin
      access(1'b1, action_a[i][15:0], action_b[i], BUS_TIMEOUT, acked, error, rdata);
      if (!acked || error) fail($sformatf("%s %h: ack %b error %b", name, action_b[i], acked, error));
      else pass();
    end else if (action_kind[i] == "read") begin
      access(1'b0, action_a[i][15:0], '0, BUS_TIMEOUT, acked, error, rdata);
      if (!acked || error || (rdata & action_c[i]) !== (action_b[i] & action_c[i]))
        fail($sformatf("%s: ack %b error %b data %h, expected %h under mask %h", name, acked, error,
                       rdata, action_b[i], action_c[i]));
      else pass();
    end else if (action_kind[i] == "refused") begin
      access(1'b1, action_a[i][15:0], 32'h0000_0001, BUS_TIMEOUT, acked, error, rdata);
      if (!acked || !error) fail($sformatf("%s: ack %b error %b, expected an error", name, acked, error));
      else pass();
    end else if (action_kind[i] == "silent") begin
      access(1'b0, action_a[i][15:0], '0, SILENT_CYCLES, acked, error, rdata);
      if (acked) fail($sformatf("%s: answered an address the unit does not own", name));
      else pass();
    end
  endtask

  // A pipeline reset is driven from here, so that the read in the first cycle
  // after it ends meets no other access.
  task automatic pipeline_reset();
    logic acked, error;
    logic [31:0] rdata;
    rst <= 1'b1;
    repeat (reset_cycles) @(negedge clk);
    rst <= 1'b0;
    access(1'b0, 16'h0301, '0, BUS_TIMEOUT, acked, error, rdata);
    $display("readout_unit_tb: pipeline reset of %0d cycles at cycle %0d, READOUT_LATENCY then read %0d",
             reset_cycles, cycle, rdata);
    if (!acked || error || rdata != reset_latency)
      fail($sformatf("READOUT_LATENCY read in the first cycle after the pipeline reset: ack %b error %b data %0d, expected %0d kept over the reset",
                     acked, error, rdata, reset_latency));
    else pass();
    reset_request = 1'b0;
  endtask

  logic configured = 1'b0;
  logic registers_done = 1'b0;

  function automatic logic action_due(input int i);
    if (action_slot[i] < 0) return 1'b1;
    if (action_slot[i] == END_SLOT) return drained;
    return action_slot[i] <= slot_now;
  endfunction

  initial begin : registers
    wait (started);
    for (int i = 0; i < actions; i++) begin
      if (action_slot[i] >= 0) configured = 1'b1;
      if (action_kind[i] == "pipeline_reset" || action_kind[i] == "ethernet_reset" ||
          action_kind[i] == "stall")
        continue;
      while (!action_due(i)) begin
        if (reset_request) pipeline_reset();
        @(negedge clk);
      end
      run_access(i);
    end
    configured = 1'b1;
    registers_done = 1'b1;
    forever begin
      if (reset_request) pipeline_reset();
      @(negedge clk);
    end
  end

  // Ethernet reset and record_ready
  int ready_hold = 0;

  initial begin : ethernet
    wait (started);
    forever begin
      @(negedge eth_clk);
      if (ethernet_reset_request) begin
        eth_rst <= 1'b1;
        repeat (ethernet_reset_cycles) @(negedge eth_clk);
        eth_rst <= 1'b0;
        ethernet_reset_request = 1'b0;
        ready_hold = 8;
        $display("readout_unit_tb: Ethernet reset of %0d cycles ends at Ethernet cycle %0d",
                 ethernet_reset_cycles, eth_cycle);
      end
    end
  end

  longint stall_end = 0;

  always @(negedge eth_clk) begin
    if (stall_crossings > 0) begin
      stall_end = eth_cycle + longint'(stall_crossings) * 3 * 8316 / 8000;
      $display("readout_unit_tb: record_ready held low for %0d crossings from Ethernet cycle %0d",
               stall_crossings, eth_cycle);
      stall_crossings = 0;
    end
    if (eth_cycle < stall_end) begin
      record_ready <= 1'b0;
    end else if (ready_hold > 0) begin
      record_ready <= 1'b1;
      ready_hold--;
    end else begin
      record_ready <= ($urandom % 100) < ready_percent;
    end
  end

  // Record checker. A record is collected whole and then matched against the
  // next expected one; a record that may be lost at a reset can be skipped.
  logic [31:0] received [MAX_RECORD_WORDS];
  int          received_length = 0;
  int          next_record = 0;
  int          compared = 0;
  int          skipped = 0;
  int          cut = 0;
  int          empty_blocks = 0;
  longint      last_word_cycle = 0;
  logic [31:0] merged [4];
  logic        merge_pending = 1'b0;

  // SECDED flags by bunch counter of the crossing
  logic [1:0]  block_flags [int];

  function automatic logic record_matches(input int number);
    if (received_length != record_length[number]) return 1'b0;
    for (int w = 0; w < received_length; w++) begin
      int e = record_start[number] + w;
      if ((received[w] & expected_mask[e]) !== (expected_word[e] & expected_mask[e])) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void show_difference(input int number);
    int shown_words = 0;
    $display("record %0d: %0d words received, %0d expected", number, received_length, record_length[number]);
    for (int w = 0; w < received_length && w < record_length[number] && shown_words < 6; w++) begin
      int e = record_start[number] + w;
      if ((received[w] & expected_mask[e]) !== (expected_word[e] & expected_mask[e])) begin
        $display("  word %0d: %h, expected %h (mask %h)", w, received[w], expected_word[e], expected_mask[e]);
        shown_words++;
      end
    end
  endfunction

  // Header flags: 1 uncorrectable, 2 corrected. Block flags: 2 corrected, 3 uncorrectable.
  function automatic void note_flags(input int number);
    logic [1:0] any_block, header;
    any_block = '0;
    header = '0;
    for (int w = 0; w < received_length; w++) begin
      int e = record_start[number] + w;
      if (expected_kind[e] == 2'd1) begin
        header = {received[w][17], received[w][18]};
      end else if (expected_kind[e] == 2'd2) begin
        int bunch;
        logic [1:0] flags;
        bunch = int'(received[w][31:16]);
        flags = received[w][3:2];
        any_block |= flags;
        if (received[w][15:8] == 8'd0) empty_blocks++;
        if (block_flags.exists(bunch)) begin
          if (block_flags[bunch] != flags)
            fail($sformatf("record %0d: crossing with bunch counter %0d has SECDED flags %b here and %b before",
                           number, bunch, flags, block_flags[bunch]));
        end else begin
          block_flags[bunch] = flags;
        end
      end
    end
    if (header != {any_block[1], any_block[0]})
      fail($sformatf("record %0d: header SECDED flags %b do not match its blocks (%b)", number,
                     header, any_block));
  endfunction

  // The pair reset is asserted asynchronously on both sides, so record_valid
  // must be low from the second Ethernet cycle of either reset.
  int reset_age = 0;

  always @(posedge eth_clk) begin
    reset_age = (eth_rst || rst) ? reset_age + 1 : 0;
    if (eth_rst || rst) begin
      if (record_valid === 1'b1 && reset_age > 1 && started)
        fail($sformatf("record_valid high during a reset at Ethernet cycle %0d", eth_cycle));
      if (received_length > 0) cut++;
      received_length = 0;
    end else if ($isunknown(record_valid) || (record_valid && $isunknown(record_last))) begin
      fail($sformatf("record_valid or record_last unknown at Ethernet cycle %0d", eth_cycle));
    end else if (record_valid && record_ready) begin
      last_word_cycle = eth_cycle;
      if (received_length == MAX_RECORD_WORDS) begin
        fail("record longer than the testbench buffer");
        received_length = 0;
      end
      received[received_length++] = record_data;
      if (record_last) begin
        if (merge_overflow && received_length == 4 && received[0] == {8'h02, 24'd0}) begin
          if (merge_pending) merged[2] += received[2];
          else merged = '{received[0], received[1], received[2], received[3]};
          merge_pending = 1'b1;
        end else begin
          if (merge_pending) judge_merged();
          judge_record();
        end
        received_length = 0;
      end
    end
  end

  // Consecutive overflow records are summed into merged and judged as one
  // when the next other record arrives, or at the end
  task automatic judge_merged();
    logic [31:0] held [MAX_RECORD_WORDS];
    int          held_length;
    held_length = received_length;
    for (int w = 0; w < held_length; w++) held[w] = received[w];
    for (int w = 0; w < 4; w++) received[w] = merged[w];
    received_length = 4;
    merge_pending = 1'b0;
    judge_record();
    received_length = held_length;
    for (int w = 0; w < held_length; w++) received[w] = held[w];
  endtask

  task automatic judge_record();
    int candidate;
    candidate = next_record;
    while (candidate < records && !record_matches(candidate) && record_lossable[candidate])
      candidate++;
    if (candidate < records && record_matches(candidate)) begin
      skipped += candidate - next_record;
      if (verbose) $display("readout_unit_tb: record %0d in at Ethernet cycle %0d (crossing slot %0d)",
                            candidate, eth_cycle, slot_now);
      note_flags(candidate);
      next_record = candidate + 1;
      compared++;
      pass();
    end else if (next_record < records) begin
      // A record further on that matches means the ones before it were
      // lost. Otherwise the received record is wrong.
      candidate = next_record + 1;
      while (candidate < records && !record_matches(candidate)) candidate++;
      if (candidate < records) begin
        for (int n = next_record; n < candidate; n++)
          if (!record_lossable[n]) fail($sformatf("record %0d is missing, record %0d came in its place", n, candidate));
        note_flags(candidate);
        next_record = candidate + 1;
        compared++;
      end else begin
        fail($sformatf("record %0d does not match at Ethernet cycle %0d", next_record, eth_cycle));
        if (shown <= SHOW_LIMIT) show_difference(next_record);
        next_record++;
      end
    end else begin
      fail($sformatf("record beyond the %0d expected, at Ethernet cycle %0d", records, eth_cycle));
    end
  endtask

  // Drain: every record that must arrive is in, or nothing has come for a
  // long time. A merged overflow record still open counts as in, and is
  // judged after the drain.
  function automatic logic all_required_in();
    for (int n = next_record + int'(merge_pending); n < records; n++)
      if (!record_lossable[n]) return 1'b0;
    return 1'b1;
  endfunction

  // Accepts dropped in the cycle in which the builder copies the overflow
  // count into its record
  int handoff_drops = 0;

  always @(posedge clk)
    if (!rst && dut.accept_dropped && dut.builder.overflow_pending && dut.builder.state == dut.builder.BUILD_IDLE)
      handoff_drops++;

  initial begin : main
    string crossings_path, expected_path, actions_path;
    if (!$value$plusargs("crossings=%s", crossings_path) || !$value$plusargs("expected=%s", expected_path) ||
        !$value$plusargs("actions=%s", actions_path))
      $fatal(1, "readout_unit_tb: +crossings=, +expected= and +actions= are required");
    void'($value$plusargs("shaped_delay=%d", shaped_delay));
    void'($value$plusargs("record_delay=%d", record_delay));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    merge_overflow = $test$plusargs("merge_overflow");
    void'($value$plusargs("handoff_min=%d", handoff_min));
    void'($value$plusargs("corrected=%d", expect_corrected));
    void'($value$plusargs("uncorrectable=%d", expect_uncorrectable));
    void'($urandom(seed));
    load_crossings(crossings_path);
    load_expected(expected_path);
    load_actions(actions_path);
    $display("readout_unit_tb: %0d crossings, %0d expected records, %0d actions", slots, records, actions);

    repeat (8) @(negedge clk);
    rst <= 1'b0;
    @(negedge eth_clk);
    eth_rst <= 1'b0;
    repeat (4) @(negedge clk);
    started = 1'b1;

    wait (stimulus_done);
    while (!(all_required_in() && received_length == 0) &&
           eth_cycle - last_word_cycle < DRAIN_CYCLES) @(negedge eth_clk);
    repeat (2000) @(negedge eth_clk);
    if (merge_pending) judge_merged();
    drained = 1'b1;

    // final register checks
    wait (registers_done);
    for (int n = next_record; n < records; n++)
      if (!record_lossable[n]) begin
        fail($sformatf("record %0d never arrived", n));
        break;
      end

    begin
      int corrected, uncorrectable;
      corrected = 0;
      uncorrectable = 0;
      foreach (block_flags[bunch]) begin
        corrected += block_flags[bunch][0];
        uncorrectable += block_flags[bunch][1];
        if (block_flags[bunch] != 2'b00)
          $display("readout_unit_tb: crossing with bunch counter %0d flagged %s", bunch,
                   block_flags[bunch][1] ? "uncorrectable" : "corrected");
      end
      if (corrected != expect_corrected || uncorrectable != expect_uncorrectable)
        fail($sformatf("crossings flagged corrected %0d and uncorrectable %0d, expected %0d and %0d",
                       corrected, uncorrectable, expect_corrected, expect_uncorrectable));
    end

    if (handoff_min > 0) begin
      $display("readout_unit_tb: %0d accepts dropped in an overflow hand-off cycle", handoff_drops);
      if (handoff_drops < handoff_min)
        fail($sformatf("%0d accepts dropped in a hand-off cycle, the case needs %0d", handoff_drops, handoff_min));
      else pass();
    end

    $display("readout_unit_tb: %0d records compared, %0d skipped at a reset, %0d cut by a reset, %0d empty crossing blocks",
             compared, skipped, cut, empty_blocks);
    $display("%0d passed, %0d failed", checks, failures);
    $finish;
  end

endmodule
