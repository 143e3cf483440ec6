// Cluster formation over all 64 strips and compaction of the first 16 clusters.
//
// Strips are taken in pairs, and a pair never holds two cluster starts or two
// cluster ends. We keep running sums of charge and of charge times strip over
// the 32 pairs, so a cluster's charge and first moment are differences of the
// running sums at its own end and at the end of the cluster before it, and
// runs across bank edges need no special case. A scan gives every pair the
// first strip of the last cluster that starts at or below it. The end pairs
// are then compacted in strip order to 16 slots, where the moment about the
// first strip is formed with one multiplier per slot.
module cluster_finder (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_strobe,
  input  logic [63:0][9:0]  hit_charge,
  input  logic [63:0]       hit,
  output logic              out_strobe,
  output logic [15:0]       cluster_valid,
  output logic [15:0][5:0]  cluster_first,
  output logic [15:0][6:0]  cluster_width,
  output logic [15:0][15:0] cluster_charge,
  output logic [15:0][20:0] cluster_moment,
  output logic [5:0]        cluster_total,
  output logic              overflow
);

  localparam int LATENCY = 8;

  // Strobe pipeline
  logic [LATENCY-1:0] strobe_delay;

  always_ff @(posedge clk)
    if (rst) strobe_delay <= '0;
    else     strobe_delay <= {strobe_delay[LATENCY-2:0], in_strobe};

  assign out_strobe = strobe_delay[LATENCY-1];

`ifndef SYNTHESIS
  // Input hold check
  // The shifts, the first-strip scan, the shared adders of the running sums
  // and the third pass through the end network read registers up to two
  // cycles after the values they came from. That is right only while hit and
  // hit_charge hold for the three cycles of a crossing. A strobe or an input
  // change inside a crossing is reported and counted in hold_errors, which
  // the unit testbench checks. The top-level runs only report it and leave
  // the verdict to their own checks.
  int               hold_errors;
  logic [1:0]       since_strobe;
  logic [63:0][9:0] strobe_charge;
  logic [63:0]      strobe_hit;

  initial hold_errors = 0;

  always @(posedge clk)
    if (rst) begin
      since_strobe <= 2'd3;
    end else if (in_strobe) begin
      if (since_strobe < 2'd2) begin
        $warning("cluster_finder: strobe %0d cycles after the last one", since_strobe + 2'd1);
        hold_errors <= hold_errors + 1;
      end
      since_strobe  <= 2'd0;
      strobe_charge <= hit_charge;
      strobe_hit    <= hit;
    end else if (since_strobe < 2'd2) begin
      if (hit_charge != strobe_charge || hit != strobe_hit) begin
        $warning("cluster_finder: inputs changed %0d cycles after the strobe", since_strobe + 2'd1);
        hold_errors <= hold_errors + 1;
      end
      since_strobe <= since_strobe + 2'd1;
    end else begin
      since_strobe <= 2'd3;
    end
`endif

  // Pair flags
  // The hit flags come from the conditioning's own registers, because an OR
  // of each charge here put a long route into the gap count's first cycle.
  logic [31:0] end_pair_0;
  logic [31:0] end_pair_1, end_odd_1;

  for (genvar p = 0; p < 32; p++) begin : g_pair
    logic low, high, above;
    assign low   = hit[2*p];
    assign high  = hit[2*p+1];
    assign above = (p < 31) ? hit[2*p+2] : 1'b0;

    assign end_pair_0[p] = (low && !high) || (high && !above);

    always_ff @(posedge clk) begin
      end_pair_1[p] <= end_pair_0[p];
      end_odd_1[p]  <= high;
    end
  end

  // First strips in cycle 3
  logic [31:0][5:0] first_3;

  cluster_first_strip first_scan (
    .clk,
    .hit,
    .first (first_3)
  );

  // Running sums
  // running_sum holds the running charge and the first strip in cycle 4,
  // the running moment in cycle 5 and the strip after the end in cycle 6.
  logic [31:0][21:0] running_sum;
  logic [31:0]       end_odd_3;

  cluster_running_sum sums (
    .clk,
    .rst,
    .moment_phase (strobe_delay[3]),
    .odd_phase    (strobe_delay[4]),
    .end_odd      (end_odd_3),
    .first        (first_3),
    .hit_charge,
    .running_sum
  );

  // Slot shifts
  // An end pair moves down by the number of pairs below or at it that hold
  // no end. Clusters after the 16th need no mark of their own, because they
  // move to slots 16 and up, which the network does not output. The shifts
  // go to the network already gated by the end marks.
  logic [31:0][5:0] gap_count;

  cluster_prefix #(.WIDTH(6)) gap_prefix (
    .clk,
    .value (~end_pair_0),
    .sum   (gap_count)
  );

  logic [31:0]      end_odd_2, end_pair_2;
  logic [31:0][4:0] end_move_3;
  logic [5:0]       gap_total_3, total_4, total_5;

  always_ff @(posedge clk) begin
    end_pair_2  <= end_pair_1;
    end_odd_2   <= end_odd_1;
    end_odd_3   <= end_odd_2;
    gap_total_3 <= gap_count[31];
    total_4     <= 6'd32 - gap_total_3;
    total_5     <= total_4;
  end

  for (genvar p = 0; p < 32; p++) begin : g_shift
    always_ff @(posedge clk) end_move_3[p] <= end_pair_2[p] ? gap_count[p][4:0] : 5'd0;
  end

  // Compaction of the end pairs
  // The network takes the shifts in cycle 3 and then one value of the
  // running-sum register in each of cycles 4, 5 and 6. The shifts hold for
  // the whole crossing, because the inputs do. Each slot takes the
  // difference to the slot below on the way out, which gives the charge in
  // cycle 6 and the moment about strip 0 in cycle 7. The first strip comes
  // with the charge and is held from cycle 6 to 8. The strip after the end
  // arrives in cycle 7 and goes straight into the width. The shifts
  // themselves are not needed at the output.
  logic [15:0][21:0] end_sum;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][4:0] end_shift;
  /* verilator lint_on UNUSEDSIGNAL */

  cluster_compress #(.N_IN(32), .N_OUT(16), .WIDTH(22), .REGISTER_AFTER(8'b0000_0100),
                     .KEEP_SHIFT(1'b0)) end_network (
    .clk,
    .move      (end_move_3),
    .data      (running_sum),
    .shift_out (end_shift),
    .data_out  (end_sum)
  );

  logic [15:0][20:0] difference_6;
  logic [15:0][5:0]  first_6;

  always_ff @(posedge clk) difference_6[0] <= end_sum[0][20:0];

  for (genvar j = 1; j < 16; j++) begin : g_difference
    always_ff @(posedge clk) difference_6[j] <= end_sum[j][20:0] - end_sum[j-1][20:0];
  end

  for (genvar j = 0; j < 16; j++) begin : g_first
    always_ff @(posedge clk)
      if (strobe_delay[4]) first_6[j] <= end_sum[j][21:16];
  end

  logic [5:0] total_6, total_7;

  always_ff @(posedge clk) begin
    total_6 <= total_5;
    total_7 <= total_6;
  end

  // Slot values
  logic [15:0]       valid_7;
  logic [15:0][6:0]  width_7;
  logic [15:0][15:0] charge_7;
  logic [15:0][35:0] product_7;

  for (genvar j = 0; j < 16; j++) begin : g_slot
    assign width_7[j] = end_sum[j][6:0] - 7'(first_6[j]);

    // Clusters fill the lowest slots, so the count alone marks them
    always_ff @(posedge clk) begin
      valid_7[j]  <= 6'(j) < total_6;
      charge_7[j] <= difference_6[j][15:0];
    end

    // The operands enter the DSP's input registers in cycle 6 while
    // difference_6 holds the charge, so the only path into the block is a
    // route and the product is ready early in cycle 7.
    cluster_multiply multiplier (
      .clk,
      .a       (18'(difference_6[j][15:0])),
      .b       (18'(first_6[j])),
      .product (product_7[j])
    );
  end

  // Output registers
  // Empty slots read as zero. The data hold until the next crossing.
  always_ff @(posedge clk) begin
    if (rst) begin
      cluster_valid <= '0;
      cluster_total <= '0;
      overflow      <= 1'b0;
    end else if (strobe_delay[LATENCY-2]) begin
      cluster_valid <= valid_7;
      cluster_total <= total_7;
      overflow      <= total_7 > 6'd16;
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_output
    always_ff @(posedge clk)
      if (strobe_delay[LATENCY-2]) begin
        if (valid_7[j]) begin
          cluster_first[j]  <= first_6[j];
          cluster_width[j]  <= width_7[j];
          cluster_charge[j] <= charge_7[j];
          cluster_moment[j] <= difference_6[j] - product_7[j][20:0];
        end else begin
          cluster_first[j]  <= '0;
          cluster_width[j]  <= '0;
          cluster_charge[j] <= '0;
          cluster_moment[j] <= '0;
        end
      end
  end

endmodule
