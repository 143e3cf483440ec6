// One group of latency pipeline words, each in its own 1Kx72 SECDED memory.
//
// A crossing's words are encoded a third at a time over the three cycles
// after write_strobe, so the group needs only a third of the encoders.
// Reading works the same way: the memories of third k are read in the
// (k+1)-th cycle after read_strobe, and a third of the words is decoded in
// each cycle after that. read_data holds words PER*k to PER*k+PER-1 in the
// (k+6)-th cycle after read_strobe. Encoder and decoder e serve words e,
// PER+e and 2*PER+e, which form one memory group.
module readout_pipeline
  import readout_pkg::*;
#(
  parameter int WORDS = 6,
  localparam int PER  = (WORDS + 2) / 3
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   write_strobe,
  input  logic [WORDS-1:0][63:0] write_data,
  input  logic [9:0]             write_address,

  input  logic                   inject_armed,
  input  logic [4:0]             inject_word,
  input  logic [63:0]            inject_flip,
  input  logic [7:0]             inject_check,
  output logic                   inject_done,

  input  logic                   read_strobe,
  input  logic [9:0]             read_address,
  output logic [PER-1:0][63:0]   read_data,
  output logic [PER-1:0]         corrected,
  output logic [PER-1:0]         uncorrectable
);

  // Write side. Each third sits in its own register that is zero outside its
  // cycle (a synchronous reset of the flip-flop), so an encoder takes a plain
  // OR of the three instead of a multiplexer.
  logic [2:0]             write_phase, next_phase;
  logic [9:0]             held_address;
  logic [PER-1:0][63:0]   first, held_second, second, held_third, third;

  always_ff @(posedge clk)
    if (rst) write_phase <= '0;
    else     write_phase <= {write_phase[1:0], write_strobe};

  assign next_phase = {write_phase[1:0], write_strobe};

  for (genvar e = 0; e < PER; e++) begin : g_third
    always_ff @(posedge clk) begin
      first[e] <= write_strobe ? write_data[e] : '0;
      if (write_strobe) begin
        held_second[e] <= PER + e < WORDS ? write_data[(PER + e) % WORDS] : '0;
        held_third[e]  <= 2 * PER + e < WORDS ? write_data[(2 * PER + e) % WORDS] : '0;
      end
      second[e] <= write_phase[0] ? held_second[e] : '0;
      third[e]  <= write_phase[1] ? held_third[e] : '0;
    end
  end

  always_ff @(posedge clk)
    if (write_strobe) held_address <= write_address;

  // Error injection. The chosen data bits are flipped ahead of the encoder, and
  // the check bits are then corrected by inject_check, the code of the flipped
  // data bits XOR the chosen check bits. fired stops a second flip before the
  // armed bit has been cleared. It is set a cycle after the flip is chosen,
  // which is early enough because a word comes round again only three cycles
  // later.
  logic [2:0][PER-1:0] inject_hit;
  logic [PER-1:0]      injecting, flipped, flipped_q;
  logic [PER-1:0][63:0] flip;
  logic                fired;

  always_ff @(posedge clk)
    if (rst || !inject_armed) fired <= 1'b0;
    else if (|flipped)        fired <= 1'b1;

  for (genvar k = 0; k < 3; k++) begin : g_inject_phase
    for (genvar e = 0; e < PER; e++) begin : g_inject_slot
      always_ff @(posedge clk)
        inject_hit[k][e] <= inject_armed && !fired && inject_word == 5'(PER * k + e)
                            && PER * k + e < WORDS;
    end
  end

  // Taken from the registered flip, because injecting fans out to every
  // encoder's flip register and the OR would sit far from all of them
  always_ff @(posedge clk)
    if (rst) inject_done <= 1'b0;
    else     inject_done <= |flipped;

  // Encoders, with the selected word registered before the check bits
  logic [PER-1:0][71:0] codeword;

  for (genvar e = 0; e < PER; e++) begin : g_encoder
    logic [63:0] data_q;

    assign injecting[e] = |(next_phase & {inject_hit[2][e], inject_hit[1][e], inject_hit[0][e]});

    always_ff @(posedge clk) begin
      flip[e]      <= injecting[e] ? inject_flip : '0;
      flipped[e]   <= injecting[e];
      data_q       <= (first[e] | second[e] | third[e]) ^ flip[e];
      flipped_q[e] <= flipped[e];
    end

    assign codeword[e] = secded_encode(data_q) ^ {flipped_q[e] ? inject_check : 8'd0, 64'd0};
  end

  // Codewords are registered before the memories, so a third is written
  // two cycles after its write_phase
  logic [PER-1:0][71:0] codeword_q;
  logic [9:0]           selected_address;
  logic [2:0]           selected_phase;

  always_ff @(posedge clk) begin
    codeword_q       <= codeword;
    selected_address <= held_address;
  end

  always_ff @(posedge clk)
    if (rst) selected_phase <= '0;
    else     selected_phase <= write_phase;

  // Memories and read side. Each third is read in its own cycle, and the
  // other memories' output registers are cleared, so the decoders take an OR
  // of the outputs instead of a multiplexer. A word is in the block's output
  // register two cycles after its read, for exactly one cycle.
  logic [WORDS-1:0][71:0] stored;
  logic [3:0]             read_delay;
  logic [4:0]             read_phase;
  logic                   clear;

  assign read_phase = {read_delay, read_strobe};

  always_ff @(posedge clk) begin
    clear <= rst;
    if (rst) read_delay <= '0;
    else     read_delay <= {read_delay[2:0], read_strobe};
  end

  // Addresses and controls are registered once more in every memory group
  // and for every word. Yosys would merge the equal copies into one
  // flip-flop driving EBRs all over the die, so each copy is kept.
  logic [PER-1:0][9:0] group_write_address, group_read_address;

  for (genvar e = 0; e < PER; e++) begin : g_group
    (* keep *)
    always_ff @(posedge clk) begin
      group_write_address[e] <= selected_address;
      if (read_strobe) group_read_address[e] <= read_address;
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic write_enable, read_enable, read_hold, read_clear;

    (* keep *)
    always_ff @(posedge clk) begin
      write_enable <= !rst && selected_phase[w / PER];
      read_enable  <= read_phase[w / PER];
      read_hold    <= read_phase[w / PER + 1];
      read_clear   <= clear || read_phase[w / PER + 2];
    end

    readout_ram #(.WIDTH(72), .ADDRESS_BITS(10)) memory (
      .clk,
      .write_enable,
      .write_address (group_write_address[w % PER]),
      .write_data    (codeword_q[w % PER]),
      .read_enable,
      .read_hold,
      .read_clear,
      .read_address  (group_read_address[w % PER]),
      .read_data     (stored[w])
    );
  end

  // Decoding takes three cycles: the OR of the outputs, the position groups
  // of the syndrome, and then the rest of the syndrome with the correction.
  // The OR has a cycle of its own because the three memories can lie apart.
  for (genvar e = 0; e < PER; e++) begin : g_decoder
    logic [71:0] word, word_q, checked_word;
    logic [16:0] groups_q;
    decoded_t    decoded;

    always_comb begin
      word = stored[e];
      if (PER + e < WORDS)     word = word | stored[(PER + e) % WORDS];
      if (2 * PER + e < WORDS) word = word | stored[(2 * PER + e) % WORDS];
    end

    always_ff @(posedge clk) begin
      word_q       <= word;
      checked_word <= word_q;
      groups_q     <= position_groups(word_q[63:0]);
    end

    assign decoded = secded_correct(checked_word, group_syndrome(checked_word[71:64], groups_q));

    always_ff @(posedge clk) begin
      read_data[e]     <= decoded.data;
      corrected[e]     <= decoded.corrected;
      uncorrectable[e] <= decoded.uncorrectable;
    end
  end

endmodule

/* verilator lint_off DECLFILENAME */
// Block RAM of the readout, written on port A and read on port B, with the
// DP16KD output register in use. Yosys never sets REGMODE, so the blocks are
// instantiated here. A read_enable in cycle t brings the word into the
// block's latch, and read_hold in cycle t + 1 moves it into the output
// register, where it holds until read_clear or the next read_hold.
// Depths of 1024 use the 1Kx18 mode and depths of 512 the 512x36 mode.
module readout_ram #(
  parameter int WIDTH = 72,
  parameter int ADDRESS_BITS = 10,
  localparam int BLOCK_WIDTH = ADDRESS_BITS == 10 ? 18 : 36,
  localparam int BLOCKS = (WIDTH + BLOCK_WIDTH - 1) / BLOCK_WIDTH
) (
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    read_enable,
  input  logic                    read_hold,
  input  logic                    read_clear,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  logic [BLOCKS*BLOCK_WIDTH-1:0] padded_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BLOCKS*BLOCK_WIDTH-1:0] padded_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]                   port_a_address, port_b_address;

  assign padded_data = (BLOCKS * BLOCK_WIDTH)'(write_data);
  assign read_data   = padded_read[WIDTH-1:0];

  // Byte enables sit in the low address bits of the write port
  if (ADDRESS_BITS == 10) begin : g_narrow
    assign port_a_address = {write_address, 4'b0011};
    assign port_b_address = {read_address, 4'b0000};
  end else begin : g_wide
    assign port_a_address = {write_address, 5'b01111};
    assign port_b_address = {read_address, 5'b00000};
  end

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    logic [35:0] data_in;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] data_out;
    logic [17:0] port_a_out;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [17:0] port_b_out;

    if (BLOCK_WIDTH == 18) begin : g_port_a
      assign data_in = {18'd0, padded_data[18 * b +: 18]};
    end else begin : g_port_ab
      assign data_in = padded_data[36 * b +: 36];
    end

    // In the 36-bit mode the read word comes out as {DOB, DOA}. Both ports
    // get the output register settings and controls, because DOA then
    // carries read data.
    assign data_out = BLOCK_WIDTH == 18 ? {18'd0, port_b_out} : {port_b_out, port_a_out};
    assign padded_read[BLOCK_WIDTH * b +: BLOCK_WIDTH] = data_out[BLOCK_WIDTH-1:0];

    DP16KD #(
      .DATA_WIDTH_A        (BLOCK_WIDTH),
      .DATA_WIDTH_B        (BLOCK_WIDTH),
      .REGMODE_A           ("OUTREG"),
      .REGMODE_B           ("OUTREG"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_A          ("0b000"),
      .CSDECODE_B          ("0b000"),
      .WRITEMODE_A         ("NORMAL"),
      .WRITEMODE_B         ("NORMAL"),
      .GSR                 ("DISABLED")
    ) block (
      .CLKA(clk), .CEA(write_enable), .OCEA(read_hold), .WEA(1'b1), .RSTA(read_clear),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA0 (port_a_address[0]),
      .ADA1 (port_a_address[1]),
      .ADA2 (port_a_address[2]),
      .ADA3 (port_a_address[3]),
      .ADA4 (port_a_address[4]),
      .ADA5 (port_a_address[5]),
      .ADA6 (port_a_address[6]),
      .ADA7 (port_a_address[7]),
      .ADA8 (port_a_address[8]),
      .ADA9 (port_a_address[9]),
      .ADA10(port_a_address[10]),
      .ADA11(port_a_address[11]),
      .ADA12(port_a_address[12]),
      .ADA13(port_a_address[13]),
      .DIA0 (data_in[0]),
      .DIA1 (data_in[1]),
      .DIA2 (data_in[2]),
      .DIA3 (data_in[3]),
      .DIA4 (data_in[4]),
      .DIA5 (data_in[5]),
      .DIA6 (data_in[6]),
      .DIA7 (data_in[7]),
      .DIA8 (data_in[8]),
      .DIA9 (data_in[9]),
      .DIA10(data_in[10]),
      .DIA11(data_in[11]),
      .DIA12(data_in[12]),
      .DIA13(data_in[13]),
      .DIA14(data_in[14]),
      .DIA15(data_in[15]),
      .DIA16(data_in[16]),
      .DIA17(data_in[17]),
      .CLKB(clk), .CEB(read_enable), .OCEB(read_hold), .WEB(1'b0), .RSTB(read_clear),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB0 (port_b_address[0]),
      .ADB1 (port_b_address[1]),
      .ADB2 (port_b_address[2]),
      .ADB3 (port_b_address[3]),
      .ADB4 (port_b_address[4]),
      .ADB5 (port_b_address[5]),
      .ADB6 (port_b_address[6]),
      .ADB7 (port_b_address[7]),
      .ADB8 (port_b_address[8]),
      .ADB9 (port_b_address[9]),
      .ADB10(port_b_address[10]),
      .ADB11(port_b_address[11]),
      .ADB12(port_b_address[12]),
      .ADB13(port_b_address[13]),
      .DIB0 (data_in[18]),
      .DIB1 (data_in[19]),
      .DIB2 (data_in[20]),
      .DIB3 (data_in[21]),
      .DIB4 (data_in[22]),
      .DIB5 (data_in[23]),
      .DIB6 (data_in[24]),
      .DIB7 (data_in[25]),
      .DIB8 (data_in[26]),
      .DIB9 (data_in[27]),
      .DIB10(data_in[28]),
      .DIB11(data_in[29]),
      .DIB12(data_in[30]),
      .DIB13(data_in[31]),
      .DIB14(data_in[32]),
      .DIB15(data_in[33]),
      .DIB16(data_in[34]),
      .DIB17(data_in[35]),
      .DOA0 (port_a_out[0]),
      .DOA1 (port_a_out[1]),
      .DOA2 (port_a_out[2]),
      .DOA3 (port_a_out[3]),
      .DOA4 (port_a_out[4]),
      .DOA5 (port_a_out[5]),
      .DOA6 (port_a_out[6]),
      .DOA7 (port_a_out[7]),
      .DOA8 (port_a_out[8]),
      .DOA9 (port_a_out[9]),
      .DOA10(port_a_out[10]),
      .DOA11(port_a_out[11]),
      .DOA12(port_a_out[12]),
      .DOA13(port_a_out[13]),
      .DOA14(port_a_out[14]),
      .DOA15(port_a_out[15]),
      .DOA16(port_a_out[16]),
      .DOA17(port_a_out[17]),
      .DOB0 (port_b_out[0]),
      .DOB1 (port_b_out[1]),
      .DOB2 (port_b_out[2]),
      .DOB3 (port_b_out[3]),
      .DOB4 (port_b_out[4]),
      .DOB5 (port_b_out[5]),
      .DOB6 (port_b_out[6]),
      .DOB7 (port_b_out[7]),
      .DOB8 (port_b_out[8]),
      .DOB9 (port_b_out[9]),
      .DOB10(port_b_out[10]),
      .DOB11(port_b_out[11]),
      .DOB12(port_b_out[12]),
      .DOB13(port_b_out[13]),
      .DOB14(port_b_out[14]),
      .DOB15(port_b_out[15]),
      .DOB16(port_b_out[16]),
      .DOB17(port_b_out[17])
    );
  end

endmodule
/* verilator lint_on DECLFILENAME */

// Port list of the block RAM for Yosys and for lint, which read the design
// without the ECP5 cell models. Simulations put sim/primitives/DP16KD.v ahead
// of the RTL, and Verilator keeps the first definition it reads. Icarus
// refuses a second definition, so it never sees this one.
`ifndef __ICARUS__
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
  input  DIA5, DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8,
  input  ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA,
  input  RSTA, CSA2, CSA1, CSA0, DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10,
  input  DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, ADB13, ADB12,
  input  ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
  output DOA5, DOA4, DOA3, DOA2, DOA1, DOA0, DOB17, DOB16, DOB15, DOB14, DOB13, DOB12,
  output DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
`endif
