// Trigger-lane receiver: bit recovery on the crossing grid and word alignment
//
// Each side (lanes 0 to 2 left, 3 to 5 right) samples its pins in the middle
// of every bit cell, at a phase taken from the first transition it sees. The
// left word boundary is the bit position where lane 0 shows the valid bit and
// a crossing number that counts up by one, or wraps with the orbit, for 8 words
// in a row. The right
// side is then placed, within a word and a half either way, where the CRC-10
// of the whole 84-bit word holds for 8 valid words in a row. Both positions
// are kept for the rest of the run, so a device that comes back from a reset
// or relock on another word boundary shows up as CRC and compare errors.
module tb_trigger_receiver (
  input logic [5:0] pins
);
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::*;

  localparam int RING = 8192;
  localparam int LOCK_WORDS = 8;
  localparam int SPREAD = 21;
  localparam int REPLAY = 64;

  logic [5:0] ring [RING];
  longint sampled [2];
  longint first_sampled [2];
  real    phase [2];
  bit     phase_known [2];
  int     eye_errors = 0;
  real    edge_tolerance = 0.0;
  real    edge_worst [2] = '{0.0, 0.0};
  int     edge_faults [2] = '{0, 0};

  bit     left_locked = 0;
  bit     right_locked = 0;
  int     left_boundary;
  int     right_shift;

  initial begin
    for (int k = 0; k < RING; k++) ring[k] = '0;
    sampled[0] = -1;
    sampled[1] = -1;
    phase_known[0] = 0;
    phase_known[1] = 0;
  end

  // Bit phase of each side
  task automatic transition(input int side);
    real position, offset, moved;
    if ($realtime < grid_start) return;
    position = ($realtime - grid_start) / bit_period;
    offset = (position - $floor(position)) * bit_period;
    if (!phase_known[side]) begin
      phase[side] = offset;
      phase_known[side] = 1;
      return;
    end
    moved = offset - phase[side];
    if (moved > bit_period / 2.0) moved = moved - bit_period;
    if (moved < -bit_period / 2.0) moved = moved + bit_period;
    if (right_locked && (moved > edge_worst[side] || -moved > edge_worst[side]))
      edge_worst[side] = moved < 0.0 ? -moved : moved;
    if (moved > bit_period / 4.0 || moved < -bit_period / 4.0) begin
      if (!right_locked) phase[side] = offset;
      else begin
        eye_errors++;
        fail($sformatf("trigger side %0d edge %.0f ps away from its bit phase", side, moved));
      end
    end else if (right_locked && edge_tolerance > 0.0 && (moved > edge_tolerance || -moved > edge_tolerance)) begin
      // Only the first few are printed, since every edge of a word shows it
      eye_errors++;
      if (++edge_faults[side] <= 5)
        fail($sformatf("trigger side %0d edge %.1f ps off its bit phase, more than %.1f ps", side, moved,
                       edge_tolerance));
    end
  endtask

  always @(pins[2:0]) transition(0);
  always @(pins[5:3]) transition(1);

  // Samplers
  for (genvar side = 0; side < 2; side++) begin : sampler
    initial begin
      longint k;
      real t;
      int index;
      wait (phase_known[side]);
      k = longint'($floor(($realtime - grid_start - phase[side]) / bit_period));
      forever begin
        t = grid_start + phase[side] + (k + 0.5) * bit_period;
        if (t > $realtime) begin
          #(t - $realtime);
          index = int'(k % RING);
          ring[index][3*side +: 3] = pins[3*side +: 3];
          if (sampled[side] < 0) first_sampled[side] = k;
          sampled[side] = k;
        end
        k++;
      end
    end
  end

  // Word assembly
  function automatic logic [41:0] side_bits(input int side, input longint first);
    logic [41:0] bits;
    logic [5:0] sample;
    int index;
    for (int i = 0; i < WORD_BITS; i++) begin
      index = int'((first + i) % RING);
      sample = ring[index];
      for (int lane = 0; lane < 3; lane++)
        bits[41 - 14 * lane - i] = sample[3 * side + lane];
    end
    return bits;
  endfunction

  function automatic real bit_start(input int side, input longint k);
    return grid_start + phase[side] + k * bit_period;
  endfunction

  // Alignment search
  int left_run [WORD_BITS];
  int left_number [WORD_BITS];
  int right_run [2*SPREAD+1];
  longint next_left = 0;
  longint slot = 0;

  function automatic bit follows(input int previous, input int number);
    return number == ((previous + 1) & 127) || number == 0 && previous == ((orbit_length - 1) & 127);
  endfunction

  task automatic search_left(input longint last);
    logic [41:0] bits;
    int candidate, number;
    for (longint k = next_left; k + WORD_BITS - 1 <= last && !left_locked; k++) begin
      candidate = int'(k % WORD_BITS);
      bits = side_bits(0, k);
      number = int'(bits[34:28]);
      if (!bits[41]) left_run[candidate] = 0;
      else if (left_run[candidate] > 0 && follows(left_number[candidate], number))
        left_run[candidate]++;
      else left_run[candidate] = 1;
      left_number[candidate] = number;
      next_left = k + 1;
      if (left_run[candidate] >= LOCK_WORDS) begin
        left_locked = 1;
        left_boundary = candidate;
        next_left = k + WORD_BITS;
        $display("%t trigger receiver: left word boundary at bit %0d of the grid", $realtime, candidate);
      end
    end
  endtask

  task automatic search_right();
    logic [83:0] word;
    logic [41:0] left;
    while (!right_locked && next_left + WORD_BITS - 1 + SPREAD + WORD_BITS <= sampled[1]
           && next_left + WORD_BITS - 1 <= sampled[0]) begin
      left = side_bits(0, next_left);
      for (int shift = -SPREAD; shift <= SPREAD && !right_locked; shift++) begin
        word = {left, side_bits(1, next_left + shift)};
        if (word[83] && word_crc_ok(word)) right_run[shift + SPREAD]++;
        else right_run[shift + SPREAD] = 0;
        if (right_run[shift + SPREAD] >= LOCK_WORDS) begin
          right_locked = 1;
          right_shift = shift;
          $display("%t trigger receiver: right side %0d bits from the left", $realtime, shift);

          // Deliver the words that were used for the search as well
          while (next_left - WORD_BITS > first_sampled[0] + WORD_BITS
                 && next_left - WORD_BITS + shift > first_sampled[1] + SPREAD
                 && sampled[0] - (next_left - WORD_BITS) < REPLAY * WORD_BITS)
            next_left -= WORD_BITS;
          next_left -= WORD_BITS;
        end
      end
      next_left += WORD_BITS;
    end
  endtask

  // Halves of a broken word
  //
  // Searches both halves within LOCATE bits of their boundaries, the smallest
  // moves first, for a valid word with a correct CRC-10 followed by a word
  // that is valid with a correct CRC-10 or all zero at the same moves. One
  // word alone would match by chance in about one search in ten.
  localparam int LOCATE = 7;

  function automatic bit whole(input logic [83:0] word);
    return word[83] && word_crc_ok(word);
  endfunction

  task automatic locate(input longint first, inout received_t r);
    logic [83:0] word, next;
    r.located = 0;
    for (int total = 1; total <= 2 * LOCATE && !r.located; total++)
      for (int a = -LOCATE; a <= LOCATE && !r.located; a++)
        for (int b = -LOCATE; b <= LOCATE && !r.located; b++)
          if ((a < 0 ? -a : a) + (b < 0 ? -b : b) == total) begin
            word = {side_bits(0, first + a), side_bits(1, first + right_shift + b)};
            next = {side_bits(0, first + WORD_BITS + a), side_bits(1, first + WORD_BITS + right_shift + b)};
            if (whole(word) && (whole(next) || next == '0)) begin
              r.located = 1;
              r.left_move = a;
              r.right_move = b;
            end
          end
  endtask

  // Requested moves of a side's word boundary
  //
  // A REF_OFFSET write moves one side's half by a known number of bits. The
  // move is taken at the first word that is all zero at both the old and the
  // new boundary, so the words in flight are read at the old boundary and the
  // valid words after the realignment at the new one. A half that moves at any
  // other time, or by another amount, fails the CRC-10 or the compare.
  int  move_pending [2] = '{0, 0};
  bit  move_armed = 0;
  int  moved [2] = '{0, 0};
  longint move_slot = -1;

  function automatic void expect_move(input int side, input int bits);
    move_pending[side] += bits;
    move_armed = 1;
  endfunction

  task automatic deliver();
    received_t r;
    logic [83:0] word;
    real left_time, right_time, left_before, right_before;
    while (next_left + 2 * WORD_BITS + LOCATE - 1 <= sampled[0]
           && next_left + right_shift + 2 * WORD_BITS + LOCATE - 1 <= sampled[1]) begin
      word = {side_bits(0, next_left), side_bits(1, next_left + right_shift)};
      if (move_armed && word == '0
          && next_left + move_pending[0] + WORD_BITS - 1 <= sampled[0]
          && next_left + right_shift + move_pending[1] + WORD_BITS - 1 <= sampled[1]
          && side_bits(0, next_left + move_pending[0]) == '0
          && side_bits(1, next_left + right_shift + move_pending[1]) == '0) begin
        next_left += move_pending[0];
        right_shift += move_pending[1] - move_pending[0];
        moved[0] += move_pending[0];
        moved[1] += move_pending[1];
        $display("%t trigger receiver: left half moved by %0d bits, right half by %0d, from slot %0d", $realtime,
                 move_pending[0], move_pending[1], slot);
        move_pending = '{0, 0};
        move_armed = 0;
        move_slot = slot;
        continue;
      end
      left_time  = bit_start(0, next_left);
      right_time = bit_start(1, next_left + right_shift);
      left_before  = left_time - moved[0] * bit_period;
      right_before = right_time - moved[1] * bit_period;
      r.word  = word;
      r.slot  = slot;
      r.start = left_time < right_time ? left_time : right_time;
      r.shift = r.start - (left_before < right_before ? left_before : right_before);
      r.left  = left_before;
      r.right = right_before;
      r.located = 0;
      if (word != '0 && !(word[83] && word_crc_ok(word))) locate(next_left, r);
      received.push_back(r);
      slot++;
      next_left += WORD_BITS;
    end
  endtask

  initial begin
    for (int i = 0; i < WORD_BITS; i++) left_run[i] = 0;
    for (int i = 0; i <= 2 * SPREAD; i++) right_run[i] = 0;
    wait (phase_known[0] && phase_known[1]);
    next_left = sampled[0] + 1;
    forever begin
      #(bunch_period);
      if (!left_locked) search_left(sampled[0]);
      if (left_locked && !right_locked) search_right();
      if (right_locked) deliver();
    end
  end

endmodule
