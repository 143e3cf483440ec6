// Self-checking testbench of centroid_divider, on the RTL or on its synthesized netlist
module sorter_divider_tb;

  localparam int LATENCY = 6;
  localparam int MAX_MOMENT = 2062368;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_strobe = 1'b0;
  logic [1:0][15:0] charge = '0;
  logic [1:0][20:0] moment = '0;
  logic [1:0][5:0] first = '0;
  logic [9:0] centroid;

  centroid_divider dut (.*);

  always #5 clk = ~clk;

  // C = 16f + floor((32M + Q) / 2Q)
  function automatic logic [9:0] expected_centroid(input logic [15:0] q, input logic [20:0] m,
                                                   input logic [5:0] f);
    longint numerator;
    numerator = 32 * longint'(m) + longint'(q);
    return 10'(16 * longint'(f) + numerator / (2 * longint'(q)));
  endfunction

  // Directed pairs first, then random clusters of a legal shape
  int seed = 1;
  int divisions = 20000;
  int corrupt = -1;
  int passed = 0;
  int failed = 0;
  int issued = 0;
  int cycle = 0;
  logic [9:0] expected [$];
  int due [$];

  task automatic random_cluster(output logic [15:0] q, output logic [20:0] m,
                                output logic [5:0] f);
    int width, top;
    width = 1 + $urandom_range(63);
    if ($urandom_range(3) == 0)
      width = 1 + $urandom_range(3);
    f = 6'($urandom_range(64 - width));
    q = 16'(width + $urandom_range(width * 1022));
    if ($urandom_range(7) == 0)
      q = 16'(width * 1023);
    top = (width - 1) * int'(q);
    if (top > MAX_MOMENT)
      top = MAX_MOMENT;
    m = 21'($urandom_range(top));
    if ($urandom_range(7) == 0)
      m = 21'(top);
  endtask

  task automatic directed_cluster(input int index, output logic [15:0] q,
                                  output logic [20:0] m, output logic [5:0] f);
    case (index)
      0: begin q = 16'd50;    m = 21'd50;      f = 6'd20; end
      1: begin q = 16'd1;     m = 21'd0;       f = 6'd63; end
      2: begin q = 16'd2;     m = 21'd1;       f = 6'd0;  end
      3: begin q = 16'd65472; m = 21'd2062368; f = 6'd0;  end
      4: begin q = 16'd1024;  m = 21'd1023;    f = 6'd62; end
      5: begin q = 16'd65472; m = 21'd0;       f = 6'd0;  end
      6: begin q = 16'd3;     m = 21'd189;     f = 6'd0;  end
      default: begin q = 16'd32; m = 21'd1;    f = 6'd5;  end
    endcase
  endtask

  localparam int DIRECTED = 8;

  task automatic check();
    logic [9:0] value;
    if (due.size() == 0 || due[0] != cycle)
      return;
    void'(due.pop_front());
    value = expected.pop_front();
    if (issued > 0 && passed + failed == corrupt)
      value = ~value;
    if (centroid === value) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT)
        $display("sorter_divider_tb: cycle %0d: centroid %0d, expected %0d", cycle, centroid, value);
    end
  endtask

  initial begin
    logic [15:0] q;
    logic [20:0] m;
    logic [5:0] f;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("divisions=%d", divisions));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst = 1'b0;

    while (issued < divisions) begin
      // One crossing, the strobe and two quiet cycles
      for (int phase = 0; phase < 3; phase++) begin
        @(negedge clk);
        cycle++;
        check();
        in_strobe = phase == 0;
        if (phase == 0) begin
          for (int slot = 0; slot < 2; slot++) begin
            if (issued < DIRECTED)
              directed_cluster(issued, q, m, f);
            else
              random_cluster(q, m, f);
            charge[slot] = q;
            moment[slot] = m;
            first[slot] = f;
            expected.push_back(expected_centroid(q, m, f));
            due.push_back(cycle + LATENCY + slot);
            issued++;
          end
        end
      end
    end

    while (due.size() > 0) begin
      @(negedge clk);
      cycle++;
      in_strobe = 1'b0;
      check();
    end

    if (passed + failed != issued)
      failed++;
    $display("sorter_divider_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
