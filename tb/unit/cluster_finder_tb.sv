// Self-checking testbench of cluster_finder against vectors from cluster_vectors.py
`timescale 1ns / 1ps

module cluster_finder_tb;

  localparam int MAX_CROSSINGS = 8192;
  localparam int EXPECTED_BITS = 1 + 6 + 16 + 16 * (6 + 7 + 16 + 21);

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              in_strobe = 1'b0;
  logic [63:0][9:0]  hit_charge = '0;
  logic [63:0]       hit;
  logic              out_strobe;
  logic [15:0]       cluster_valid;
  logic [15:0][5:0]  cluster_first;
  logic [15:0][6:0]  cluster_width;
  logic [15:0][15:0] cluster_charge;
  logic [15:0][20:0] cluster_moment;
  logic [5:0]        cluster_total;
  logic              overflow;

  // The conditioning flags exactly the strips with a non-zero charge
  for (genvar s = 0; s < 64; s++) begin : g_hit
    assign hit[s] = hit_charge[s] != '0;
  end

  cluster_finder dut (.*);

  always #4.16 clk = !clk;

  // Vectors
  logic [639:0]             charge_mem   [MAX_CROSSINGS];
  logic [EXPECTED_BITS-1:0] expected_mem [MAX_CROSSINGS];
  logic [31:0]              count_mem    [1];
  int                       crossings;
  string                    directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) $fatal(1, "no +vectors=DIR");
    $readmemh({directory, "/count.hex"}, count_mem);
    crossings = int'(count_mem[0]);
    if (crossings < 1 || crossings > MAX_CROSSINGS) $fatal(1, "bad crossing count %0d", crossings);
    $readmemh({directory, "/charge.hex"}, charge_mem, 0, crossings - 1);
    $readmemh({directory, "/expected.hex"}, expected_mem, 0, crossings - 1);
  end

  // Stimulus
  // A reset is placed in mid-traffic at RESET_AT, so the crossings in flight
  // are lost and sent again after it.
  localparam int RESET_AT = 40;

  int cycle = 0;
  int sent_cycle [$];
  int sent_index [$];
  int passed = 0, failed = 0;
  bit reset_done = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // With +early_change the charges of crossing EARLY_AT change a cycle
  // after its strobe, which the finder's input hold check must catch.
  localparam int EARLY_AT = 100;

  bit early_change = 1'b0;

  initial early_change = $test$plusargs("early_change");

  task automatic send(input int index);
    @(posedge clk);
    hit_charge <= charge_mem[index];
    in_strobe  <= 1'b1;
    sent_index.push_back(index);
    @(posedge clk);
    in_strobe <= 1'b0;
    if (early_change && index == EARLY_AT) hit_charge[5] <= hit_charge[5] + 10'd1;
    @(posedge clk);
  endtask

  initial begin
    int index;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    index = 0;
    while (index < crossings) begin
      if (index == RESET_AT && !reset_done) begin
        reset_done = 1'b1;
        rst <= 1'b1;
        @(posedge clk);
        rst <= 1'b0;
        index = index - 3 > 0 ? index - 3 : 0;
      end
      send(index);
      index++;
    end

    repeat (3 * dut.LATENCY) @(posedge clk);
    if (dut.hold_errors != 0) begin
      $display("FAIL: %0d input hold errors", dut.hold_errors);
      failed++;
    end
    $display("cluster-test: %0d passed, %0d failed", passed, failed);
    if (sent_index.size() != 0) begin
      $display("cluster-test: %0d crossings never came out", sent_index.size());
      $fatal(1, "missing outputs");
    end
    if (failed != 0 || passed == 0) $fatal(1, "mismatches");
    $finish;
  end

  // Checks
  logic [EXPECTED_BITS-1:0] seen, want, held;
  bit                       holding = 1'b0;

  assign seen = {overflow, cluster_total, cluster_valid, cluster_first, cluster_width,
                 cluster_charge, cluster_moment};

  always @(posedge clk) begin
    if (in_strobe) sent_cycle.push_back(cycle);
    if (rst) begin
      sent_cycle.delete();
      sent_index.delete();
      holding <= 1'b0;
    end else if (out_strobe) begin
      if (sent_index.size() == 0) begin
        $display("FAIL cycle %0d: out_strobe without a crossing", cycle);
        failed++;
      end else begin
        int index, latency;
        index   = sent_index.pop_front();
        latency = cycle - sent_cycle.pop_front();
        want    = expected_mem[index];
        if (latency != dut.LATENCY) begin
          $display("FAIL crossing %0d: latency %0d, expected %0d", index, latency, dut.LATENCY);
          failed++;
        end else if (seen !== want) begin
          $display("FAIL crossing %0d: total %0d/%0d overflow %0d/%0d valid %h/%h", index,
                   cluster_total, want[EXPECTED_BITS-2 -: 6], overflow, want[EXPECTED_BITS-1],
                   cluster_valid, want[EXPECTED_BITS-8 -: 16]);
          for (int j = 0; j < 16; j++)
            if (seen[j*21 +: 21] !== want[j*21 +: 21] || seen[336 + j*16 +: 16] !== want[336 + j*16 +: 16] ||
                seen[592 + j*7 +: 7] !== want[592 + j*7 +: 7] || seen[704 + j*6 +: 6] !== want[704 + j*6 +: 6])
              $display("  slot %0d: first %0d/%0d width %0d/%0d charge %0d/%0d moment %0d/%0d", j,
                       seen[704 + j*6 +: 6], want[704 + j*6 +: 6], seen[592 + j*7 +: 7], want[592 + j*7 +: 7],
                       seen[336 + j*16 +: 16], want[336 + j*16 +: 16], seen[j*21 +: 21], want[j*21 +: 21]);
          failed++;
        end else begin
          passed++;
        end
      end
      held    <= seen;
      holding <= 1'b1;
    end else if (holding && seen !== held) begin
      $display("FAIL cycle %0d: outputs changed between strobes", cycle);
      failed++;
      holding <= 1'b0;
    end
  end

  // Control outputs right after reset
  logic rst_before = 1'b1;

  always @(posedge clk) begin
    rst_before <= rst;
    if (rst_before && !rst && (out_strobe || cluster_valid != '0 || cluster_total != '0 || overflow)) begin
      $display("FAIL cycle %0d: control outputs not cleared by reset", cycle);
      failed++;
    end
  end

endmodule
