// Behavioural model of the ECP5 DP16KD block RAM, for simulation only
//
// Ports and parameters are those of the Yosys ECP5 cell library. The 18 Kbit
// array is held as 1024 words of 18 bits. A narrower port addresses it through
// AD[13:4] and the low address bits, and in the 1, 2 and 4 bit modes it uses
// the eight data bits of each half word, not bits 8 and 17. In the 18 bit mode
// AD[1:0] are the byte write enables. With both widths at 36 the block is a
// 512 x 36 simple dual-port memory: port A writes {DIB, DIA} with the byte
// enables on AD[3:0], and port B reads onto {DOB, DOA}.
//
// Assumed here: the array starts at the INITVAL contents and the outputs at
// zero, a reset clears the output latch and register but not a write, and a
// sync reset acts whether or not the port is enabled. GSR and the multiplexer
// parameters other than CLKAMUX and CLKBMUX are ignored, and 36 paired with
// another width stops the simulation.
`timescale 1ns / 1ps
module DP16KD (
  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter WID = 0;
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter INITVAL_00 = 320'h0, INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0, INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0, INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0, INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0, INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0, INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0, INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0, INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0, INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0, INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0, INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0, INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0, INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0, INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0, INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0, INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0;
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0;
  input CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0;
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0;
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0;
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0;
  input CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0;
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0;

  // Modes
  localparam WIDE = DATA_WIDTH_A == 36;
  initial
    if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);

  // Bus views of the bit ports
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0] select_a = {CSA2, CSA1, CSA0};
  wire [2:0] select_b = {CSB2, CSB1, CSB0};
  reg [17:0] latch_a, register_a;
  reg [35:0] latch_b, register_b;
  wire [17:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    WIDE ? out_b[17:0] : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    WIDE ? out_b[35:18] : out_b[17:0];

  // Clock inversion
  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  // Array and initial contents. Both ports write it, as the block does.
  /* verilator lint_off MULTIDRIVEN */
  reg [17:0] memory [0:1023];
  /* verilator lint_on MULTIDRIVEN */
  localparam [64 * 320 - 1:0] INITIAL_VALUE = {
      INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C,
      INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
      INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34,
      INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
      INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C,
      INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
      INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24,
      INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
      INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C,
      INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
      INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14,
      INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
      INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C,
      INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
      INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04,
      INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
  integer word;
  initial begin
    for (word = 0; word < 1024; word = word + 1)
      memory[word] = INITIAL_VALUE[word * 20 +: 18];
    latch_a = 18'd0;
    latch_b = 36'd0;
    register_a = 18'd0;
    register_b = 36'd0;
  end

  // CSDECODE is a string such as "0b101"
  function [2:0] decode;
    input [8 * 5 - 1:0] text;
    begin
      decode = {text[16], text[8], text[0]};
    end
  endfunction

  // Bit position of a narrow word within its 18-bit array word
  function integer position;
    input integer width;
    input [13:0] address;
    integer low;
    begin
      case (width)
        18: position = 0;
        9: position = 9 * address[3];
        default: begin
          low = (address % 16) / width * width;
          position = 9 * (low / 8) + low % 8;
        end
      endcase
    end
  endfunction

  function [17:0] width_mask;
    input integer width;
    begin
      width_mask = (18'd1 << width) - 18'd1;
    end
  endfunction

  // Port A: read and write, or the write port of the 36-bit mode
  wire enable_a = CEA && select_a == decode(CSDECODE_A);
  wire reset_now_a = RESETMODE == "ASYNC" && RSTA;
  wire [9:0] word_a = address_a[13:4];
  wire [9:0] wide_word_a = {address_a[13:5], 1'b0};
  wire [17:0] read_a = (memory[word_a] >> position(DATA_WIDTH_A, address_a)) & width_mask(DATA_WIDTH_A);
  reg [17:0] write_mask_a;
  always @* begin
    if (DATA_WIDTH_A >= 18)
      write_mask_a = {{9{address_a[1]}}, {9{address_a[0]}}};
    else
      write_mask_a = width_mask(DATA_WIDTH_A) << position(DATA_WIDTH_A, address_a);
  end

  always @(posedge clock_a)
    if (enable_a && WEA) begin
      if (WIDE) begin
        memory[wide_word_a] <= (memory[wide_word_a] & ~write_mask_a) | (data_in_a & write_mask_a);
        memory[wide_word_a + 1] <= (memory[wide_word_a + 1] & ~{{9{address_a[3]}}, {9{address_a[2]}}}) |
                                   (data_in_b & {{9{address_a[3]}}, {9{address_a[2]}}});
      end else begin
        memory[word_a] <= (memory[word_a] & ~write_mask_a) |
                          ((data_in_a << position(DATA_WIDTH_A, address_a)) & write_mask_a);
      end
    end

  always @(posedge clock_a or posedge reset_now_a) begin
    if (reset_now_a || RSTA) begin
      latch_a <= 18'd0;
      register_a <= 18'd0;
    end else begin
      if (enable_a && !WEA)
        latch_a <= read_a;
      else if (enable_a && WRITEMODE_A == "WRITETHROUGH")
        latch_a <= data_in_a & width_mask(DATA_WIDTH_A);
      else if (enable_a && WRITEMODE_A == "READBEFOREWRITE")
        latch_a <= read_a;
      if (OCEA)
        register_a <= latch_a;
    end
  end

  // Port B: read and write, or the read port of the 36-bit mode
  wire enable_b = CEB && select_b == decode(CSDECODE_B);
  wire reset_now_b = RESETMODE == "ASYNC" && RSTB;
  wire [9:0] word_b = address_b[13:4];
  wire [9:0] wide_word_b = {address_b[13:5], 1'b0};
  wire [17:0] read_b = (memory[word_b] >> position(DATA_WIDTH_B, address_b)) & width_mask(DATA_WIDTH_B);
  wire [35:0] wide_read_b = {memory[wide_word_b + 1], memory[wide_word_b]};
  reg [17:0] write_mask_b;
  always @* begin
    if (DATA_WIDTH_B == 18)
      write_mask_b = {{9{address_b[1]}}, {9{address_b[0]}}};
    else
      write_mask_b = width_mask(DATA_WIDTH_B) << position(DATA_WIDTH_B, address_b);
  end

  always @(posedge clock_b)
    if (enable_b && WEB && !WIDE)
      memory[word_b] <= (memory[word_b] & ~write_mask_b) |
                        ((data_in_b << position(DATA_WIDTH_B, address_b)) & write_mask_b);

  always @(posedge clock_b or posedge reset_now_b) begin
    if (reset_now_b || RSTB) begin
      latch_b <= 36'd0;
      register_b <= 36'd0;
    end else begin
      if (enable_b && WIDE)
        latch_b <= wide_read_b;
      else if (enable_b && !WEB)
        latch_b <= {18'd0, read_b};
      else if (enable_b && WRITEMODE_B == "WRITETHROUGH")
        latch_b <= {18'd0, data_in_b & width_mask(DATA_WIDTH_B)};
      else if (enable_b && WRITEMODE_B == "READBEFOREWRITE")
        latch_b <= {18'd0, read_b};
      if (OCEB)
        register_b <= latch_b;
    end
  end
endmodule
