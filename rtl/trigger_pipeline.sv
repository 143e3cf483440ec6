// Strip pipeline from the frame store read to the output buffer write.
//
// Conditioning, cluster finding, sorting and framing each take a fixed number
// of cycles, and each passes a crossing on with a strobe. The crossing number,
// valid bit and label of every crossing read wait in a small queue and leave it
// when the sorter hands that crossing to the framer, so they meet their
// clusters without this module knowing the unit latencies.
module trigger_pipeline (
  input  logic              clk,
  input  logic              rst,

  // Frame store read
  input  logic              read_strobe,
  input  logic [63:0][5:0]  raw,
  input  logic [31:0]       lane_error,
  input  logic [3:0]        read_label,

  // Crossing control, one cycle after read_strobe
  input  logic [6:0]        crossing_number,
  input  logic              crossing_valid,

  // Configuration
  input  logic [63:0][5:0]  pedestal,
  input  logic [63:0][7:0]  gain,
  input  logic [3:0][9:0]   threshold,
  input  logic [63:0]       strip_disable,
  input  logic              cm_enable,

  // Output buffer write
  output logic              word_strobe,
  output logic [83:0]       trigger_word,
  output logic [3:0]        word_label,
  output logic              word_valid,

  // Readout taps
  output logic              shaped_strobe,
  output logic [63:0][9:0]  shaped,
  output logic [63:0][9:0]  hit,
  output logic              record_strobe,
  output logic [15:0][31:0] record,
  output logic [5:0]        record_total
);

  // Lane errors to strips
  logic [63:0] strip_error;

  for (genvar l = 0; l < 32; l++) begin : g_strip_error
    assign strip_error[2*l]   = lane_error[l];
    assign strip_error[2*l+1] = lane_error[l];
  end

  // Conditioning
  logic             conditioned_strobe;
  logic [63:0][9:0] hit_charge;
  logic [63:0]      hit_flag;

  strip_conditioning conditioning (
    .clk,
    .rst,
    .in_strobe     (read_strobe),
    .raw,
    .strip_error,
    .pedestal,
    .gain,
    .threshold,
    .strip_disable,
    .cm_enable,
    .out_strobe    (conditioned_strobe),
    .hit_charge,
    .hit           (hit_flag),
    .shaped
  );

  // Cluster finding
  logic              found_strobe;
  logic [15:0]       cluster_valid;
  logic [15:0][5:0]  cluster_first;
  logic [15:0][6:0]  cluster_width;
  logic [15:0][15:0] cluster_charge;
  logic [15:0][20:0] cluster_moment;
  logic [5:0]        cluster_total;
  logic              overflow;

  cluster_finder finder (
    .clk,
    .rst,
    .in_strobe (conditioned_strobe),
    .hit_charge,
    .hit       (hit_flag),
    .out_strobe(found_strobe),
    .cluster_valid,
    .cluster_first,
    .cluster_width,
    .cluster_charge,
    .cluster_moment,
    .cluster_total,
    .overflow
  );

  // Sort
  logic              sorted_strobe;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]       sorted_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0][31:0] sorted_record;
  logic [2:0][19:0]  best_field;
  logic [5:0]        sorted_total;
  logic              sorted_overflow;

  cluster_sorter sorter (
    .clk,
    .rst,
    .in_strobe        (found_strobe),
    .cluster_valid,
    .cluster_first,
    .cluster_width,
    .cluster_charge,
    .cluster_moment,
    .cluster_total,
    .overflow,
    .out_strobe       (sorted_strobe),
    .sorted_valid,
    .sorted_record,
    .best_field,
    .cluster_total_out(sorted_total),
    .overflow_out     (sorted_overflow)
  );

  // Crossing queue, written one cycle after each read and read at the sorter output
  localparam int QUEUE_DEPTH = 16;

  logic              push;
  logic [3:0]        write_pointer, read_pointer;
  logic [11:0]       queue [QUEUE_DEPTH];
  logic [11:0]       queue_head;
  logic              queue_empty;

  always_ff @(posedge clk)
    if (rst) push <= 1'b0;
    else     push <= read_strobe;

  always_ff @(posedge clk)
    if (push) queue[write_pointer] <= {read_label, crossing_valid, crossing_number};

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 4'd1;
      if (sorted_strobe && !queue_empty) read_pointer <= read_pointer + 4'd1;
    end

  assign queue_empty = write_pointer == read_pointer;

  // The head is read a cycle ahead into a register, which keeps the queue
  // memory out of the framer's CRC cycle. An entry is written about 27 cycles
  // before the sorter asks for it, and the pointer moves at most once a crossing.
  always_ff @(posedge clk)
    if (rst) queue_head <= '0;
    else     queue_head <= queue_empty ? 12'd0 : queue[read_pointer];

  // Framing
  logic        framer_valid;
  logic [6:0]  framer_number;
  logic [3:0]  framer_label;

  assign framer_valid  = queue_head[7];
  assign framer_number = queue_head[6:0];

  always_ff @(posedge clk)
    if (sorted_strobe) framer_label <= queue_head[11:8];

  trigger_framer framer (
    .clk,
    .rst,
    .in_strobe      (sorted_strobe),
    .best_field,
    .cluster_total  (sorted_total),
    .overflow       (sorted_overflow),
    .crossing_number(framer_number),
    .word_valid     (framer_valid),
    .out_strobe     (word_strobe),
    .trigger_word
  );

  // The framer takes less than a crossing, so its label is still held when
  // it writes the output buffer.
  assign word_label = framer_label;
  assign word_valid = trigger_word[83];

  // Readout taps
  assign shaped_strobe = conditioned_strobe;
  assign hit           = hit_charge;
  assign record_strobe = sorted_strobe;
  assign record        = sorted_record;
  assign record_total  = sorted_total;

endmodule
