// Assembles the 84-bit trigger word and appends its CRC-10
module trigger_framer
  import trigger_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       in_strobe,
  input  logic [2:0][FIELD_BITS-1:0] best_field,
  input  logic [5:0]                 cluster_total,
  input  logic                       overflow,
  input  logic [6:0]                 crossing_number,
  input  logic                       word_valid,
  output logic                       out_strobe,
  output logic [WORD_BITS-1:0]       trigger_word
);

  always_ff @(posedge clk) begin
    if (rst) out_strobe <= 1'b0;
    else     out_strobe <= in_strobe;
  end

  // Fields, all zero for an invalid word
  logic [CRC_DATA_BITS-1:0] word_data;

  assign word_data = {1'b1, overflow, cluster_count(cluster_total), crossing_number,
                      best_field[0], best_field[1], best_field[2]};

  // Word and CRC in one cycle
  // Each CRC bit is a parity over about half of the 74 data bits, which is
  // three LUT levels, so the framer needs no second cycle.
  always_ff @(posedge clk) begin
    if (rst)
      trigger_word <= '0;
    else if (in_strobe)
      trigger_word <= word_valid ? {word_data, crc10(word_data)} : '0;
  end

endmodule
