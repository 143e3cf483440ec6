// Margin monitors against the safe distances of doc/lanes.rst, every pair of labels
module lane_margin_tb;
  import lane_pkg::*;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic [3:0] remote_gray = gray12(4'd0);
  logic [3:0] local_label = '0;
  logic       check = 1'b0;
  logic       read_fault, write_fault;

  always #5 clk = !clk;

  margin_monitor #(.LOCAL_WRITES(1'b0)) read_monitor (
    .clk, .rst, .remote_gray, .check, .local_label, .fault(read_fault)
  );

  margin_monitor #(.LOCAL_WRITES(1'b1)) write_monitor (
    .clk, .rst, .remote_gray, .check, .local_label, .fault(write_fault)
  );

  // Frame store read at r, write label w: safe from 3 - r[1:0] to 10 labels
  // ahead. Output buffer write at w, read label r: safe from 2 to 11 labels
  // behind. With +plant=1 the read window is taken to end at 11.
  int plant;
  int errors = 0;
  int checked = 0;

  function automatic bit read_unsafe(input int r, input int w);
    int distance, maximum;
    distance = (w - r + 12) % 12;
    maximum  = (plant != 0) ? 11 : 10;
    return distance < 3 - (r % 4) || distance > maximum;
  endfunction

  function automatic bit write_unsafe(input int w, input int r);
    int distance;
    distance = (w - r + 12) % 12;
    return distance < 2;
  endfunction

  initial begin
    if (!$value$plusargs("plant=%d", plant)) plant = 0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // Held inputs reach the fault flags within five cycles
    for (int local_index = 0; local_index < 12; local_index++) begin
      for (int remote_index = 0; remote_index < 12; remote_index++) begin
        @(posedge clk);
        remote_gray <= gray12(4'(remote_index));
        local_label <= 4'(local_index);
        check       <= 1'b1;
        repeat (5) @(posedge clk);
        #1;
        checked++;
        if (read_fault !== read_unsafe(local_index, remote_index)) begin
          errors++;
          $display("  FAIL: read at %0d, write label %0d: fault %b", local_index, remote_index, read_fault);
        end
        if (write_fault !== write_unsafe(local_index, remote_index)) begin
          errors++;
          $display("  FAIL: write at %0d, read label %0d: fault %b", local_index, remote_index, write_fault);
        end
      end
    end

    // No fault without a check
    check <= 1'b0;
    remote_gray <= gray12(4'd0);
    local_label <= 4'd0;
    repeat (5) @(posedge clk);
    #1;
    if (read_fault || write_fault) begin
      errors++;
      $display("  FAIL: fault without a check");
    end

    if (errors == 0) $display("lane_margin_tb: PASS (%0d label pairs)", checked);
    else             $display("lane_margin_tb: FAIL (%0d of %0d label pairs)", errors, checked);
    $finish;
  end

endmodule
