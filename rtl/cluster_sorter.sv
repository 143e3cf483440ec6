// Sorts the 16 clusters of a crossing by charge and computes their centroids.
// A bitonic network of ten compare-exchange levels, one per cycle, carries
// only the key, charge and slot. Ties go to the lower slot, which is the lower
// first strip because the cluster finder fills its slots in strip order. The
// widths follow the recorded swap decisions a cycle behind the network. Eight
// dividers take slots 0 to 7 in the first cycle of a crossing and slots 8 to
// 15 in the second, and their centroids follow the same decisions through a
// copy of the network in the last three cycles.
module cluster_sorter
  import trigger_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         in_strobe,
  // The cluster unit fills slot j exactly when j < cluster_total and clears
  // every field of the other slots, so the valid bits add nothing here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                  cluster_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0][5:0]             cluster_first,
  input  logic [15:0][6:0]             cluster_width,
  input  logic [15:0][15:0]            cluster_charge,
  input  logic [15:0][20:0]            cluster_moment,
  input  logic [5:0]                   cluster_total,
  input  logic                         overflow,
  output logic                         out_strobe,
  output logic [15:0]                  sorted_valid,
  output logic [15:0][RECORD_BITS-1:0] sorted_record,
  output logic [2:0][FIELD_BITS-1:0]   best_field,
  output logic [5:0]                   cluster_total_out,
  output logic                         overflow_out
);

  localparam int LATENCY = 10;
  localparam int LEVELS = 10;
  localparam int PAIRS = SLOTS / 2;
  localparam int DIVIDERS = SLOTS / 2;
  localparam int HISTORY = 7;

  // Sort record: charge 19:4, slot 3:0
  localparam int SORT_BITS = 20;

  function automatic logic [19:0] sort_key(input logic [19:0] entry);
    return {entry[19:4], ~entry[3:0]};
  endfunction

  // Network geometry: level l compares slots distance(l) apart, and a pair
  // puts the larger key first when its lower slot has the span(l) bit clear.
  function automatic int level_distance(input int level);
    case (level)
      0, 2, 5, 9: return 1;
      1, 4, 8:    return 2;
      3, 7:       return 4;
      default:    return 8;
    endcase
  endfunction

  function automatic int level_span(input int level);
    if (level == 0)
      return 2;
    else if (level < 3)
      return 4;
    else if (level < 6)
      return 8;
    else
      return 16;
  endfunction

  function automatic int pair_low(input int level, input int pair);
    return (pair / level_distance(level)) * 2 * level_distance(level)
           + pair % level_distance(level);
  endfunction

  // Cycle in which the copy of the network applies a level
  function automatic int replay_cycle(input int level);
    if (level < 4)
      return 7;
    else if (level < 7)
      return 8;
    else
      return 9;
  endfunction

  // Strobe delay line, bit k is high in cycle k + 1 of a crossing
  logic [LATENCY-1:0] strobe_line;

  always_ff @(posedge clk) begin
    if (rst)
      strobe_line <= '0;
    else
      strobe_line <= {strobe_line[LATENCY-2:0], in_strobe};
  end

  assign out_strobe = strobe_line[LATENCY-1];

  // Total and overflow ride alongside
  logic [8:0][6:0] side_line;

  always_ff @(posedge clk)
    side_line <= {side_line[7:0], cluster_total, overflow};

  // Sort network. Every record is its own net so that event-driven
  // simulators update one record at a time. An empty slot has zero charge
  // and every cluster at least 1, so the empty slots sort last.
  wire [SORT_BITS-1:0] level_source [LEVELS][SLOTS];
  wire [SORT_BITS-1:0] level_result [LEVELS][SLOTS];
  logic [SORT_BITS-1:0] level_reg [LEVELS-1][SLOTS];
  wire [PAIRS-1:0] swap [LEVELS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    assign level_source[0][slot] = {cluster_charge[slot], 4'(slot)};
  end

  // Level 9's decisions are made a cycle early, so the last cycle starts from
  // a register instead of a carry chain. After level 8, positions 4g and
  // 4g + 2 hold entries 4g and 4g + 2 of level 7 in some order, and positions
  // 4g + 1 and 4g + 3 hold entries 4g + 1 and 4g + 3. Four compares across the
  // two pairs cover every case, and level 8's decisions pick two of them. Both
  // levels put the larger key first in every pair.
  logic [PAIRS-1:0] last_swap;

  for (genvar group = 0; group < SLOTS / 4; group++) begin : g_last
    wire [19:0] key_0 = sort_key(level_source[LEVELS-2][4*group]);
    wire [19:0] key_1 = sort_key(level_source[LEVELS-2][4*group+1]);
    wire [19:0] key_2 = sort_key(level_source[LEVELS-2][4*group+2]);
    wire [19:0] key_3 = sort_key(level_source[LEVELS-2][4*group+3]);
    wire below_01 = key_0 < key_1;
    wire below_03 = key_0 < key_3;
    wire below_21 = key_2 < key_1;
    wire below_23 = key_2 < key_3;
    wire even_swap = swap[LEVELS-2][2*group];
    wire odd_swap = swap[LEVELS-2][2*group+1];

    always_ff @(posedge clk) begin
      last_swap[2*group] <= even_swap ? (odd_swap ? below_23 : below_21)
                                      : (odd_swap ? below_03 : below_01);
      last_swap[2*group+1] <= even_swap ? (odd_swap ? below_01 : below_03)
                                        : (odd_swap ? below_21 : below_23);
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      localparam int LOW = pair_low(level, pair);
      localparam int HIGH = LOW + level_distance(level);
      if (level == LEVELS - 1) begin : g_early
        assign swap[level][pair] = last_swap[pair];
      end else if ((LOW & level_span(level)) == 0) begin : g_larger_first
        assign swap[level][pair] = sort_key(level_source[level][LOW])
                                   < sort_key(level_source[level][HIGH]);
      end else begin : g_smaller_first
        assign swap[level][pair] = sort_key(level_source[level][LOW])
                                   > sort_key(level_source[level][HIGH]);
      end

      assign level_result[level][LOW] = swap[level][pair] ? level_source[level][HIGH]
                                                          : level_source[level][LOW];
      assign level_result[level][HIGH] = swap[level][pair] ? level_source[level][LOW]
                                                           : level_source[level][HIGH];
    end

    if (level < LEVELS - 1) begin : g_register
      for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        always_ff @(posedge clk)
          level_reg[level][slot] <= level_result[level][slot];
        assign level_source[level+1][slot] = level_reg[level][slot];
      end
    end
  end

  // Swap history for the centroid copy, tap d is d + 1 cycles old
  logic [HISTORY-1:0][PAIRS-1:0] swap_history [LEVELS-1];

  for (genvar level = 0; level < LEVELS - 1; level++) begin : g_history
    always_ff @(posedge clk)
      swap_history[level] <= {swap_history[level][HISTORY-2:0], swap[level]};
  end

  // Widths follow the network a cycle behind on the recorded swaps, which
  // keeps them off the comparators' own fan-out. Level 8 and the live level 9
  // are both applied in the last cycle.
  logic [5:0] width_line [LEVELS-1][SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_width_entry
    always_ff @(posedge clk)
      width_line[0][slot] <= 6'(cluster_width[slot] - 7'd1);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_width
    wire [PAIRS-1:0] width_swap;
    wire [5:0] source [SLOTS];
    wire [5:0] result [SLOTS];

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_source
      if (level == LEVELS - 1) begin : g_chained
        assign source[slot] = g_width[level-1].result[slot];
      end else begin : g_registered
        assign source[slot] = width_line[level][slot];
      end
    end

    if (level == LEVELS - 1) begin : g_live
      assign width_swap = swap[level];
    end else begin : g_recorded
      assign width_swap = swap_history[level][0];
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      localparam int LOW = pair_low(level, pair);
      localparam int HIGH = LOW + level_distance(level);
      assign result[LOW] = width_swap[pair] ? source[HIGH] : source[LOW];
      assign result[HIGH] = width_swap[pair] ? source[LOW] : source[HIGH];
    end

    if (level < LEVELS - 2) begin : g_register
      for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        always_ff @(posedge clk)
          width_line[level+1][slot] <= result[slot];
      end
    end
  end

  // Dividers, slots unit and unit + 8
  wire [9:0] divider_out [DIVIDERS];
  logic [9:0] first_half [DIVIDERS];

  for (genvar unit = 0; unit < DIVIDERS; unit++) begin : g_divider
    centroid_divider u_divider (
      .clk       (clk),
      .rst       (rst),
      .in_strobe (in_strobe),
      .charge    ({cluster_charge[unit+DIVIDERS], cluster_charge[unit]}),
      .moment    ({cluster_moment[unit+DIVIDERS], cluster_moment[unit]}),
      .first     ({cluster_first[unit+DIVIDERS], cluster_first[unit]}),
      .centroid  (divider_out[unit])
    );

    always_ff @(posedge clk)
      if (strobe_line[5])
        first_half[unit] <= divider_out[unit];
  end

  // Centroids through the recorded swaps, registered after levels 3 and 6
  logic [9:0] replay_early [SLOTS];
  logic [9:0] replay_late [SLOTS];

  for (genvar level = 0; level < LEVELS; level++) begin : g_replay
    wire [PAIRS-1:0] replay_swap;
    wire [9:0] source [SLOTS];
    wire [9:0] result [SLOTS];

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_source
      if (level == 0 && slot < DIVIDERS) begin : g_first_half
        assign source[slot] = first_half[slot];
      end else if (level == 0) begin : g_second_half
        assign source[slot] = divider_out[slot-DIVIDERS];
      end else if (level == 4) begin : g_early
        assign source[slot] = replay_early[slot];
      end else if (level == 7) begin : g_late
        assign source[slot] = replay_late[slot];
      end else begin : g_chained
        assign source[slot] = g_replay[level-1].result[slot];
      end
    end

    if (level == LEVELS - 1) begin : g_live
      assign replay_swap = swap[level];
    end else begin : g_recorded
      assign replay_swap = swap_history[level][replay_cycle(level) - level - 1];
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      localparam int LOW = pair_low(level, pair);
      localparam int HIGH = LOW + level_distance(level);
      assign result[LOW] = replay_swap[pair] ? source[HIGH] : source[LOW];
      assign result[HIGH] = replay_swap[pair] ? source[LOW] : source[HIGH];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_replay_register
    always_ff @(posedge clk) begin
      replay_early[slot] <= g_replay[3].result[slot];
      replay_late[slot] <= g_replay[6].result[slot];
    end
  end

  // Trigger-field codes are formed before the last exchange, which keeps them
  // a LUT level away from the output registers.
  wire [BEST:0][9:0] code_source;
  wire [BEST-1:0][9:0] code_final;

  for (genvar slot = 0; slot <= BEST; slot++) begin : g_code
    assign code_source[slot] = {field_charge(level_source[LEVELS-1][slot][19:8]),
                                width_code(g_width[LEVELS-2].result[slot])};
  end

  for (genvar position = 0; position < BEST; position++) begin : g_code_exchange
    assign code_final[position] = swap[LEVELS-1][position/2] ? code_source[position^1]
                                                             : code_source[position];
  end

  // Output registers. The valid mask is decoded a cycle early because the
  // count compare in the last cycle did not meet timing.
  logic [SLOTS-1:0] kept_mask;

  // A shifted mask instead of 16 compares, which Yosys would build as carry chains
  wire [5:0] total_early = side_line[7][6:1];

  always_ff @(posedge clk)
    kept_mask <= total_early >= 6'd16 ? '1 : ~(16'hffff << total_early[3:0]);

  for (genvar position = 0; position < SLOTS; position++) begin : g_output
    wire kept = kept_mask[position];

    always_ff @(posedge clk) begin
      if (rst) begin
        sorted_valid[position] <= 1'b0;
        sorted_record[position] <= '0;
      end else if (strobe_line[LATENCY-2]) begin
        sorted_valid[position] <= kept;
        sorted_record[position] <= kept ? cluster_record(g_replay[LEVELS-1].result[position],
                                                         level_result[LEVELS-1][position][19:4],
                                                         g_width[LEVELS-1].result[position])
                                        : '0;
      end
    end

    if (position < BEST) begin : g_best
      always_ff @(posedge clk) begin
        if (rst)
          best_field[position] <= '0;
        else if (strobe_line[LATENCY-2])
          best_field[position] <= kept ? {g_replay[LEVELS-1].result[position], code_final[position]}
                                       : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cluster_total_out <= '0;
      overflow_out <= 1'b0;
    end else if (strobe_line[LATENCY-2]) begin
      cluster_total_out <= side_line[8][6:1];
      overflow_out <= side_line[8][0];
    end
  end

endmodule
