// Unit testbench of strip_conditioning against vectors from the reference model
`timescale 1ns / 1ps

module strip_conditioning_tb;

  localparam int EXPECTED_LATENCY = 9;
  localparam int MAX_CROSSINGS = 20000;
  localparam int DRAIN_CYCLES = 12;
  localparam int SHOW_LIMIT = 10;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             in_strobe = 1'b0;
  logic [63:0][5:0] raw = '0;
  logic [63:0]      strip_error = '0;
  logic [63:0][5:0] pedestal = '0;
  logic [63:0][7:0] gain = '0;
  logic [3:0][9:0]  threshold = '0;
  logic [63:0]      strip_disable = '0;
  logic             cm_enable = 1'b0;
  logic             out_strobe;
  logic [63:0][9:0] hit_charge;
  logic [63:0]      hit;
  logic [63:0][9:0] shaped;

  always #4.158 clk = ~clk;

  strip_conditioning dut (
    .clk, .rst, .in_strobe, .raw, .strip_error, .pedestal, .gain, .threshold,
    .strip_disable, .cm_enable, .out_strobe, .hit_charge, .hit, .shaped
  );

  // expected outputs, one entry per crossing
  logic         checked [MAX_CROSSINGS];
  logic [639:0] expected_shaped [MAX_CROSSINGS];
  logic [639:0] expected_hit [MAX_CROSSINGS];
  longint       strobe_cycle [MAX_CROSSINGS];
  int           expected_count = 0;

  // results
  int passed = 0;
  int mismatches = 0;
  int latency_errors = 0;
  int unexpected = 0;
  int unstable = 0;
  int unknown = 0;
  int unchecked = 0;
  int dropped = 0;
  int shown = 0;

  longint cycle = 0;
  int in_count = 0;
  int out_index = 0;
  logic [63:0][9:0] last_hit, last_shaped;
  logic stimulus_done = 1'b0;

  // Every hit flag must equal a non-zero hit charge. +flip_flag inverts the
  // flag of strip 0 here, which must be reported.
  bit flip_flag = $test$plusargs("flip_flag");

  function automatic bit flags_agree();
    for (int s = 0; s < 64; s++)
      if ((hit[s] ^ (flip_flag && s == 0)) !== (hit_charge[s] != '0))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic show_mismatch(input int index);
    for (int s = 0; s < 64 && shown < SHOW_LIMIT; s++)
      if (shaped[s] !== expected_shaped[index][10*s +: 10] ||
          hit_charge[s] !== expected_hit[index][10*s +: 10]) begin
        $display("crossing %0d strip %0d: shaped %0d hit %0d, expected shaped %0d hit %0d",
                 index, s, shaped[s], hit_charge[s],
                 expected_shaped[index][10*s +: 10], expected_hit[index][10*s +: 10]);
        shown++;
      end
    if (!flags_agree() && shown < SHOW_LIMIT) begin
      $display("crossing %0d: hit flags disagree with the hit charges", index);
      shown++;
    end
  endtask

  // Monitor
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      dropped += in_count - out_index;
      out_index = in_count;
    end else begin
      if ($isunknown(out_strobe))
        unknown++;

      if (in_strobe) begin
        strobe_cycle[in_count] = cycle;
        in_count++;
      end

      if (out_strobe === 1'b1) begin
        if (out_index >= in_count) begin
          unexpected++;
        end else begin
          if (cycle - strobe_cycle[out_index] != longint'(EXPECTED_LATENCY)) begin
            if (latency_errors < SHOW_LIMIT)
              $display("crossing %0d: out_strobe %0d cycles after in_strobe", out_index,
                       cycle - strobe_cycle[out_index]);
            latency_errors++;
          end
          if (!checked[out_index]) begin
            unchecked++;
          end else if (shaped === expected_shaped[out_index] && hit_charge === expected_hit[out_index]
                       && flags_agree()) begin
            passed++;
          end else begin
            mismatches++;
            show_mismatch(out_index);
          end
          out_index++;
        end
      end else if (hit_charge !== last_hit || shaped !== last_shaped) begin
        unstable++;
      end
    end
    last_hit = hit_charge;
    last_shaped = shaped;
  end

  // Stimulus, driven on the falling edge
  initial begin
    string stimulus_path, expected_path;
    int fd, fields, reset_mode, cm;
    logic flag;
    logic [639:0] shaped_word, hit_word;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path))
      $fatal(1, "strip_conditioning_tb: +stimulus= and +expected= are required");

    fd = $fopen(expected_path, "r");
    if (fd == 0)
      $fatal(1, "strip_conditioning_tb: cannot open %s", expected_path);
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h %h\n", flag, shaped_word, hit_word);
      if (fields == 3) begin
        if (expected_count == MAX_CROSSINGS)
          $fatal(1, "strip_conditioning_tb: more than %0d crossings", MAX_CROSSINGS);
        checked[expected_count] = flag;
        expected_shaped[expected_count] = shaped_word;
        expected_hit[expected_count] = hit_word;
        expected_count++;
      end else if (fields > 0) begin
        $fatal(1, "strip_conditioning_tb: bad line %0d in %s", expected_count + 1, expected_path);
      end
    end
    $fclose(fd);
    if (expected_count == 0)
      $fatal(1, "strip_conditioning_tb: no crossings in %s", expected_path);

    fd = $fopen(stimulus_path, "r");
    if (fd == 0)
      $fatal(1, "strip_conditioning_tb: cannot open %s", stimulus_path);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int n = 0; n < expected_count; n++) begin
      fields = $fscanf(fd, "%d %h %h %h %h %h %h %d\n", reset_mode, raw, strip_error, pedestal,
                       gain, threshold, strip_disable, cm);
      if (fields != 8)
        $fatal(1, "strip_conditioning_tb: stimulus line %0d unreadable", n + 1);
      cm_enable = cm[0];

      // A drained reset waits for every output, an immediate one cuts the
      // pipeline where the next crossing would have entered.
      if (reset_mode == 1)
        repeat (DRAIN_CYCLES) @(negedge clk);
      if (reset_mode != 0) begin
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
      end

      in_strobe = 1'b1;
      @(negedge clk);
      in_strobe = 1'b0;
      repeat (2) @(negedge clk);
    end
    $fclose(fd);

    repeat (DRAIN_CYCLES) @(negedge clk);
    stimulus_done = 1'b1;
  end

  // Summary
  initial begin
    int failed;
    wait (stimulus_done);
    failed = mismatches + latency_errors + unexpected + unstable + unknown + (in_count - out_index);
    $display("strip_conditioning_tb: %0d crossings, latency %0d cycles, %0d unchecked, %0d dropped by reset",
             in_count, EXPECTED_LATENCY, unchecked, dropped);
    $display("strip_conditioning_tb: %0d mismatches, %0d latency errors, %0d unexpected strobes, %0d missing, %0d changes between strobes, %0d unknown strobes",
             mismatches, latency_errors, unexpected, in_count - out_index, unstable, unknown);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "strip_conditioning_tb: FAILED");
    $finish;
  end

endmodule
