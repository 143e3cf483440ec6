// Prefix sums over the 32 strip pairs: the gap count and the running sums of charge and moment
//
// The gap count takes its flags in cycle 0 and gives the count of flagged
// pairs up to each pair in cycle 2. Levels 0 to 2 are summed in cycles 0 and
// 1 within blocks of eight pairs. The block totals are summed in cycle 0 and
// the offset of each block, the count of all blocks below it, in cycle 1, so
// cycle 2 is a single add for every entry. Each block has its own offset
// register, so no register feeds more than eight entries.
module cluster_prefix #(
  parameter int WIDTH = 6
) (
  input  logic                   clk,
  input  logic [31:0]            value,
  output logic [31:0][WIDTH-1:0] sum
);

  // Levels 0 and 1 in cycle 0
  logic [31:0][WIDTH-1:0] level_0, level_1_next, level_1;

  for (genvar i = 0; i < 32; i++) begin : g_level_0
    if (i % 2 == 1) begin : g_join
      assign level_0[i] = WIDTH'(value[i]) + WIDTH'(value[i-1]);
    end else begin : g_pass
      assign level_0[i] = WIDTH'(value[i]);
    end

    if ((i >> 1) % 2 == 1) begin : g_join_1
      assign level_1_next[i] = level_0[i] + level_0[((i >> 1) << 1) - 1];
    end else begin : g_pass_1
      assign level_1_next[i] = level_0[i];
    end
  end

  always_ff @(posedge clk) level_1 <= level_1_next;

  // Level 2 in cycle 1
  logic [31:0][WIDTH-1:0] level_2, block;

  for (genvar i = 0; i < 32; i++) begin : g_level_2
    if ((i >> 2) % 2 == 1) begin : g_join
      assign level_2[i] = level_1[i] + level_1[((i >> 2) << 2) - 1];
    end else begin : g_pass
      assign level_2[i] = level_1[i];
    end
  end

  always_ff @(posedge clk) block <= level_2;

  // Block offsets in cycle 1
  // Each block total is summed in cycle 0 from two level-1 entries. Summed
  // in cycle 1, it put a LUT adder and a long route ahead of the two offset
  // chains, which missed 160 MHz on one seed of three.
  logic [2:0][WIDTH-1:0] block_total;
  logic [3:1][WIDTH-1:0] offset;

  for (genvar b = 0; b < 3; b++) begin : g_block_total
    always_ff @(posedge clk) block_total[b] <= level_1_next[8*b+3] + level_1_next[8*b+7];
  end

  always_ff @(posedge clk) begin
    offset[1] <= block_total[0];
    offset[2] <= block_total[0] + block_total[1];
    offset[3] <= block_total[0] + block_total[1] + block_total[2];
  end

  // Cycle 2
  for (genvar i = 0; i < 32; i++) begin : g_sum
    if (i < 8) begin : g_first
      assign sum[i] = block[i];
    end else begin : g_offset
      assign sum[i] = block[i] + offset[i / 8];
    end
  end

endmodule

// Running sums of charge and of moment about strip 0 over the 32 strip pairs.
//
// This is a Sklansky prefix tree with one level per cycle. Each entry holds
// the charge of a run of pairs and its moment about the first strip of that
// run, so joining a run to the full run on its left adds the right run's
// charge shifted by the left run's length, which is a power of two. No level
// needs a multiplier and the pair moments need no cycle of their own. The top
// level is split, because the charge must be ready a cycle before the moment:
// the charge of the lower half is summed ahead in cycle 2 and added to the
// upper entries in cycle 3, and the moment joins the halves in cycle 4. The
// output register holds the charge and first strip in cycle 4, the moment in
// cycle 5 and the strip after the end in cycle 6.
/* verilator lint_off DECLFILENAME */
module cluster_running_sum (
  input  logic              clk,
  input  logic              rst,
  input  logic              moment_phase,
  input  logic              odd_phase,
  input  logic [31:0]       end_odd,
  input  logic [31:0][5:0]  first,
  input  logic [63:0][9:0]  hit_charge,
  output logic [31:0][21:0] running_sum
);

  // Widths after level k (runs of 2^(k+2) strips of at most 1023)
  function automatic int charge_bits(input int k);
    return 12 + k;
  endfunction

  function automatic int moment_bits(input int k);
    return 13 + 2 * k;
  endfunction

  // Level 0 in cycle 0
  // An even pair starts a run of one pair, an odd pair joins its even
  // neighbour. Pairs 2, 6, 10 and so on hold their moment about the strip
  // four to the left instead, ready for level 1 (see below).
  logic [31:0][10:0] pair;
  logic [31:0][15:0] charge_0;
  logic [31:0][20:0] moment_0;

  for (genvar p = 0; p < 32; p++) begin : g_level_0
    assign pair[p] = 11'(hit_charge[2*p]) + 11'(hit_charge[2*p+1]);

    if (p % 4 == 2) begin : g_ahead
      always_ff @(posedge clk) begin
        charge_0[p] <= 16'(pair[p]);
        moment_0[p] <= 21'(15'({pair[p], 2'b00}) + 15'(hit_charge[2*p+1]));
      end
    end else if (p % 2 == 0) begin : g_even
      always_ff @(posedge clk) begin
        charge_0[p] <= 16'(pair[p]);
        moment_0[p] <= 21'(hit_charge[2*p+1]);
      end
    end else begin : g_odd
      logic [10:0] odd_strips;
      assign odd_strips = 11'(hit_charge[2*p-1]) + 11'(hit_charge[2*p+1]);

      logic [11:0] moment_high;
      assign moment_high = 12'(odd_strips[10:1]) + 12'(pair[p]);

      always_ff @(posedge clk) begin
        charge_0[p] <= 16'(12'(pair[p-1]) + 12'(pair[p]));
        moment_0[p] <= 21'({moment_high, odd_strips[0]});
      end
    end
  end

  // Copies of level 2's entries 7 and 23
  // Each feeds eight entries of level 3, so each gets two copies, one for
  // every four entries. The copies hold or clear during reset so that
  // synthesis keeps them apart from the level registers and from each other,
  // and no value taken during reset is used. The charge copies of entry 7
  // clear at the end of cycle 4 (see the left terms below).
  logic [3:0][15:0] left_copy_charge;
  logic [3:0][20:0] left_copy_moment;

  always_ff @(posedge clk)
    for (int c = 0; c < 4; c++) begin
      if (c % 2 == 0) begin
        if (!rst) begin
          left_copy_charge[c] <= g_level[2].charge_next[16 * (c / 2) + 7];
          left_copy_moment[c] <= g_level[2].moment_next[16 * (c / 2) + 7];
        end
      end else begin
        if (rst) begin
          left_copy_charge[c] <= '0;
          left_copy_moment[c] <= '0;
        end else begin
          left_copy_charge[c] <= g_level[2].charge_next[16 * (c / 2) + 7];
          left_copy_moment[c] <= g_level[2].moment_next[16 * (c / 2) + 7];
        end
      end
      if (c < 2 && moment_phase) left_copy_charge[c] <= '0;
    end

  // Levels 1 to 3 in cycles 1 to 3
  // Yosys builds a sum of three terms as a carry-save level of two LUTs a
  // bit ahead of one carry chain, which costs more than two chains. An entry
  // that passes level k-1 and joins at level k has its own two terms in
  // registers a cycle early, so level k-1 registers their sum in place of
  // the entry's moment, and the join at level k is a single carry chain.
  // Nothing else reads those registers. An entry that joins at both levels
  // adds its own terms in a chain of their own above bit k, where the
  // shifted charge starts. Its low bits go straight to the join, so Yosys
  // does not merge the two sums.
  for (genvar k = 1; k < 4; k++) begin : g_level
    localparam int CB = charge_bits(k);
    localparam int MB = moment_bits(k);

    // Level 3 has no charge register of its own, and nothing reads its
    // moments of entries 8 to 14
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0][15:0] charge_in, charge_out, charge_next;
    logic [31:0][20:0] moment_in, moment_out, moment_next;
    /* verilator lint_on UNUSEDSIGNAL */

    if (k == 1) begin : g_first
      assign charge_in = charge_0;
      assign moment_in = moment_0;
    end else begin : g_later
      assign charge_in = g_level[k-1].charge_out;
      assign moment_in = g_level[k-1].moment_out;
    end

    for (genvar i = 0; i < 32; i++) begin : g_entry
      if ((i >> k) % 2 == 1) begin : g_join
        localparam int LEFT = ((i >> k) << k) - 1;
        logic [MB-1:0] own;

        if ((i >> (k - 1)) % 2 == 0) begin : g_ahead
          assign own = MB'(moment_in[i]);
        end else begin : g_own
          logic [MB-k-2:0] own_high;
          assign own_high = (MB-k-1)'(moment_in[i][MB-3:k+1]) + (MB-k-1)'(charge_in[i][CB-2:0]);
          assign own      = {own_high, moment_in[i][k:0]};
        end

        // Entries 8 to 14 join level 3 in the output adder
        if (k == 3 && i >= 8 && i < 15) begin : g_later
          assign charge_next[i] = charge_in[i];
          assign moment_next[i] = moment_in[i];
        end else begin : g_now
          logic [CB-1:0] left_charge;
          logic [MB-1:0] left_moment;

          // Level 3 reads its left entry from a copy for each group of four
          if (k == 3) begin : g_copy
            assign left_charge = CB'(left_copy_charge[2 * (i / 16) + (i % 8) / 4]);
            assign left_moment = MB'(left_copy_moment[2 * (i / 16) + (i % 8) / 4]);
          end else begin : g_direct
            assign left_charge = CB'(charge_in[LEFT]);
            assign left_moment = MB'(moment_in[LEFT]);
          end

          assign charge_next[i] = 16'(CB'(charge_in[i]) + left_charge);
          assign moment_next[i] = 21'(own + left_moment);
        end
      end else if (k < 3 ? (i >> (k + 1)) % 2 == 1 : i >= 16) begin : g_ahead
        localparam int NB = (k < 3) ? moment_bits(k + 1) : 21;
        logic [NB-1:0] ahead;

        assign ahead          = NB'(moment_in[i]) + (NB'(charge_in[i]) << (k + 2));
        assign charge_next[i] = charge_in[i];
        assign moment_next[i] = 21'(ahead);
      end else begin : g_pass
        assign charge_next[i] = charge_in[i];
        assign moment_next[i] = moment_in[i];
      end
    end

    always_ff @(posedge clk) moment_out <= moment_next;

    if (k < 3) begin : g_charge_register
      always_ff @(posedge clk) charge_out <= charge_next;
    end else begin : g_charge_unused
      assign charge_out = '0;
    end
  end

  // Lower-half charge in cycle 2
  // Entries 3, 7, 11 and 15 of level 1 are far apart, so they are added in
  // pairs at the end of cycle 1 and only the two pair sums are added in
  // cycle 2. The pair sums hold during reset, which keeps synthesis from
  // merging them with level 2. Each quarter of the upper half then gets its
  // own copy of the total, kept apart by its reset in the same way. No value
  // taken during reset is used, because the strobe pipeline is cleared with
  // them.
  logic [1:0][13:0] quarter_charge;
  logic [14:0]      lower_total;
  logic [3:0][14:0] lower_copy;

  always_ff @(posedge clk)
    if (!rst)
      for (int h = 0; h < 2; h++)
        quarter_charge[h] <= 14'(g_level[1].charge_next[8 * h + 3]) + 14'(g_level[1].charge_next[8 * h + 7]);

  assign lower_total = 15'(quarter_charge[0]) + 15'(quarter_charge[1]);

  always_ff @(posedge clk) begin
    lower_copy[0] <= lower_total;
    if (rst) lower_copy[1] <= '0;
    else     lower_copy[1] <= lower_total;
    if (!rst) lower_copy[2] <= lower_total;
    if (rst) lower_copy[3] <= '1;
    else     lower_copy[3] <= lower_total;
    if (moment_phase) lower_copy <= '0;
  end

  // Upper charges in cycle 3
  // Pairs 24 to 31 take theirs from level 3, which also feeds upper_charge
  // below. The lower half's charge is added in the output adder.
  logic [31:16][15:0] upper_charge_3;

  for (genvar i = 16; i < 32; i++) begin : g_charge
    if (i < 24) begin : g_direct
      assign upper_charge_3[i] = 16'(g_level[2].charge_out[i]);
    end else begin : g_join
      assign upper_charge_3[i] = g_level[3].charge_next[i];
    end
  end

  // Running moment in cycle 4
  // An upper entry joins the lower half with its own charge within the upper
  // half, kept from level 3, and the lower half's moment about strip 0. That
  // moment is level 3's entry 15, registered again for each quarter and kept
  // apart by its reset like the charge copies. Entries 16 to 23 pass level 3,
  // which has already added their shifted charge.
  logic [31:24][14:0] upper_charge;
  logic [3:0][18:0]   lower_moment;

  always_ff @(posedge clk)
    for (int i = 24; i < 32; i++) upper_charge[i] <= 15'(g_level[3].charge_next[i]);

  always_ff @(posedge clk) begin
    lower_moment[0] <= 19'(g_level[3].moment_next[15]);
    if (rst) lower_moment[1] <= '0;
    else     lower_moment[1] <= 19'(g_level[3].moment_next[15]);
    if (!rst) lower_moment[2] <= 19'(g_level[3].moment_next[15]);
    if (rst) lower_moment[3] <= '1;
    else     lower_moment[3] <= 19'(g_level[3].moment_next[15]);
  end

  // Left terms of the last joins
  // Entries 8 to 14 and 16 to 31 have one adder each for the running charge
  // in cycle 3 and the running moment in cycle 4, which adds nothing in
  // cycle 5. The inputs of both sums hold from cycle 3 to 5. The left term
  // is chosen once for each copy of entry 7 and of the lower half. The
  // charge copies of both clear at the end of cycle 4, so the select needs no
  // odd phase, which reached these adders only through a long route from its
  // register. Entry 15 keeps the level-3 join of its own, because the upper
  // entries need its moment in cycle 3.
  logic [1:0][20:0] left_term;
  logic [3:0][20:0] lower_term;

  for (genvar c = 0; c < 2; c++) begin : g_left_term
    assign left_term[c] = moment_phase ? 21'(left_copy_moment[c]) : 21'(left_copy_charge[c]);
  end

  for (genvar q = 0; q < 4; q++) begin : g_lower_term
    assign lower_term[q] = moment_phase ? 21'(lower_moment[q]) : 21'(lower_copy[q]);
  end

  // Output register
  // It takes the running charge at the end of cycle 3, the running moment at
  // the end of cycle 4 and the strip after the pair's end strip at the end
  // of cycle 5, so the compaction network reads all three from one register.
  // The first strip rides in bits 21:16 with the charge. Bits 21:16 take it
  // in every cycle but the moment's, because only the charge pass reads
  // them. The charge never carries into bit 16, because all 64 strips hold
  // at most 65,472. The strip after the end is taken in place of the end
  // strip so that the width needs no third term.
  for (genvar i = 0; i < 32; i++) begin : g_output
    logic [6:0]  after_end;
    logic [15:0] charge;
    logic [20:0] moment, own, value;

    assign after_end = end_odd[i] ? 7'(2 * i + 2) : 7'(2 * i + 1);

    if (i < 8 || i == 15) begin : g_lower
      assign charge = g_level[3].charge_next[i];
      assign moment = g_level[3].moment_out[i];
    end else if (i < 16) begin : g_join
      assign charge = 16'(g_level[2].charge_out[i]);
      assign moment = 21'(g_level[3].g_entry[i].g_join.own);
    end else if (i < 24) begin : g_ahead
      assign charge = upper_charge_3[i];
      assign moment = g_level[3].moment_out[i];
    end else begin : g_upper
      logic [15:0] own_high;
      assign own_high = 16'(g_level[3].moment_out[i][18:5]) + 16'(upper_charge[i]);
      assign charge   = upper_charge_3[i];
      assign moment   = {own_high, g_level[3].moment_out[i][4:0]};
    end

    always_comb
      if (moment_phase)   own = moment;
      else if (odd_phase) own = {first[i][4:0], 16'(after_end)};
      else                own = {first[i][4:0], charge};

    if (i < 8 || i == 15) begin : g_own
      assign value = own;
    end else if (i < 16) begin : g_left
      assign value = own + left_term[(i % 8) / 4];
    end else begin : g_sum
      assign value = own + lower_term[(i - 16) / 4];
    end

    always_ff @(posedge clk) begin
      running_sum[i][21]   <= first[i][5];
      running_sum[i][20:0] <= value;
    end
  end

endmodule

// First strip of the cluster that ends in each strip pair
//
// Each pair gets the strip of the last cluster start at or below it, which
// for an end pair is its own cluster's first strip. This is a Sklansky scan
// with two levels in each of cycles 0 and 1 and the last level in cycle 3,
// where it feeds the running-sum register directly. After level k an entry
// holds a start flag for its run and the offset of the start within its
// block of 2^(k+1) pairs, so a join selects the low bits from one side and
// the new top bit is the flag of the right side.
module cluster_first_strip (
  input  logic             clk,
  input  logic [63:0]      hit,
  output logic [31:0][5:0] first
);

  // Starts
  logic [31:0]      start_0;
  logic [31:0][5:0] offset_0;

  for (genvar p = 0; p < 32; p++) begin : g_start
    logic below, low, high;
    assign below = (p > 0) ? hit[2*p-1] : 1'b0;
    assign low   = hit[2*p];
    assign high  = hit[2*p+1];

    assign start_0[p]  = (low && !below) || (high && !low);
    assign offset_0[p] = 6'(!low);
  end

  // Levels 0 to 4
  for (genvar k = 0; k < 5; k++) begin : g_level
    // Level 4 has no use for its flags
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]      start_in, start_next, start_out;
    logic [31:0][5:0] offset_in, offset_next, offset_out;
    /* verilator lint_on UNUSEDSIGNAL */

    if (k == 0) begin : g_first
      assign start_in  = start_0;
      assign offset_in = offset_0;
    end else begin : g_later
      assign start_in  = g_level[k-1].start_out;
      assign offset_in = g_level[k-1].offset_out;
    end

    for (genvar i = 0; i < 32; i++) begin : g_entry
      if ((i >> k) % 2 == 1) begin : g_join
        localparam int LEFT = ((i >> k) << k) - 1;

        assign start_next[i]  = start_in[i] || start_in[LEFT];
        assign offset_next[i] = start_in[i] ? 6'({1'b1, offset_in[i][k:0]}) : 6'(offset_in[LEFT][k:0]);
      end else begin : g_pass
        assign start_next[i]  = start_in[i];
        assign offset_next[i] = 6'(offset_in[i][k:0]);
      end
    end

    if (k == 1 || k == 3) begin : g_register
      always_ff @(posedge clk) begin
        start_out  <= start_next;
        offset_out <= offset_next;
      end
    end else begin : g_wire
      assign start_out  = start_next;
      assign offset_out = offset_next;
    end
  end

  assign first = g_level[4].offset_out;

endmodule
/* verilator lint_on DECLFILENAME */
