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

  // Positions are plain vectors because Icarus takes no packed-array parameters
  function automatic logic [447:0] data_positions();
    logic [447:0] positions;
    for (int j = 0; j < 64; j++) positions[7 * j +: 7] = data_position(j);
    return positions;
  endfunction

  localparam logic [447:0] POSITION = data_positions();

  // The data bits are XORed in groups of equal position bits 6:3 and of
  // equal bits 2:0. Each check bit is then the XOR of at most four groups,
  // so the trees share their first level.
  function automatic logic [16:0] position_groups(input logic [63:0] data);
    logic [8:0] high;
    logic [7:0] low;
    logic [6:0] position;
    high = '0;
    low  = '0;
    for (int j = 0; j < 64; j++) begin
      position = POSITION[7 * j +: 7];
      high[position[6:3]] = high[position[6:3]] ^ data[j];
      low[position[2:0]]  = low[position[2:0]] ^ data[j];
    end
    return {high, low};
  endfunction

  function automatic logic [6:0] group_check(input logic [16:0] groups);
    logic [6:0] check;
    check = '0;
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 3; i++)
        if ((b >> i) % 2 == 1) check[i] = check[i] ^ groups[b];
    for (int a = 0; a < 9; a++)
      for (int i = 0; i < 4; i++)
        if ((a >> i) % 2 == 1) check[3 + i] = check[3 + i] ^ groups[8 + a];
    return check;
  endfunction

  function automatic logic [6:0] check_bits(input logic [63:0] data);
    return group_check(position_groups(data));
  endfunction

  // The overall parity bit makes the XOR of all 72 bits zero. The high
  // groups hold every data bit once.
  function automatic logic [71:0] secded_encode(input logic [63:0] data);
    logic [16:0] groups;
    logic [6:0]  check;
    groups = position_groups(data);
    check  = group_check(groups);
    return {^groups[16:8] ^ ^check, check, data};
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } decoded_t;

  // {overall parity, syndrome} from the stored check bits and the groups of
  // the stored data bits
  function automatic logic [7:0] group_syndrome(input logic [7:0] check, input logic [16:0] groups);
    return {^groups[16:8] ^ ^check, check[6:0] ^ group_check(groups)};
  endfunction

  function automatic logic [7:0] secded_syndrome(input logic [71:0] word);
    return group_syndrome(word[71:64], position_groups(word[63:0]));
  endfunction

  // A single error in a check bit is counted as corrected and leaves the data alone.
  // The syndrome is decoded in two halves, with the parity in the upper one,
  // so each data bit and each half-decode output takes one LUT4.
  function automatic decoded_t secded_correct(input logic [71:0] word, input logic [7:0] check);
    decoded_t    result;
    logic [6:0]  syndrome, position;
    logic        parity;
    logic [7:0]  high;
    logic [15:0] low;
    logic [63:0] data;
    {parity, syndrome} = check;
    for (int h = 0; h < 8; h++)  high[h] = parity && syndrome[6:4] == 3'(h);
    for (int l = 0; l < 16; l++) low[l]  = syndrome[3:0] == 4'(l);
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
