// Unit testbench of frame_reader with its crossing_mark, one test a run (+test=NAME +seed=N)
module frame_reader_tb;
  import lane_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CROSSING = 3;              // pipeline cycles
  localparam int TURN     = 12 * CROSSING;  // the twelve labels
  localparam int LANES    = 33;             // 0 to 15 left, 16 to 31 right, 32 the timing lane
  localparam int TIMING   = 32;

  // Ports
  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic [1:0]        crossing_phase = '0;
  logic [3:0]        frame_delay = 4'(FRAME_DELAY_RESET);
  logic [1:0]        mark_cycle = '0;
  logic              mark_auto = 1'b0;
  logic              mark_error_clear = 1'b0;
  logic [15:0][11:0] left_data, right_data;
  logic [15:0]       left_error, left_locked, right_error, right_locked;
  logic [15:0][3:0]  left_write_gray, right_write_gray;
  logic [11:0]       timing_data;
  logic              timing_error_in, timing_read_locked;
  logic [3:0]        timing_write_gray;
  logic              timing_locked_async = 1'b0;
  logic              mark = 1'b0, left_mark = 1'b0;
  logic              left_ready_async = 1'b0, right_ready_async = 1'b0;
  logic [31:0]       locked_once_async = '0;
  logic              on_bunch_clock_async = 1'b1;
  logic              reference_settling_async = 1'b0;

  logic [3:0]        read_address, read_label, command, crossing_label;
  logic              read_strobe, timing_flag, timing_error;
  logic [63:0][5:0]  raw;
  logic [31:0]       lane_error;
  logic [11:0]       mark_status;
  logic              mark_seen, mark_margin, mark_error, mark_error_latch;
  logic              mark_cycle_learned;
  logic [1:0]        mark_cycle_observed;
  logic              left_phase_ready, right_phase_ready, lanes_locked_once;
  logic              read_pass, read_skip, read_jump, read_placed;
  logic [32:0]       margin_fault;

  frame_reader dut (.*);

  always #4.158 clk = ~clk;

  // Bookkeeping
  string       test = "steady";
  int unsigned seed = 1;
  int unsigned random_state;
  bit          plant = 0;
  bit          trace = 0;
  int          cycle = 0;
  int          failures = 0;

  // Where the reads are against the anchor
  typedef enum {ANCHOR_FREE, ANCHOR_SETTLED, ANCHOR_MOVING} anchor_state_t;

  anchor_state_t anchor_state = ANCHOR_FREE;

  task automatic fail(input string message);
    string phase;
    phase = "";
    if (anchor_state == ANCHOR_FREE) phase = " in the bring-up";
    failures++;
    if (failures <= 30) $display("  FAIL at cycle %0d%s: %s", cycle, phase, message);
  endtask

  function automatic int modulo(input int value, input int base);
    int result;
    result = value % base;
    return (result < 0) ? result + base : result;
  endfunction

  // xorshift32, so that a seed gives the same run in every simulator
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // Frame stores
  //
  // Every store is written one label a crossing, label 0 in the cycle where
  // its side's mark rises, and read combinationally at read_address.
  logic [11:0] entry_data   [LANES][12];
  logic        entry_locked [LANES][12];
  logic        entry_error  [LANES][12];
  logic [3:0]  left_written = '0, right_written = '0;

  // Traffic of the timing lane
  bit l1a_every = 0;
  int l1a_percent = 12;
  int unlocked_percent = 3;
  int copy_error_percent = 5;
  bit bcr_at_zero = 1;
  bit free_next = 0;

  initial
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 12; a++) begin
        entry_data[l][a]   = '0;
        entry_locked[l][a] = 1'b0;
        entry_error[l][a]  = 1'b1;
      end

  always_comb begin
    int a;
    logic valid;
    valid = read_address < 4'd12;
    a = valid ? int'(read_address) : 0;
    for (int l = 0; l < 16; l++) begin
      left_data[l]    = valid ? entry_data[l][a] : '0;
      left_locked[l]  = valid && entry_locked[l][a];
      left_error[l]   = !valid || entry_error[l][a];
      right_data[l]   = valid ? entry_data[16 + l][a] : '0;
      right_locked[l] = valid && entry_locked[16 + l][a];
      right_error[l]  = !valid || entry_error[16 + l][a];
    end
    timing_data        = valid ? entry_data[TIMING][a] : '0;
    timing_read_locked = valid && entry_locked[TIMING][a];
    timing_error_in    = !valid || entry_error[TIMING][a];
  end

  function automatic logic [3:0] entry_command(input logic [3:0] label);
    if (label > 4'd11 || !entry_locked[TIMING][label]) return 4'd0;
    return majority(entry_data[TIMING][label]);
  endfunction

  task automatic write_lane(input int lane, input logic [3:0] label);
    entry_data[lane][label]   = 12'(random_next());
    entry_locked[lane][label] = !chance(3);
    entry_error[lane][label]  = chance(3);
  endtask

  task automatic write_timing(input logic [3:0] label);
    logic [3:0]  order;
    logic [11:0] copies;
    order = '0;
    if (!free_next) begin
      order[3] = l1a_every || chance(l1a_percent);   // L1A
      order[2] = bcr_at_zero && label == 4'd0;       // BCR
      order[1] = chance(3);                          // ECR
      order[0] = chance(5);                          // test pulse
    end
    copies = {order, order, order};
    if (chance(copy_error_percent)) copies[4 * random_below(3) +: 4] ^= 4'(1 + random_below(15));
    entry_data[TIMING][label]   = copies;
    entry_locked[TIMING][label] = free_next || !chance(unlocked_percent);
    entry_error[TIMING][label]  = chance(3);
    free_next = 0;
  endtask

  // Marks and writers
  //
  // A mark is high while its side writes labels 0 to 5. Positions are the
  // cycles of the rising edges modulo one turn, and the right side writes the
  // timing lane.
  int right_position = 0;
  int left_position = 0;
  int edge_seen_at [$];

  task automatic drive_inputs();
    int right_offset, left_offset;
    crossing_phase = 2'(cycle % CROSSING);
    right_offset = modulo(cycle - right_position, TURN);
    left_offset  = modulo(cycle - left_position, TURN);
    mark         = right_offset < TURN / 2;
    left_mark    = left_offset < TURN / 2;
    if (right_offset == 0) edge_seen_at.push_back(cycle + 2);
    if (right_offset % CROSSING == 0) begin
      right_written = 4'(right_offset / CROSSING);
      for (int l = 16; l < 32; l++) write_lane(l, right_written);
      write_timing(right_written);
    end
    if (left_offset % CROSSING == 0) begin
      left_written = 4'(left_offset / CROSSING);
      for (int l = 0; l < 16; l++) write_lane(l, left_written);
    end
    for (int l = 0; l < 16; l++) begin
      left_write_gray[l]  = gray12(left_written);
      right_write_gray[l] = gray12(right_written);
    end
    timing_write_gray = gray12(right_written);
  endtask

  // The crossing phase in which the reader sees an edge driven at this
  // position, two flip-flops later
  function automatic int seen_phase(input int position);
    return modulo(position + 2, CROSSING);
  endfunction

  // The earlier of the two edges, where the left one counts only while it
  // leads by at most two cycles
  function automatic int earlier_position();
    return (modulo(right_position - left_position, TURN) <= 2) ? left_position : right_position;
  endfunction

  // Read checks
  //
  // The anchor checker takes the offset (cycle - edge - 3 x (label + FRAME_DELAY))
  // modulo a turn of every read, which is the same for all reads that sit at
  // the same cycle after the earlier mark edge. It learns the value at the
  // first placed read and holds every later settled read to it.
  int  anchor_position = 0;
  int  anchor_offset = -1;
  int  anchor_old = 0;
  int  move_shift = 0;            // cycles, positive for an earlier anchor
  int  move_reload = 0;           // the new anchor can apply after this cycle
  bit  move_any = 0;              // a mark error, any read position until settled
  int  move_old_reads = 0;
  int  expect_pass_label = -1;
  bit  allow_pass = 1;
  bit  allow_jump = 1;
  bit  placed_required = 0;
  bit  placed_seen = 0;
  int  placed_grace = 0;

  bit          have_label = 0;
  logic [3:0]  label_last;
  bit          jump_pending = 0;
  int          strobe_last = -1000;
  int          passes_since = 0;
  bit          pass_before = 0, jump_before = 0, learned_before = 0;
  int          reads = 0, passes = 0, skips = 0, jumps = 0, late_reads = 0, mark_errors = 0;
  int          moves_done = 0;
  int          corrupt_at = -1;

  // Reads after a gap in the order
  //
  // After a passed label or a restart the shaping history of the next three
  // crossings read is not their own, so those reads must not be placed. The
  // fourth must be placed when all four sit at the anchor.
  int          gap_reads = -1;
  string       gap_cause = "";
  bit          gap_anchored = 0;
  int          gaps = 0, fourth_checks = 0;

  // Learning
  int  steady_since = -1;
  bit  learn_qualified = 0;
  int  learn_due = -1;
  int  learn_phase = 0;
  int  learn_pulses = 0;
  int  last_seen_phase = -1;
  int  bcr_reads = 0;

  function automatic int anchor_distance(input int position);
    return modulo(cycle - position - CROSSING * (int'(read_label) + int'(frame_delay)), TURN);
  endfunction

  task automatic check_data();
    logic [3:0]  label;
    logic [11:0] copies;
    logic        locked;
    label = read_label;
    if (label > 4'd11) begin
      fail($sformatf("read label %0d", label));
      return;
    end
    for (int l = 0; l < 32; l++) begin
      if ({raw[2 * l], raw[2 * l + 1]} != entry_data[l][label])
        fail($sformatf("lane %0d of label %0d: data %03h, the store holds %03h", l, label,
                       {raw[2 * l], raw[2 * l + 1]}, entry_data[l][label]));
      if (lane_error[l] != entry_error[l][label])
        fail($sformatf("lane %0d of label %0d: error flag %0b", l, label, lane_error[l]));
    end
    copies = entry_data[TIMING][label];
    locked = entry_locked[TIMING][label];
    if (command != entry_command(label))
      fail($sformatf("command %04b of label %0d, copies %03h, locked %0b", command, label, copies, locked));
    if (timing_flag != (!locked || !copies_agree(copies)))
      fail($sformatf("timing flag %0b of label %0d, copies %03h, locked %0b", timing_flag, label, copies, locked));
    if (timing_error != entry_error[TIMING][label]) fail($sformatf("timing error %0b of label %0d", timing_error, label));
  endtask

  task automatic check_anchor();
    int distance, old_distance, lateness;
    distance     = anchor_distance(anchor_position);
    old_distance = anchor_distance(anchor_old);
    lateness     = modulo(distance - anchor_offset + TURN / 2, TURN) - TURN / 2;
    case (anchor_state)
      ANCHOR_SETTLED: begin
        // The offset is learned from the first placed read
        if (anchor_offset < 0 && read_placed) begin
          anchor_offset = distance;
          $display("  reads placed at offset %0d from the earlier mark edge (cycle %0d, label %0d)", anchor_offset,
                   cycle, read_label);
        end else if (anchor_offset >= 0 && distance != anchor_offset)
          fail($sformatf("label %0d read at offset %0d from the earlier mark edge, the reads settled at %0d", read_label,
                         distance, anchor_offset));
        if (placed_grace > 0) placed_grace--;
        else if (placed_required && !read_placed)
          fail($sformatf("settled read of label %0d not placed, at offset %0d from the earlier mark edge", read_label, distance));
      end
      ANCHOR_MOVING: begin
        if (cycle <= move_reload + 1) begin
          if (old_distance != anchor_offset)
            fail($sformatf("label %0d read at offset %0d from the old anchor before the reload, expected %0d", read_label,
                           old_distance, anchor_offset));
        end else if (lateness == 0) begin
          anchor_state = ANCHOR_SETTLED;
          placed_grace = 3;
          moves_done++;
          $display("  move of %0d cycles done at cycle %0d, label %0d read at the new anchor (read_skip %0b) after %0d other reads",
                   move_shift, cycle, read_label, read_skip, move_old_reads);
          if (move_shift > 0 && !move_any && !read_skip)
            fail($sformatf("label %0d read at the earlier anchor without a passed label", read_label));
          if (expect_pass_label >= 0 && label_sub(read_label, 4'd1) != 4'(expect_pass_label))
            fail($sformatf("move done with label %0d passed, the first label without a command is %0d",
                           label_sub(read_label, 4'd1), expect_pass_label));
        end else if (move_any) begin
          move_old_reads++;
        end else if (move_shift > 0) begin
          // Late reads: after the anchor, with a command and not placed
          move_old_reads++;
          late_reads++;
          if (lateness < 0)
            fail($sformatf("label %0d read %0d cycles before the new anchor", read_label, -lateness));
          if (read_placed) fail($sformatf("late read of label %0d with read_placed", read_label));
          if (move_old_reads > 1 && entry_command(read_label) == 4'd0)
            fail($sformatf("late read of label %0d, which has no command and should have been passed", read_label));
        end else begin
          move_old_reads++;
          if (old_distance != anchor_offset)
            fail($sformatf("label %0d read at offset %0d from the new anchor, neither %0d nor the old anchor", read_label,
                           distance, anchor_offset));
          else if (move_old_reads > 2)
            fail($sformatf("label %0d still read at the old anchor after a move to a later one", read_label));
        end
      end
      default: ;
    endcase
  endtask

  task automatic start_gap(input string cause);
    gap_reads = 0;
    gap_cause = cause;
    gap_anchored = 1;
    gaps++;
  endtask

  task automatic check_gap();
    if (gap_reads < 0) return;
    gap_reads++;
    if (anchor_state == ANCHOR_FREE || anchor_offset < 0 || anchor_distance(anchor_position) != anchor_offset)
      gap_anchored = 0;
    if (gap_reads <= 3 && read_placed)
      fail($sformatf("read %0d after a %s placed, label %0d", gap_reads, gap_cause, read_label));
    if (gap_reads == 4) begin
      if (gap_anchored) begin
        fourth_checks++;
        if (!read_placed)
          fail($sformatf("read 4 after a %s not placed, label %0d at the anchor like the three before", gap_cause,
                         read_label));
      end
      gap_reads = -1;
    end
  endtask

  task automatic check_outputs();
    logic [3:0] step;

    if (rst) begin
      have_label = 0;
      jump_pending = 0;
      passes_since = 0;
      placed_seen = 0;
      gap_reads = -1;
    end

    // Pulses
    if (read_pass && pass_before) fail("read_pass high for two cycles");
    if (read_jump && jump_before) fail("read_jump high for two cycles");
    pass_before = read_pass;
    jump_before = read_jump;
    if (read_pass) begin
      passes++;
      passes_since++;
      if (read_strobe) fail("read_pass together with read_strobe");
      if (!allow_pass) fail("label passed while no move is under way");
      start_gap("passed label");
    end
    if (read_jump) begin
      jumps++;
      jump_pending = 1;
      start_gap("read jump");
      if (!allow_jump) fail("read jump while no move is under way");
    end
    if (mark_error) mark_errors++;

    // Edges seen by the marker
    while (edge_seen_at.size() > 0 && edge_seen_at[0] <= cycle) begin
      last_seen_phase = seen_phase(edge_seen_at[0] - 2);
      if (steady_since >= 0 && edge_seen_at[0] >= steady_since + 3 && learn_pulses == 0 && mark_auto)
        learn_qualified = 1;
      void'(edge_seen_at.pop_front());
    end

    // MARK_CYCLE learning
    if (mark_cycle_learned && learned_before) fail("mark_cycle_learned high for two cycles");
    learned_before = mark_cycle_learned;
    if (mark_cycle_learned) begin
      learn_pulses++;
      if (learn_due < 0 || learn_pulses > 1)
        fail($sformatf("mark_cycle_learned without a due BCR read (pulse %0d, reference steady since %0d)", learn_pulses,
                       steady_since));
      else begin
        $display("  MARK_CYCLE learned as %0d at cycle %0d, %0d cycles after the BCR read", mark_cycle_observed, cycle,
                 cycle - learn_due);
        if (mark_cycle_observed != 2'(learn_phase))
          fail($sformatf("mark_cycle_observed %0d, the last edge was seen in phase %0d", mark_cycle_observed,
                         learn_phase));
        learn_due = -2;
      end
      // as the register file does
      mark_cycle = mark_cycle_observed;
    end
    if (learn_due >= 0 && cycle > learn_due + 2) begin
      fail($sformatf("no mark_cycle_learned after the BCR read at label 0 of cycle %0d", learn_due));
      learn_due = -2;
    end

    // Reads
    if (read_strobe) begin
      reads++;
      if (rst) fail("read strobe after a cycle in reset");
      if (cycle - strobe_last < 3) fail($sformatf("read strobe %0d cycles after the last one", cycle - strobe_last));
      strobe_last = cycle;

      if (have_label) begin
        step = label_sub(read_label, label_last);
        if (passes_since != (read_skip ? 1 : 0))
          fail($sformatf("%0d read_pass pulses before the read of label %0d, read_skip %0b", passes_since, read_label,
                         read_skip));
        // Until a read has been placed after a reset, the first load of p may
        // restart the reads without read_jump (doc/lanes.rst)
        if (jump_pending || !placed_seen) begin
          if (step != 4'd1)
            $display("  read %s from label %0d to %0d at cycle %0d", jump_pending ? "jump" : "restart before placing",
                     label_last, read_label, cycle);
        end else if (step != (read_skip ? 4'd2 : 4'd1))
          fail($sformatf("read label %0d after %0d, read_skip %0b", read_label, label_last, read_skip));
        // A restart before the first placed read raises no read_jump
        if (!jump_pending && step != 4'd1 && !(read_skip && step == 4'd2)) start_gap("restart");
        if (read_skip && step == 4'd2) begin
          skips++;
          if (entry_command(label_sub(read_label, 4'd1)) != 4'd0)
            fail($sformatf("label %0d passed with command %04b", label_sub(read_label, 4'd1),
                           entry_command(label_sub(read_label, 4'd1))));
        end
      end
      if (read_skip && !allow_pass) fail($sformatf("read_skip at label %0d while no move is under way", read_label));
      have_label = 1;
      if (read_placed) placed_seen = 1;
      jump_pending = 0;
      passes_since = 0;
      label_last = read_label;
      if (reads == corrupt_at) begin
        label_last = label_sub(read_label, 4'd11);
        $display("  read label %0d taken as %0d on purpose", read_label, label_last);
      end

      if (trace) $display("  read %0d of label %0d at cycle %0d, offset %0d (old %0d), skip %0b placed %0b, command %04b", reads,
                          read_label, cycle, anchor_distance(anchor_position), anchor_distance(anchor_old), read_skip,
                          read_placed, command);
      check_data();
      check_gap();
      check_anchor();

      if (read_label == 4'd0 && command[2]) begin
        bcr_reads++;
        if (learn_qualified && learn_pulses == 0 && learn_due == -1) begin
          learn_due   = cycle;
          learn_phase = last_seen_phase;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    check_outputs();
    drive_inputs();
  end

  // Sequences
  //
  // A sequence acts just after a falling edge, so whatever it changes holds
  // from the next cycle on.
  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) next_cycle();
  endtask

  // The first cycle after the present one at this position of a turn
  function automatic int next_at(input int position);
    return cycle + 1 + modulo(position - cycle - 1, TURN);
  endfunction

  task automatic bring_up(input int position, input int lead, input int delay);
    rst = 1'b1;
    timing_locked_async = 1'b0;
    left_ready_async = 1'b0;
    right_ready_async = 1'b0;
    locked_once_async = '0;
    anchor_state = ANCHOR_FREE;
    allow_pass = 1;
    allow_jump = 1;
    placed_required = 0;
    right_position = position;
    left_position = position - lead;
    frame_delay = 4'(delay);
    $display("  bring-up: right mark at %0d (seen in phase %0d), left %0d cycles ahead, FRAME_DELAY %0d", modulo(position, TURN),
             seen_phase(position), lead, delay);
    wait_cycles(12);
    rst = 1'b0;
    wait_cycles(2 + random_below(40));
    timing_locked_async = 1'b1;
    wait_cycles(random_below(40));
    right_ready_async = 1'b1;
    locked_once_async = '1;
    wait_cycles(random_below(40));
    left_ready_async = 1'b1;
    wait_cycles(5 * TURN);
    settle(earlier_position());
  endtask

  task automatic settle(input int position);
    anchor_position = position;
    anchor_state = ANCHOR_SETTLED;
    allow_pass = 0;
    allow_jump = 0;
    placed_required = 1;
    placed_grace = 1;
  endtask

  // Waits for the end of a move and checks what it passed
  task automatic finish_move(input int passes_from, input int skips_from, input int jumps_from, input int turns);
    wait_cycles(turns * TURN);
    if (anchor_state != ANCHOR_SETTLED)
      fail($sformatf("move of %0d cycles not done %0d turns after the reload", move_shift, turns));
    if (!move_any) begin
      if (jumps != jumps_from) fail($sformatf("%0d read jumps in a move of the left mark", jumps - jumps_from));
      if (move_shift > 0 && (passes - passes_from != 1 || skips - skips_from != 1))
        fail($sformatf("%0d passes and %0d skips in a move to an earlier anchor, expected one each", passes - passes_from,
                       skips - skips_from));
      if (move_shift < 0 && (passes != passes_from || skips != skips_from))
        fail($sformatf("%0d passes and %0d skips in a move to a later anchor", passes - passes_from, skips - skips_from));
    end
    settle(anchor_position);
    placed_grace = 3;
  endtask

  // The left side drops ready, its mark moves while it aligns, and the
  // marker takes the new lead at the first right edge after it is ready again
  task automatic move_left(input int shift, input bit commands);
    int passes_from, skips_from, jumps_from, reload_edge, new_position;
    passes_from = passes;
    skips_from  = skips;
    jumps_from  = jumps;
    allow_pass = shift > 0;
    allow_jump = 0;
    placed_required = 0;
    if (commands) begin
      l1a_every = 1;
      unlocked_percent = 0;
    end
    wait_until(next_at(right_position + 24));
    left_ready_async = 1'b0;
    wait_cycles(2 * TURN);
    wait_until(next_at(right_position + 24));
    left_position -= shift;
    new_position = earlier_position();
    $display("  left mark moved to lead %0d at cycle %0d, L1A on every label %0b", modulo(right_position - left_position, TURN),
             cycle, commands);
    wait_cycles(TURN);
    wait_until(next_at(right_position + 18));
    left_ready_async = 1'b1;
    reload_edge = next_at(right_position);
    anchor_old = anchor_position;
    anchor_position = new_position;
    move_shift = modulo(anchor_old - new_position + TURN / 2, TURN) - TURN / 2;
    move_reload = reload_edge + 3;
    move_any = 0;
    move_old_reads = 0;
    expect_pass_label = -1;
    anchor_state = ANCHOR_MOVING;
    if (commands && shift > 0) begin
      // The L1As stop with label 4 of the turn after the reload, which must be the label passed
      wait_until(reload_edge + 4 * CROSSING - 1);
      l1a_every = 0;
      unlocked_percent = 3;
      free_next = 1;
      expect_pass_label = 4;
      wait_cycles(int'(frame_delay) * CROSSING);
    end
    finish_move(passes_from, skips_from, jumps_from, 3);
    l1a_every = 0;
    unlocked_percent = 3;
    wait_cycles(2 * TURN);
  endtask

  // The right mark and its writers move by whole cycles, as after a slip of
  // the timing lane, which is a mark error when the crossing changes
  task automatic move_right(input int shift);
    int passes_from, skips_from, jumps_from, errors_from, reload_edge;
    passes_from = passes;
    skips_from  = skips;
    jumps_from  = jumps;
    errors_from = mark_errors;
    allow_pass = 1;
    allow_jump = 1;
    placed_required = 0;
    wait_until(next_at(right_position + 24));
    right_position -= shift;
    $display("  right mark moved by %0d cycles at cycle %0d", -shift, cycle);
    reload_edge = next_at(right_position);
    anchor_old = anchor_position;
    anchor_position = earlier_position();
    move_shift = modulo(anchor_old - anchor_position + TURN / 2, TURN) - TURN / 2;
    move_reload = reload_edge + 3;
    move_any = 1;
    move_old_reads = 0;
    expect_pass_label = -1;
    anchor_state = ANCHOR_MOVING;
    finish_move(passes_from, skips_from, jumps_from, 4);
    $display("  %0d mark errors, %0d passes, %0d read jumps", mark_errors - errors_from, passes - passes_from,
             jumps - jumps_from);
    if (mark_errors - errors_from != 1) fail($sformatf("%0d mark errors for a move of the mark", mark_errors - errors_from));
    if (!mark_error_latch) fail("mark error latch clear after the move");
    wait_cycles(2 * TURN);
    mark_error_clear = 1'b1;
    next_cycle();
    mark_error_clear = 1'b0;
    wait_cycles(2);
    if (mark_error_latch) fail("mark error latch still set after the clear");
  endtask

  // Label that an edge seen in phase `phase` gives against MARK_CYCLE `calibrated`
  function automatic int edge_label(input int phase, input int calibrated);
    case (modulo(phase - calibrated, CROSSING))
      1:       return (phase == 0) ? 1 : 0;
      2:       return (phase == 2) ? 11 : 0;
      default: return 0;
    endcase
  endfunction

  // Tests
  task automatic run_steady();
    int offsets [3];
    int phase_base;
    phase_base = random_below(3);
    for (int round = 0; round < 3; round++) begin
      int position;
      position = CROSSING * random_below(12) + modulo(phase_base + round - 2, CROSSING);
      mark_cycle = 2'(seen_phase(position));
      anchor_offset = -1;
      bring_up(position, round, 3 + random_below(4));
      if (round == 0 && plant) corrupt_at = reads + 100;
      wait_cycles(12 * TURN);
      offsets[round] = anchor_offset;
    end
    if (offsets[1] != offsets[0] || offsets[2] != offsets[0])
      fail($sformatf("reads settled at offsets %0d, %0d and %0d in the three rounds", offsets[0], offsets[1], offsets[2]));
  endtask

  task automatic run_left(input bit commands);
    int position;
    position = random_below(TURN);
    mark_cycle = 2'(seen_phase(position));
    bring_up(position, 0, 3 + random_below(4));
    wait_cycles(2 * TURN);
    move_left(1, commands);
    move_left(-1, commands);
    move_left(2, commands);
    move_left(-1, commands);
    move_left(-1, commands);
  endtask

  task automatic run_right();
    int position;
    position = random_below(TURN);
    mark_cycle = 2'(seen_phase(position));
    bring_up(position, 0, 3 + random_below(4));
    wait_cycles(2 * TURN);
    move_right(3);
    move_right(-3);
    move_right(6);
    move_right(-6);
  endtask

  task automatic run_mark_cycle();
    int position, phase, calibrated, errors_from;
    position = CROSSING * random_below(12) + (random_below(2) == 0 ? 1 : 0);
    phase = seen_phase(position);
    calibrated = phase;
    mark_cycle = 2'(phase);
    bring_up(position, random_below(3), 3 + random_below(4));
    wait_cycles(2 * TURN);
    for (int write = 1; write <= 3; write++) begin
      int value;
      bit label_change;
      value = modulo(phase + write, CROSSING);
      label_change = edge_label(phase, value) != edge_label(phase, calibrated);
      errors_from = mark_errors;
      wait_cycles(random_below(TURN));
      mark_cycle = 2'(value);
      allow_jump = label_change;
      if (label_change) placed_required = 0;
      $display("  MARK_CYCLE %0d written at cycle %0d, edges seen in phase %0d, label %0d", value, cycle, phase,
               edge_label(phase, value));
      wait_cycles(2 * TURN);
      allow_jump = 0;
      placed_required = 1;
      wait_cycles(TURN);
      if ((mark_errors - errors_from) != int'(label_change))
        fail($sformatf("%0d mark errors after MARK_CYCLE %0d, expected %0d", mark_errors - errors_from, value,
                       label_change));
      calibrated = value;
    end
  endtask

  // The reference is steady while it is the bunch clock and no settling runs
  task automatic set_reference(input bit on_bunch_clock, input bit settling);
    bit steady;
    steady = on_bunch_clock && !settling;
    on_bunch_clock_async = on_bunch_clock;
    reference_settling_async = settling;
    if (!steady) begin
      steady_since = -1;
      learn_qualified = 0;
    end else if (steady_since < 0) steady_since = cycle + 1;
    $display("  reference on the bunch clock %0b, settling %0b from cycle %0d, %0d BCR reads at label 0 so far", on_bunch_clock,
             settling, cycle + 1, bcr_reads);
  endtask

  task automatic run_learn();
    int position, bcr_from;
    position = CROSSING * random_below(12) + 1;
    unlocked_percent = 0;
    mark_auto = 1'b1;
    mark_cycle = 2'(1 + random_below(2));
    set_reference(0, 0);
    bring_up(position, 0, 3 + random_below(4));

    // On the crystal with edges in phase 0, then on the bunch clock while it
    // settles with edges in phase 1
    wait_cycles(6 * TURN);
    move_marks(1);
    set_reference(1, 1);
    wait_cycles(6 * TURN);
    if (bcr_reads < 10) fail($sformatf("only %0d BCR reads at label 0 before the reference was steady", bcr_reads));

    // Steady just after an edge, so the BCR read of this turn has no edge seen with it
    wait_until(next_at(right_position + 6));
    set_reference(1, 0);
    bcr_from = bcr_reads;
    move_marks(1);
    if (bcr_reads == bcr_from) fail("no BCR read at label 0 between the steady reference and the next edge");
    wait_cycles(3 * TURN);
    if (learn_pulses != 1) fail($sformatf("%0d learning pulses after the steady reference", learn_pulses));

    // Later edges, with the reference settling again, on the crystal and with
    // the right side dropped and raised again
    wait_cycles(2 * TURN);
    set_reference(1, 1);
    wait_cycles(2 * TURN);
    set_reference(1, 0);
    wait_cycles(3 * TURN);
    set_reference(0, 0);
    wait_cycles(2 * TURN);
    set_reference(1, 0);
    wait_cycles(3 * TURN);
    placed_required = 0;
    wait_until(next_at(right_position + 24));
    right_ready_async = 1'b0;
    wait_cycles(2 * TURN);
    right_ready_async = 1'b1;
    wait_cycles(3 * TURN);
    placed_required = 1;
    wait_cycles(3 * TURN);
    if (learn_pulses != 1) fail($sformatf("%0d learning pulses in all", learn_pulses));
  endtask

  // Both marks one cycle later, within the crossing in which they are seen
  task automatic move_marks(input int later);
    int reload_edge;
    allow_pass = 0;
    allow_jump = 0;
    wait_until(next_at(right_position + 24));
    right_position += later;
    left_position += later;
    reload_edge = next_at(right_position);
    anchor_old = anchor_position;
    anchor_position = earlier_position();
    move_shift = -later;
    move_reload = reload_edge + 3;
    move_any = 0;
    move_old_reads = 0;
    expect_pass_label = -1;
    anchor_state = ANCHOR_MOVING;
    $display("  both marks moved %0d cycle later at cycle %0d, seen in phase %0d", later, cycle, seen_phase(right_position));
    wait_until(reload_edge + 4 * CROSSING + 5);
    if (anchor_state != ANCHOR_SETTLED) fail("reads not at the later anchor four crossings after the reload");
    settle(anchor_position);
    placed_grace = 3;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    plant = $test$plusargs("plant=1");
    trace = $test$plusargs("trace");
    random_state = seed * 32'h9E3779B9 + 32'h7F4A7C15;
    if (random_state == 0) random_state = 1;
    $display("frame_reader_tb %s: seed %0d, plant %0b", test, seed, plant);

    case (test)
      "steady":           run_steady();
      "left_earlier":     run_left(0);
      "left_earlier_l1a": run_left(1);
      "right_mark":       run_right();
      "mark_cycle":       run_mark_cycle();
      "learn":            run_learn();
      default:            $fatal(1, "frame_reader_tb: no test %s", test);
    endcase

    $display("frame_reader_tb %s: %0d reads, %0d passes, %0d skips, %0d jumps, %0d late reads, %0d moves, %0d mark errors, offset %0d",
             test, reads, passes, skips, jumps, late_reads, moves_done, mark_errors, anchor_offset);
    $display("frame_reader_tb %s: %0d gaps in the order, %0d fourth reads after a gap checked at the anchor", test, gaps,
             fourth_checks);
    if (reads == 0) fail("no read");
    if (anchor_offset < 0) fail("no placed read");
    if ((test == "left_earlier" || test == "left_earlier_l1a" || test == "right_mark") && fourth_checks == 0)
      fail("no fourth read after a gap at the anchor");
    if (failures == 0) $display("frame_reader_tb %s: PASS", test);
    else begin
      $display("frame_reader_tb %s: FAIL (%0d errors)", test, failures);
      $fatal(1, "frame_reader_tb %s failed", test);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("frame_reader_tb %s: FAIL (time-out)", test);
    $fatal(1, "frame_reader_tb time-out");
  end

endmodule
