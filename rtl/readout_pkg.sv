// Readout constants and the (72,64) SECDED code of the latency pipeline
package readout_pkg;

  localparam int SLICES          = 170;
  localparam int DESCRIPTORS     = 512;
  localparam int SLICE_ROW_BITS  = 387;
  localparam int RECORD_ROW_BITS = 192;
  localparam int MAX_LATENCY     = 1000;

  // Crossing fields kept with each slice, in the top bits of its third row
  typedef struct packed {
    logic [11:0] accept_bunch;
    logic [31:0] error_count;
    logic        corrected;
    logic        uncorrectable;
    logic [31:0] lanes;
    logic [5:0]  total;
    logic        timing_flag;
    logic        error_check;
    logic [32:0] lane_error;
    logic [11:0] bunch;
  } slice_meta_t;

  localparam logic [7:0] EVENT_TYPE    = 8'h01;
  localparam logic [7:0] OVERFLOW_TYPE = 8'h02;

  // Position (1 to 71) of data bit j in the Hamming codeword, skipping powers of two
  function automatic logic [6:0] data_position(input int j);
    int count;
    count = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == j) return 7'(position);
        count++;
      end
    end
    return 7'd0;
  endfunction

  // Check bit i covers the data bits in CHECK_MASK[64*i +: 64]. The masks and
  // positions are plain vectors because Icarus takes no packed-array parameters.
  function automatic logic [447:0] check_masks();
    logic [447:0] masks;
    logic [6:0]   position;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      position = data_position(j);
      for (int i = 0; i < 7; i++) masks[64 * i + j] = position[i];
    end
    return masks;
  endfunction

  function automatic logic [447:0] data_positions();
    logic [447:0] positions;
    for (int j = 0; j < 64; j++) positions[7 * j +: 7] = data_position(j);
    return positions;
  endfunction

  // c[7] covers the data bits whose position has an even number of ones,
  // because each of those also appears in an odd number of c[6:0]
  function automatic logic [63:0] overall_mask();
    logic [63:0] mask;
    for (int j = 0; j < 64; j++) mask[j] = !(^data_position(j));
    return mask;
  endfunction

  localparam logic [447:0] CHECK_MASK   = check_masks();
  localparam logic [447:0] POSITION     = data_positions();
  localparam logic [63:0]  OVERALL_MASK = overall_mask();

  function automatic logic [6:0] check_bits(input logic [63:0] data);
    logic [6:0] check;
    for (int i = 0; i < 7; i++) check[i] = ^(data & CHECK_MASK[64 * i +: 64]);
    return check;
  endfunction

  function automatic logic [71:0] secded_encode(input logic [63:0] data);
    logic [6:0] check;
    check = check_bits(data);
    return {^(data & OVERALL_MASK), check, data};
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } decoded_t;

  // {overall parity, syndrome} of a stored word
  function automatic logic [7:0] secded_syndrome(input logic [71:0] word);
    return {^word, word[70:64] ^ check_bits(word[63:0])};
  endfunction

  // A single error in a check bit is counted as corrected and leaves the data alone.
  // The syndrome is decoded in two halves, so each data bit takes one 4-input LUT.
  function automatic decoded_t secded_correct(input logic [71:0] word, input logic [7:0] check);
    decoded_t    result;
    logic [6:0]  syndrome, position;
    logic        parity;
    logic [7:0]  high;
    logic [15:0] low;
    logic [63:0] data;
    {parity, syndrome} = check;
    for (int h = 0; h < 8; h++)  high[h] = syndrome[6:4] == 3'(h);
    for (int l = 0; l < 16; l++) low[l]  = parity && syndrome[3:0] == 4'(l);
    for (int j = 0; j < 64; j++) begin
      position = POSITION[7 * j +: 7];
      data[j]  = word[j] ^ (high[position[6:4]] && low[position[3:0]]);
    end
    result.data          = data;
    result.corrected     = parity;
    result.uncorrectable = !parity && syndrome != 7'd0;
    return result;
  endfunction

  function automatic decoded_t secded_decode(input logic [71:0] word);
    return secded_correct(word, secded_syndrome(word));
  endfunction

endpackage
