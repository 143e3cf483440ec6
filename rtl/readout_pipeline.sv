// One group of latency pipeline words, each in its own 1Kx72 SECDED memory.
//
// A crossing's words are taken in the write_strobe cycle and encoded a third
// at a time over the next three cycles, so the group needs only a third of the
// encoders. Reading works the same way: every memory is read in the
// read_strobe cycle, and in each of the three cycles after it a third of the
// words is decoded. read_data holds words PER*k to PER*k+PER-1 in the
// (k+5)-th cycle after read_strobe.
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
  input  logic [71:0]            inject_mask,
  output logic                   inject_done,

  input  logic                   read_strobe,
  input  logic [9:0]             read_address,
  output logic [PER-1:0][63:0]   read_data,
  output logic [PER-1:0]         corrected,
  output logic [PER-1:0]         uncorrectable
);

  // Write side
  logic [WORDS-1:0][63:0] held;
  logic [9:0]             held_address;
  logic [2:0]             write_phase;

  always_ff @(posedge clk)
    if (write_strobe) begin
      held         <= write_data;
      held_address <= write_address;
    end

  always_ff @(posedge clk)
    if (rst) write_phase <= '0;
    else     write_phase <= {write_phase[1:0], write_strobe};

  logic [PER-1:0][71:0] codeword;
  logic [PER-1:0]       injected;
  logic [2:0][PER-1:0]  inject_hit;
  logic                 fired;

  // The word compare is registered ahead of the write, and fired stops a
  // second flip before the armed bit has been cleared. A word comes round
  // again only three cycles after its flip, when fired is already set.
  always_ff @(posedge clk)
    if (rst || !inject_armed) fired <= 1'b0;
    else if (|injected)       fired <= 1'b1;

  for (genvar k = 0; k < 3; k++) begin : g_inject_phase
    for (genvar e = 0; e < PER; e++) begin : g_inject_slot
      always_ff @(posedge clk)
        inject_hit[k][e] <= inject_armed && !fired && inject_word == 5'(PER * k + e)
                            && PER * k + e < WORDS;
    end
  end

  // The selected word is registered before its encoder
  for (genvar e = 0; e < PER; e++) begin : g_encoder
    logic [63:0] data, data_q;
    logic        injected_q;

    always_comb begin
      data = held[e];
      if (write_phase[1])      data = held[(PER + e) % WORDS];
      else if (write_phase[2]) data = held[(2 * PER + e) % WORDS];
    end

    assign injected[e] = |(write_phase & {inject_hit[2][e], inject_hit[1][e], inject_hit[0][e]});

    always_ff @(posedge clk) begin
      data_q     <= data;
      injected_q <= injected[e];
    end

    assign codeword[e] = secded_encode(data_q) ^ (injected_q ? inject_mask : 72'd0);
  end

  always_ff @(posedge clk)
    if (rst) inject_done <= 1'b0;
    else     inject_done <= |injected;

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
