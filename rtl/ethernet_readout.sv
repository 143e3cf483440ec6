// Readout records taken whole into one of two slots, so a datagram never waits for a word
module ethernet_readout (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] record_data,
  input  logic        record_valid,
  input  logic        record_last,
  output logic        record_ready,

  output logic        slot_ready,
  output logic [9:0]  slot_words,
  output logic [31:0] slot_event,
  input  logic [8:0]  slot_address,
  output logic [31:0] slot_word,
  input  logic        slot_sent
);

  logic [31:0] words [1024];
  logic        load_slot, send_slot;
  logic [1:0]  full;
  logic [9:0]  load_count;
  logic [9:0]  count [2];
  logic [31:0] event_number [2];
  logic        take;

  assign record_ready = !rst && !full[load_slot];
  assign take         = record_valid && record_ready;

  // A record longer than a slot keeps its first 512 words
  always_ff @(posedge clk)
    if (take && !load_count[9]) words[{load_slot, load_count[8:0]}] <= record_data;

  always_ff @(posedge clk)
    slot_word <= words[{send_slot, slot_address}];

  always_ff @(posedge clk)
    if (rst) begin
      load_slot  <= 1'b0;
      send_slot  <= 1'b0;
      full       <= '0;
      load_count <= '0;
    end else begin
      if (take) begin
        if (load_count == 10'd1) event_number[load_slot] <= record_data;
        if (!load_count[9]) load_count <= load_count + 10'd1;
        if (record_last) begin
          full[load_slot]  <= 1'b1;
          count[load_slot] <= load_count[9] ? 10'd512 : load_count + 10'd1;
          load_slot        <= !load_slot;
          load_count       <= '0;
        end
      end

      if (slot_sent) begin
        full[send_slot] <= 1'b0;
        send_slot       <= !send_slot;
      end
    end

  assign slot_ready = full[send_slot];
  assign slot_words = count[send_slot];
  assign slot_event = event_number[send_slot];

endmodule
