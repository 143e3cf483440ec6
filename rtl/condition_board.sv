// Conditioning, shaping and peak finding of one front-end board (16 strips).
//
// Each crossing runs through nine steps of the pipeline clock. Steps 0 to 4
// subtract the pedestal, take the common mode over the good strips and apply
// the gain, steps 5 and 6 shape and prepare the peak test, and step 8 makes the
// hit decision of crossing n against the gain output of crossing n+1. The
// common mode has two multipliers of its own, one per half board, so no half
// sum shares a DSP input with a gain operand.
module condition_board (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_strobe,
  input  logic [15:0][5:0] raw,
  input  logic [15:0]      strip_error,
  input  logic [15:0][5:0] pedestal,
  input  logic [15:0][7:0] gain,
  input  logic [9:0]       threshold,
  input  logic [15:0]      strip_disable,
  input  logic             cm_enable,
  output logic [15:0][9:0] hit_charge,
  output logic [15:0]      hit,
  output logic [15:0][9:0] shaped
);

  localparam int STRIPS = 16;

  // step[k] is high k cycles after in_strobe
  logic [8:0] step;
  assign step[0] = in_strobe;

  always_ff @(posedge clk)
    if (rst) step[8:1] <= '0;
    else     step[8:1] <= step[7:0];

  // 65536 / n rounded, and 0 for an empty board
  // The table is an OR of decoded terms rather than a case or an indexed
  // constant. Yosys turns those into a ROM and pulls the good_count register
  // behind it, which puts the popcount and the table into one cycle.
  function automatic logic [16:0] ratio(input logic [4:0] count);
    ratio = '0;
    ratio |= count == 5'd1  ? 17'd65536 : 17'd0;
    ratio |= count == 5'd2  ? 17'd32768 : 17'd0;
    ratio |= count == 5'd3  ? 17'd21845 : 17'd0;
    ratio |= count == 5'd4  ? 17'd16384 : 17'd0;
    ratio |= count == 5'd5  ? 17'd13107 : 17'd0;
    ratio |= count == 5'd6  ? 17'd10923 : 17'd0;
    ratio |= count == 5'd7  ? 17'd9362 : 17'd0;
    ratio |= count == 5'd8  ? 17'd8192 : 17'd0;
    ratio |= count == 5'd9  ? 17'd7282 : 17'd0;
    ratio |= count == 5'd10 ? 17'd6554 : 17'd0;
    ratio |= count == 5'd11 ? 17'd5958 : 17'd0;
    ratio |= count == 5'd12 ? 17'd5461 : 17'd0;
    ratio |= count == 5'd13 ? 17'd5041 : 17'd0;
    ratio |= count == 5'd14 ? 17'd4681 : 17'd0;
    ratio |= count == 5'd15 ? 17'd4369 : 17'd0;
    ratio |= count == 5'd16 ? 17'd4096 : 17'd0;
  endfunction

  function automatic logic [4:0] count_good(input logic [15:0] error);
    count_good = '0;
    for (int i = 0; i < 16; i++)
      count_good += 5'(!error[i]);
  endfunction

  // Step 0: pedestal and configuration capture
  // Every configuration value is taken in the in_strobe cycle, so the values
  // presented with a crossing apply to that crossing however long it is in flight.
  // An errored strip gets a zero gain, which zeroes it after the subtraction.
  logic [STRIPS-1:0][6:0] difference;
  logic [STRIPS-1:0][6:0] good_difference;
  logic [7:0][7:0]        sum_pair;
  logic [4:0]             good_count;
  logic                   cm_enable_held;
  logic [STRIPS-1:0][7:0] gain_held;
  logic [9:0]             threshold_held;
  logic [9:0]             threshold_late;
  logic [STRIPS-1:0]      disable_held;
  logic [STRIPS-1:0]      disable_late;

  for (genvar i = 0; i < STRIPS; i++) begin : g_difference
    assign good_difference[i] = strip_error[i] ? 7'd0 : 7'({1'b0, raw[i]} - {1'b0, pedestal[i]});
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      difference     <= good_difference;
      good_count     <= count_good(strip_error);
      cm_enable_held <= cm_enable;
      threshold_held <= threshold;
      disable_held   <= strip_disable;
      for (int i = 0; i < STRIPS; i++)
        gain_held[i] <= strip_error[i] ? 8'd0 : gain[i];
      for (int i = 0; i < 8; i++)
        sum_pair[i] <= 8'($signed(good_difference[2*i]) + $signed(good_difference[2*i+1]));
    end
    if (step[3]) begin
      threshold_late <= threshold_held;
      disable_late   <= disable_held;
    end
  end

  // Step 1: good-strip sums of each half board
  logic [1:0][9:0] sum_half;
  logic [16:0]     board_ratio;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign sum_half[h] = 10'($signed(sum_pair[4*h]))   + 10'($signed(sum_pair[4*h+1]))
                       + 10'($signed(sum_pair[4*h+2])) + 10'($signed(sum_pair[4*h+3]));
  end

  assign board_ratio = cm_enable_held ? ratio(good_count) : 17'd0;

  // Steps 2 to 4: common mode and gain
  // The half sums are multiplied by the ratio on their own DSPs in step 2, and
  // the common mode is bits 22:16 of the sum of the two products, which equals
  // floor(S x R / 65536) because the sum is exact below bit 23. The gain DSPs
  // take their operands in step 3 and hold the product in their output
  // register, which the shaping reads in step 5.
  logic [1:0][22:0]       half_product;
  logic [6:0]             common;
  logic [STRIPS-1:0][9:0] amplitude;

  for (genvar h = 0; h < 2; h++) begin : g_common
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    condition_multiplier multiplier (
      .clk,
      .enable        (step[1]),
      .output_enable (1'b0),
      .a             (18'($signed(sum_half[h]))),
      .b             ({1'b0, board_ratio}),
      .product
    );

    assign half_product[h] = product[22:0];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] common_product;
  assign common_product = half_product[0] + half_product[1];
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (step[2]) common <= common_product[22:16];

  for (genvar i = 0; i < STRIPS; i++) begin : g_gain
    logic [7:0]  subtracted;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign subtracted = 8'($signed(difference[i]) - $signed(common));

    condition_multiplier #(.OUTPUT_CLOCK("CLK0")) multiplier (
      .clk,
      .enable        (step[3]),
      .output_enable (step[4]),
      .a             (18'($signed(subtracted))),
      .b             ({10'd0, gain_held[i]}),
      .product
    );

    assign amplitude[i] = product[15:6];
  end

  // Steps 5 to 8: shaping and peak finding
  for (genvar i = 0; i < STRIPS; i++) begin : g_peak
    logic [9:0]  amplitude_1;
    logic [11:0] history;        // 2 a[n-1] + a[n-2]
    logic [11:0] filter_half;
    logic [9:0]  filtered;
    logic [9:0]  filtered_1;
    logic [12:0] next_limit;
    logic        limit_low;
    logic        limit_high;
    logic        candidate;
    logic [9:0]  peak_bound;
    logic        peak;

    assign filter_half = 12'($signed(13'($signed(amplitude[i]) + $signed(history))) >>> 1);

    always_ff @(posedge clk)
      if (rst) begin
        amplitude_1 <= '0;
        history     <= '0;
        filtered_1  <= '0;
      end else begin
        if (step[5]) begin
          amplitude_1 <= amplitude[i];
          history     <= 12'($signed({amplitude[i], 1'b0}) + $signed(amplitude_1));
        end
        if (step[6])
          filtered_1 <= filtered;
      end

    // Clamp to 0 to 1023. The half sum never exceeds 1012, so only the lower bound acts.
    always_ff @(posedge clk)
      if (step[5]) begin
        if (filter_half[11])
          filtered <= '0;
        else if (filter_half[10])
          filtered <= '1;
        else
          filtered <= filter_half[9:0];
      end

    // The test y[n] >= y[n+1] is recast as a[n+1] <= 2 y[n] + 1 - 2 a[n] - a[n-1],
    // so that step 8 needs one comparison on the new gain output instead of a
    // full shaping step. The two agree because y[n+1] is never clamped at the top.
    // The limit is clamped to the range of a[n+1] (-512 to 511) and offset by
    // 512, so step 8 needs only a 10-bit unsigned compare behind the DSP output
    // register, with no sign logic after it. The clamp tests read the top bits
    // only, to keep them off carry chains.
    assign next_limit = 13'($signed({2'b00, filtered, 1'b1}) - $signed(history));
    assign limit_low  = next_limit[12] && !(&next_limit[11:9]);
    assign limit_high = !next_limit[12] && |next_limit[11:9];

    always_ff @(posedge clk)
      if (step[6]) begin
        candidate  <= filtered >= threshold_late && filtered > filtered_1 && !disable_late[i] && !limit_low;
        peak_bound <= limit_high ? 10'h3ff : {~next_limit[9], next_limit[8:0]};
      end

    // A peak always has y[n] > y[n-1] >= 0, so its charge is never zero and
    // the hit flag is exactly a non-zero hit charge
    assign peak = candidate && {~amplitude[i][9], amplitude[i][8:0]} <= peak_bound;

    always_ff @(posedge clk)
      if (rst) begin
        hit_charge[i] <= '0;
        hit[i]        <= 1'b0;
        shaped[i]     <= '0;
      end else if (step[8]) begin
        hit_charge[i] <= peak ? filtered : 10'd0;
        hit[i]        <= peak;
        shaped[i]     <= filtered;
      end
  end

endmodule
