// One group of latency pipeline words, each in its own 1Kx72 SECDED memory.
//
// A crossing's words are encoded a third at a time over the three cycles
// after write_strobe, so the group needs only a third of the encoders.
// Reading works the same way: every memory is read in the read_strobe cycle,
// and in each of the three cycles after it a third of the words is decoded.
// read_data holds words PER*k to PER*k+PER-1 in the (k+5)-th cycle after
// read_strobe.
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

  always_ff @(posedge clk)
    if (rst) inject_done <= 1'b0;
    else     inject_done <= |injecting;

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

    assign codeword[e] = {{^(data_q & OVERALL_MASK), check_bits(data_q)} ^ (flipped_q[e] ? inject_check : 8'd0), data_q};
  end

  // Codewords are registered before the memories, so a third is written
  // two cycles after its write_phase
  logic [PER-1:0][71:0] codeword_q;
  logic [9:0]           selected_address, write_address_q;
  logic [2:0]           selected_phase, write_phase_q;

  always_ff @(posedge clk) begin
    codeword_q       <= codeword;
    selected_address <= held_address;
    write_address_q  <= selected_address;
  end

  always_ff @(posedge clk)
    if (rst) begin
      selected_phase <= '0;
      write_phase_q  <= '0;
    end else begin
      selected_phase <= write_phase;
      write_phase_q  <= selected_phase;
    end

  // Memories and read side. Each third is read in its own cycle and the
  // other memories' output registers are held at zero, so the decoders take
  // an OR of the outputs instead of a multiplexer. The EBR output takes over
  // 4 ns after the clock, so it goes straight into a fabric register.
  logic [WORDS-1:0][71:0] stored, stored_q;
  logic [2:0]             read_phase;
  logic [1:0]             read_delay;

  assign read_phase = {read_delay, read_strobe};

  always_ff @(posedge clk)
    if (rst) read_delay <= '0;
    else     read_delay <= {read_delay[0], read_strobe};

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    (* no_rw_check *) logic [71:0] memory [1024];

    always_ff @(posedge clk)
      if (write_phase_q[w / PER]) memory[write_address_q] <= codeword_q[w % PER];

    always_ff @(posedge clk)
      if (!read_phase[w / PER]) stored[w] <= '0;
      else                      stored[w] <= memory[read_address];

    always_ff @(posedge clk) stored_q[w] <= stored[w];
  end

  // Decoding takes three cycles: the OR of the outputs, the syndrome and
  // then the correction
  for (genvar e = 0; e < PER; e++) begin : g_decoder
    logic [71:0] word, word_q, checked_word;
    logic [7:0]  check_q;
    decoded_t    decoded;

    always_comb begin
      word = stored_q[e];
      if (PER + e < WORDS)     word = word | stored_q[(PER + e) % WORDS];
      if (2 * PER + e < WORDS) word = word | stored_q[(2 * PER + e) % WORDS];
    end

    always_ff @(posedge clk) begin
      word_q       <= word;
      checked_word <= word_q;
      check_q      <= secded_syndrome(word_q);
    end

    assign decoded = secded_correct(checked_word, check_q);

    always_ff @(posedge clk) begin
      read_data[e]     <= decoded.data;
      corrected[e]     <= decoded.corrected;
      uncorrectable[e] <= decoded.uncorrectable;
    end
  end

endmodule
