// Self-checking testbench of trigger_framer against vectors from sorter_vectors.py
module trigger_framer_tb;

  localparam int LATENCY = 1;
  localparam int IN_BITS = 3 * 20 + 6 + 1 + 7 + 1;
  localparam int OUT_BITS = 84;
  localparam int MAX_VECTORS = 16384;
  localparam int REPORT_LIMIT = 10;

  logic clk;
  logic rst = 1'b1;
  logic in_strobe = 1'b0;
  logic [2:0][19:0] best_field;
  logic [5:0] cluster_total;
  logic overflow;
  logic [6:0] crossing_number;
  logic word_valid;
  logic out_strobe;
  logic [83:0] trigger_word;

  trigger_framer dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Vectors
  logic [IN_BITS-1:0] stimulus [MAX_VECTORS];
  logic [OUT_BITS-1:0] expected [MAX_VECTORS];
  int vector_count;

  task automatic load_vectors();
    string path;
    int file, code, corrupt;
    logic [IN_BITS-1:0] inputs;
    logic [OUT_BITS-1:0] outputs;
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "trigger_framer_tb: +vectors=FILE is required");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "trigger_framer_tb: cannot open %s", path);
    vector_count = 0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%h %h\n", inputs, outputs);
      if (code == -1)
        break;
      if (code != 2)
        $fatal(1, "trigger_framer_tb: %s line %0d does not parse", path, vector_count + 1);
      if (vector_count == MAX_VECTORS)
        $fatal(1, "trigger_framer_tb: more than %0d vectors in %s", MAX_VECTORS, path);
      stimulus[vector_count] = inputs;
      expected[vector_count] = outputs;
      vector_count++;
    end
    $fclose(file);
    if (vector_count == 0)
      $fatal(1, "trigger_framer_tb: no vectors in %s", path);
    // Planted fault to show that the comparison can fail
    if ($value$plusargs("corrupt=%d", corrupt) && corrupt < vector_count)
      expected[corrupt][0] = ~expected[corrupt][0];
  endtask

  // Checker state
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int dropped = 0;
  int pending_vector [$];
  int pending_cycle [$];
  int shown_vector = -1;
  int shown_left = 0;

  function automatic logic [OUT_BITS-1:0] observed();
    return trigger_word;
  endfunction

  task automatic report(input string what, input int vector);
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("trigger_framer_tb: cycle %0d vector %0d: %s", cycle, vector, what);
      if (vector >= 0) begin
        $display("  expected %h", expected[vector]);
        $display("  observed %h", observed());
      end
    end
  endtask

  task automatic check_outputs();
    int vector, issued;
    if (out_strobe) begin
      if (pending_vector.size() == 0) begin
        report("out_strobe without a crossing in flight", -1);
      end else begin
        vector = pending_vector.pop_front();
        issued = pending_cycle.pop_front();
        if (cycle - issued != LATENCY)
          report($sformatf("out_strobe %0d cycles after in_strobe", cycle - issued), -1);
        shown_vector = vector;
        if (observed() === expected[vector]) begin
          passed++;
          shown_left = 2;
        end else begin
          report("outputs differ", vector);
          shown_left = 0;
        end
      end
    end else if (shown_left > 0) begin
      shown_left--;
      if (observed() !== expected[shown_vector])
        report("outputs changed before the next out_strobe", shown_vector);
    end
    if (pending_cycle.size() > 0 && cycle - pending_cycle[0] > LATENCY) begin
      report("out_strobe missing", pending_vector[0]);
      void'(pending_vector.pop_front());
      void'(pending_cycle.pop_front());
    end
  endtask

  task automatic flush_in_flight();
    dropped += pending_vector.size();
    pending_vector.delete();
    pending_cycle.delete();
    shown_left = 0;
  endtask

  task automatic drive_vector(input int vector);
    {best_field, cluster_total, overflow, crossing_number, word_valid} = stimulus[vector];
  endtask

  // One call per cycle, at the falling edge: check, then drive
  task automatic next_cycle(input logic strobe, input logic reset);
    @(negedge clk);
    cycle++;
    check_outputs();
    rst = reset;
    in_strobe = strobe;
    if (reset)
      flush_in_flight();
  endtask

  initial begin
    int vector, reset_at;
    load_vectors();
    drive_vector(0);
    reset_at = vector_count / 2;

    repeat (4)
      next_cycle(1'b0, 1'b1);

    vector = 0;
    while (vector < vector_count) begin
      drive_vector(vector);
      next_cycle(1'b1, 1'b0);
      pending_vector.push_back(vector);
      pending_cycle.push_back(cycle);
      vector++;

      if (vector == reset_at) begin
        // Reset in mid-traffic, with a strobe during reset that must be ignored
        next_cycle(1'b0, 1'b0);
        next_cycle(1'b0, 1'b1);
        drive_vector(vector);
        next_cycle(1'b1, 1'b1);
        next_cycle(1'b0, 1'b1);
      end else begin
        next_cycle(1'b0, 1'b0);
        next_cycle(1'b0, 1'b0);
      end
    end

    repeat (LATENCY + 4)
      next_cycle(1'b0, 1'b0);

    if (passed + failed == 0 || passed + dropped < vector_count)
      failed++;
    $display("trigger_framer_tb: %0d vectors, %0d dropped by the reset", vector_count, dropped);
    $display("trigger_framer_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "trigger_framer_tb: FAILED");
    $finish;
  end

endmodule
