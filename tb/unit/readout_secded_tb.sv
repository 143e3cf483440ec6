// SECDED functions of readout_pkg against the plain definition of the code
`timescale 1ns / 1ps

module readout_secded_tb;
  import readout_pkg::*;

  localparam int RANDOM_WORDS = 2000;

  int   failures = 0;
  int   checks = 0;
  logic plant = 1'b0;

  // Position of data bit j: the j-th position from 1 up that is not a power of two
  function automatic int position_of(input int j);
    int count;
    count = 0;
    for (int position = 1; position < 72; position++)
      if ((position & (position - 1)) != 0) begin
        if (count == j) return position;
        count++;
      end
    return 0;
  endfunction

  function automatic logic [71:0] reference_encode(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 64; j++)
      for (int i = 0; i < 7; i++)
        if ((position_of(j) >> i) % 2 == 1) check[i] ^= data[j];
    check[7] = ^data ^ ^check[6:0];
    if (plant) check[3] = !check[3];
    return {check, data};
  endfunction

  // {data, corrected, uncorrectable}
  function automatic logic [65:0] reference_decode(input logic [71:0] word);
    logic [71:0] recomputed;
    logic [6:0]  syndrome;
    logic        parity;
    logic [63:0] data;
    recomputed = reference_encode(word[63:0]);
    syndrome   = word[70:64] ^ recomputed[70:64];
    parity   = ^word;
    data     = word[63:0];
    if (parity)
      for (int j = 0; j < 64; j++)
        if (position_of(j) == int'(syndrome)) data[j] = !data[j];
    return {data, parity, !parity && syndrome != 7'd0};
  endfunction

  task automatic compare_encode(input logic [63:0] data);
    logic [71:0] expected, actual;
    expected = reference_encode(data);
    actual   = secded_encode(data);
    checks++;
    if (actual !== expected) begin
      failures++;
      if (failures <= 5) $display("FAIL encode %h: %h, expected %h", data, actual, expected);
    end
  endtask

  task automatic compare_decode(input logic [71:0] word);
    logic [65:0] expected, actual;
    expected = reference_decode(word);
    actual   = secded_decode(word);
    checks++;
    if (actual !== expected) begin
      failures++;
      if (failures <= 5) $display("FAIL decode %h: %h, expected %h", word, actual, expected);
    end
  endtask

  initial begin
    logic [71:0] word;
    int          seed;
    plant = $test$plusargs("plant");
    seed  = 7;
    void'($urandom(seed));

    // Unit vectors, which fix a linear code
    for (int j = 0; j < 64; j++) compare_encode(64'd1 << j);
    for (int j = 0; j < 72; j++) compare_decode(72'd1 << j);

    // Codewords with no, one and two flipped bits, and random words
    for (int n = 0; n < RANDOM_WORDS; n++) begin
      word = reference_encode({$urandom, $urandom});
      case (n % 4)
        0: ;
        1: word[$urandom % 72] ^= 1'b1;
        2: word = word ^ (72'd1 << ($urandom % 72)) ^ (72'd1 << ($urandom % 72));
        default: word = {$urandom, $urandom, $urandom};
      endcase
      compare_decode(word);
      compare_encode({$urandom, $urandom});
    end

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
