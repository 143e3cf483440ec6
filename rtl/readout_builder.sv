// Slice, record and descriptor stores and the event builder.
//
// The builder takes one descriptor at a time. It first reads the third row of
// every slice of the window to learn the record length and the event flags,
// sends the event header, and then sends each crossing's block from its three
// slice rows. The record reader copies the crossing's cluster records from the
// record store into the hit FIFO, or the empty-crossing control word when
// there are none, and the builder takes them from there. Overflow records go
// ahead of any waiting event.
module readout_builder
  import readout_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [3:0]                 window_length,

  // Store writes
  input  logic                       slice_write,
  input  logic [8:0]                 slice_write_row,
  input  logic [SLICE_ROW_BITS-1:0]  slice_write_data,
  input  logic                       record_write,
  input  logic [8:0]                 record_write_row,
  input  logic [RECORD_ROW_BITS-1:0] record_write_data,
  input  logic                       descriptor_write,
  input  logic [35:0]                descriptor_data,

  // Overflow
  input  logic                       overflow_pending,
  input  logic [23:0]                overflow_first,
  input  logic [31:0]                overflow_count,
  input  logic [11:0]                overflow_bunch,
  output logic                       overflow_taken,

  // Event finished. Its own slices are those of event_slices, which holds
  // from the event's descriptor to the next one.
  output logic                       event_built,
  output logic [3:0]                 event_slices,

  // Record stream
  output logic                       out_valid,
  output logic [31:0]                out_data,
  output logic                       out_last,
  input  logic                       out_ready
);

  // Stores
  logic                       slice_read, record_read, descriptor_read;
  logic [8:0]                 slice_read_row, record_read_row;
  logic                       slice_read_q, record_read_q;
  logic [8:0]                 slice_address, record_address;
  logic [SLICE_ROW_BITS-1:0]  slice_row_q;
  logic [RECORD_ROW_BITS-1:0] record_row_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]                descriptor_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]                 descriptor_write_pointer, descriptor_read_pointer;

  // Read addresses are registered before the EBRs, which lie far apart, and
  // every store is read through its output register. A row therefore reaches
  // slice_row_q or record_row_q three cycles after its read, and holds there
  // until the next read.
  always_ff @(posedge clk) begin
    slice_read_q   <= slice_read;
    slice_address  <= slice_read_row;
    record_read_q  <= record_read;
    record_address <= record_read_row;
  end

  readout_ram #(.WIDTH(SLICE_ROW_BITS), .ADDRESS_BITS(9)) slice_store (
    .clk,
    .write_enable  (slice_write),
    .write_address (slice_write_row),
    .write_data    (slice_write_data),
    .read_enable   (slice_read_q),
    .read_hold     (1'b1),
    .read_clear    (1'b0),
    .read_address  (slice_address),
    .read_data     (slice_row_q)
  );

  readout_ram #(.WIDTH(RECORD_ROW_BITS), .ADDRESS_BITS(9)) record_store (
    .clk,
    .write_enable  (record_write),
    .write_address (record_write_row),
    .write_data    (record_write_data),
    .read_enable   (record_read_q),
    .read_hold     (1'b1),
    .read_clear    (1'b0),
    .read_address  (record_address),
    .read_data     (record_row_q)
  );

  readout_ram #(.WIDTH(36), .ADDRESS_BITS(9)) descriptor_store (
    .clk,
    .write_enable  (descriptor_write),
    .write_address (descriptor_write_pointer),
    .write_data    (descriptor_data),
    .read_enable   (descriptor_read),
    .read_hold     (1'b1),
    .read_clear    (1'b0),
    .read_address  (descriptor_read_pointer),
    .read_data     (descriptor_q)
  );

  function automatic logic [8:0] slice_base(input logic [7:0] slice);
    return {slice, 1'b0} + 9'(slice);
  endfunction

  // First row of the next slice
  function automatic logic [8:0] next_base(input logic [8:0] base);
    return base == 9'(3 * SLICES - 3) ? 9'd0 : base + 9'd3;
  endfunction

  // Hit FIFO: {control word, last record, record}. The head entry is
  // fetched into a register, so the builder's control starts from flip-flops
  // and not from the LUT RAM read.
  logic [33:0] hit_entries [16];
  logic [4:0]  hit_write_pointer, hit_read_pointer;
  logic        hit_push, hit_pop, hit_empty, hit_fetch;
  logic [33:0] hit_in, hit_head;

  assign hit_fetch = hit_write_pointer != hit_read_pointer && (hit_empty || hit_pop);

  always_ff @(posedge clk)
    if (hit_push) hit_entries[hit_write_pointer[3:0]] <= hit_in;

  always_ff @(posedge clk)
    if (hit_fetch) hit_head <= hit_entries[hit_read_pointer[3:0]];

  always_ff @(posedge clk)
    if (rst) begin
      hit_write_pointer <= '0;
      hit_read_pointer  <= '0;
      hit_empty         <= 1'b1;
    end else begin
      if (hit_push)  hit_write_pointer <= hit_write_pointer + 5'd1;
      if (hit_fetch) hit_read_pointer  <= hit_read_pointer + 5'd1;
      if (hit_fetch)    hit_empty <= 1'b0;
      else if (hit_pop) hit_empty <= 1'b1;
    end

  // Record reader. Each record row is read on its own and its records are
  // pushed straight from record_row_q, which holds until the next read. Row 0
  // carries the status word in slots 0 and 1, so its records start at slot 2.
  typedef enum logic [1:0] {
    READER_IDLE, READER_READ, READER_WAIT, READER_PUSH
  } reader_state_t;

  reader_state_t    reader_state;
  logic             records_request;
  logic [8:0]       records_base;
  logic [4:0]       records_wanted;
  logic [8:0]       reader_row;
  logic [4:0]       reader_left;
  logic [2:0]       reader_slot;
  logic             reader_waited, reader_none, reader_last;
  logic [5:0][31:0] row_records;

  assign row_records     = record_row_q;
  assign record_read     = reader_state == READER_READ;
  assign record_read_row = reader_row;

  assign hit_push = reader_state == READER_PUSH && hit_write_pointer != {!hit_read_pointer[4], hit_read_pointer[3:0]};
  assign hit_in   = reader_none ? {2'b11, 32'd0} : {1'b0, reader_last, row_records[reader_slot]};

  always_ff @(posedge clk)
    if (rst) begin
      reader_state <= READER_IDLE;
    end else begin
      case (reader_state)
        READER_IDLE:
          if (records_request) begin
            reader_row   <= records_base;
            reader_left  <= records_wanted;
            reader_none  <= records_wanted == 5'd0;
            reader_last  <= records_wanted == 5'd1;
            reader_slot  <= 3'd2;
            if (records_wanted == 5'd0) reader_state <= READER_PUSH;
            else                        reader_state <= READER_READ;
          end
        READER_READ: begin
          reader_waited <= 1'b0;
          reader_state  <= READER_WAIT;
        end
        READER_WAIT: begin
          reader_waited <= 1'b1;
          if (reader_waited) reader_state <= READER_PUSH;
        end
        READER_PUSH:
          if (hit_push) begin
            reader_left  <= reader_left - 5'd1;
            reader_last  <= reader_left == 5'd2;
            reader_slot  <= reader_slot + 3'd1;
            if (hit_in[32]) begin
              reader_state <= READER_IDLE;
            end else if (reader_slot == 3'd5) begin
              reader_row   <= reader_row + 9'd1;
              reader_slot  <= '0;
              reader_state <= READER_READ;
            end
          end
        default: reader_state <= READER_IDLE;
      endcase
    end

  // Builder
  typedef enum logic [4:0] {
    BUILD_IDLE, BUILD_DESCRIPTOR_WAIT, BUILD_DESCRIPTOR, BUILD_SCAN_READ, BUILD_SCAN_WAIT,
    BUILD_SCAN_HOLD, BUILD_SCAN_TAKE, BUILD_SCAN_HALVES, BUILD_SCAN_COUNT, BUILD_SCAN_ADD, BUILD_SCAN_SUM, BUILD_HEADER,
    BUILD_LOAD, BUILD_BLOCK, BUILD_SHAPED, BUILD_RAW_FILL, BUILD_RAW_DRAIN, BUILD_RECORDS,
    BUILD_OVERFLOW, BUILD_DONE
  } build_state_t;

  build_state_t     state;
  logic [23:0]      event_number;
  logic [8:0]       first_base, base;
  logic [2:0]       crossing;
  logic [1:0]       word;
  logic [4:0]       shaped_word;
  logic [2:0]       load_step;
  logic [12:0]      event_words;
  logic [3:0]       event_flags;
  logic [31:0]      first_error_count;
  logic [11:0]      accept_bunch;
  logic [7:0][4:0]  crossing_records;
  /* verilator lint_off UNUSEDSIGNAL */
  slice_meta_t      scan_meta, meta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][SLICE_ROW_BITS-1:0] rows;
  logic [127:0]                   third_raw;
  logic [2:0][SLICE_ROW_BITS-1:0] crossing_rows;
  logic             lanes_left;
  logic [95:0]      raw_group;
  logic [3:0]       raw_slots;
  logic [1:0]       drain_word, drain_words;
  logic [31:0]      overflow_words [4];
  logic             last_crossing;
  logic [4:0]       block_records;

  assign scan_meta     = slice_row_q[SLICE_ROW_BITS-1 -: $bits(slice_meta_t)];
  // The shaped samples and crossing fields of the third row are used straight
  // from the store's output register, which holds them until the next slice
  // read in the next crossing's load or the next event's scan. Its raw
  // samples are registered for the 32-way lane select.
  assign crossing_rows = {slice_row_q[SLICE_ROW_BITS-1:128], third_raw, rows};
  assign meta          = crossing_rows[2][SLICE_ROW_BITS-1 -: $bits(slice_meta_t)];

  // The last-crossing flag and the record count of the crossing are
  // registered. Each is one cycle behind crossing, which is never read in
  // the cycle after it changes.
  always_ff @(posedge clk) begin
    last_crossing <= 4'(crossing) + 4'd1 == window_length;
    block_records <= crossing_records[crossing];
  end

  // Slice rows: {shaped 3..0, raw 1..0}, {shaped 7..4, raw 3..2}, {meta, shaped 9..8, raw 5..4}
  logic [383:0]     raw_bits;
  logic [639:0]     shaped_bits;
  logic [639:0]     shaped_stream;
  logic [31:0][11:0] lane_samples;

  assign raw_bits    = {crossing_rows[2][127:0], crossing_rows[1][127:0], crossing_rows[0][127:0]};
  assign shaped_bits = {crossing_rows[2][255:128], crossing_rows[1][383:128], crossing_rows[0][383:128]};

  for (genvar s = 0; s < 64; s++) begin : g_shaped_stream
    assign shaped_stream[639 - 10 * s -: 10] = shaped_bits[10 * s +: 10];
  end

  // Shaped word select in two registered steps. Each bit of the stream
  // belongs to the group of slice store EBRs that holds it (blocks 3-4, 5-6,
  // 7-8 and 9-10), and the word is picked first within every group into
  // shaped_part and then gathered into shaped_next by an OR, because the
  // other groups' parts are zero. The index shaped_pick runs two words ahead
  // of shaped_word.
  localparam int SHAPED_GROUPS = 4;

  function automatic int shaped_group(input int position);
    int offset, row_bit;
    offset  = 639 - position;
    row_bit = 128 + (10 * (offset / 10) + 9 - offset % 10) % 256;
    return (row_bit / 36 - 3) / 2;
  endfunction

  logic [SHAPED_GROUPS-1:0][31:0] shaped_part, part_pick;
  logic [31:0]                    shaped_next, shaped_gathered;
  logic [4:0]                     shaped_pick;
  logic                           shaped_advance;

  for (genvar g = 0; g < SHAPED_GROUPS; g++) begin : g_shaped_group
    logic [639:0] group_stream;

    for (genvar p = 0; p < 640; p++) begin : g_bit
      assign group_stream[p] = shaped_group(p) == g ? shaped_stream[p] : 1'b0;
    end

    always_comb begin
      part_pick[g] = '0;
      for (int i = 0; i < 20; i++)
        if (shaped_pick == 5'(i)) part_pick[g] = group_stream[639 - 32 * i -: 32];
    end
  end

  always_comb begin
    shaped_gathered = '0;
    for (int g = 0; g < SHAPED_GROUPS; g++) shaped_gathered = shaped_gathered | shaped_part[g];
  end

  assign shaped_advance = (state == BUILD_BLOCK || state == BUILD_SHAPED) && out_ready;

  always_ff @(posedge clk)
    if (shaped_advance) begin
      shaped_part <= part_pick;
      shaped_next <= shaped_gathered;
    end

  for (genvar l = 0; l < 32; l++) begin : g_lane_samples
    assign lane_samples[l] = {raw_bits[12 * l +: 6], raw_bits[12 * l + 6 +: 6]};
  end

  // Lanes are stepped through one per cycle up to the last included one,
  // because a priority encoder over 32 lanes does not fit in the cycle. The
  // flag and samples of the lane are picked a cycle ahead. Lane 0 is picked
  // all through the shaped words, so the load of the pick does not wait on
  // the last shaped word and out_ready.
  logic [4:0]  lane, next_lane, last_lane;
  logic        lane_included;
  logic [11:0] lane_sample;
  logic [31:0] block_lanes;

  assign block_lanes = meta.lanes;

  always_ff @(posedge clk)
    if (state == BUILD_SHAPED || state == BUILD_RAW_FILL && lanes_left) begin
      lane_included <= block_lanes[next_lane];
      lane_sample   <= lane_samples[next_lane];
    end

  // Highest included lane, found in two registered steps over groups of
  // eight lanes and settled long before the raw samples start. group_any
  // also stands for the lanes in the last-word flags, because it is settled
  // by the end of the block words.
  logic [3:0]      group_any;
  logic [3:0][2:0] group_last;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_any[g] <= block_lanes[8 * g +: 8] != '0;
      for (int l = 0; l < 8; l++)
        if (block_lanes[8 * g + l]) group_last[g] <= 3'(l);
    end
    for (int g = 0; g < 4; g++)
      if (group_any[g]) last_lane <= {2'(g), group_last[g]};
  end

  // Scan arithmetic over five cycles: the lanes counted by nibble straight
  // from the store's output register, the nibbles of each half added, the
  // halves added, the block length formed, and the lengths summed
  logic [7:0][2:0] scan_nibbles, nibbles;
  logic [4:0]      low_count, high_count;
  logic [5:0]      lane_count;
  logic [4:0]      scan_records, records;
  logic [5:0]      scan_words, block_words;
  logic [31:0]     scan_lanes;

  assign scan_lanes = scan_meta.lanes;

  always_comb
    for (int n = 0; n < 8; n++)
      scan_nibbles[n] = 3'(scan_lanes[4 * n]) + 3'(scan_lanes[4 * n + 1]) + 3'(scan_lanes[4 * n + 2])
                        + 3'(scan_lanes[4 * n + 3]);

  assign scan_records = scan_meta.total > 6'd16 ? 5'd16 : 5'(scan_meta.total);
  assign scan_words   = 6'd24 + 6'(({3'd0, lane_count, 1'b0} + 9'(lane_count) + 9'd7) >> 3) + 6'(records);

  // Output word
  logic [31:0] header_word, block_word;
  logic [15:0] event_bytes;

  // Registered a cycle behind event_words, which is final at least two
  // cycles before the length word goes out
  always_ff @(posedge clk) event_bytes <= 16'({event_words, 2'b00}) + 16'd16;

  always_comb
    case (word)
      2'd0:    header_word = {EVENT_TYPE, 4'd0, event_flags, 4'd0, window_length, 8'd0};
      2'd1:    header_word = {8'd0, event_number};
      2'd2:    header_word = {4'd0, accept_bunch, event_bytes};
      default: header_word = first_error_count;
    endcase

  always_comb
    case (word)
      2'd0:    block_word = {4'd0, meta.bunch, 2'd0, meta.total,
                             4'd0, meta.uncorrectable, meta.corrected, meta.timing_flag, meta.error_check};
      2'd1:    block_word = meta.lane_error[31:0];
      2'd2:    block_word = {7'd0, meta.lane_error[32], meta.lanes[31:8]};
      default: block_word = {meta.lanes[7:0], 24'd0};
    endcase

  always_comb begin
    out_valid = 1'b0;
    out_data  = '0;
    out_last  = 1'b0;
    case (state)
      BUILD_OVERFLOW: begin
        out_valid = 1'b1;
        out_data  = overflow_words[word];
        out_last  = word == 2'd3;
      end
      BUILD_HEADER: begin
        out_valid = 1'b1;
        out_data  = header_word;
      end
      BUILD_BLOCK: begin
        out_valid = 1'b1;
        out_data  = block_word;
      end
      BUILD_SHAPED: begin
        out_valid = 1'b1;
        out_data  = shaped_next;
        out_last  = last_crossing && shaped_word == 5'd19 && group_any == '0 && block_records == '0;
      end
      BUILD_RAW_DRAIN: begin
        out_valid = 1'b1;
        out_data  = raw_group[95 - 32 * drain_word -: 32];
        out_last  = last_crossing && drain_word == drain_words && !lanes_left
                    && block_records == '0;
      end
      BUILD_RECORDS: begin
        out_valid = !hit_empty && !hit_head[33];
        out_data  = hit_head[31:0];
        out_last  = last_crossing && hit_head[32];
      end
      default: ;
    endcase
  end

  assign hit_pop = state == BUILD_RECORDS && !hit_empty && (hit_head[33] || out_ready);

  // Store reads
  assign descriptor_read = state == BUILD_IDLE && !overflow_pending
                           && descriptor_read_pointer != descriptor_write_pointer;
  assign slice_read      = state == BUILD_SCAN_READ || (state == BUILD_LOAD && load_step <= 3'd2);
  assign slice_read_row  = base + (state == BUILD_SCAN_READ ? 9'd2 : 9'(load_step));

  assign records_request = state == BUILD_LOAD && load_step == 3'd1;
  assign records_base    = base;
  assign records_wanted  = block_records;

  // The load step counts only in BUILD_LOAD, and is kept out of the state
  // machine's conditions because its reset would otherwise wait on out_ready
  always_ff @(posedge clk)
    if (state == BUILD_LOAD) load_step <= load_step + 3'd1;
    else                     load_step <= '0;

  always_ff @(posedge clk)
    if (rst) descriptor_write_pointer <= '0;
    else if (descriptor_write) descriptor_write_pointer <= descriptor_write_pointer + 9'd1;

  // The overflow fields are copied in the cycle of overflow_taken, so an
  // accept dropped in that same cycle already belongs to the next record
  assign overflow_taken = state == BUILD_IDLE && overflow_pending;

  always_ff @(posedge clk) begin
    event_built <= 1'b0;

    if (rst) begin
      state                   <= BUILD_IDLE;
      descriptor_read_pointer <= '0;
    end else begin
      case (state)
        BUILD_IDLE:
          if (overflow_pending) begin
            overflow_words[0] <= {OVERFLOW_TYPE, 24'd0};
            overflow_words[1] <= {8'd0, overflow_first};
            overflow_words[2] <= overflow_count;
            overflow_words[3] <= {4'd0, overflow_bunch, 16'd0};
            word              <= '0;
            state             <= BUILD_OVERFLOW;
          end else if (descriptor_read) begin
            state <= BUILD_DESCRIPTOR_WAIT;
          end

        BUILD_DESCRIPTOR_WAIT: state <= BUILD_DESCRIPTOR;

        BUILD_OVERFLOW:
          if (out_ready) begin
            word <= word + 2'd1;
            if (word == 2'd3) state <= BUILD_IDLE;
          end

        BUILD_DESCRIPTOR: begin
          event_number  <= descriptor_q[35:12];
          event_slices  <= 4'(descriptor_q[2:0]) + 4'd1;
          first_base    <= slice_base(descriptor_q[10:3]);
          base          <= slice_base(descriptor_q[10:3]);
          crossing      <= '0;
          event_words   <= '0;
          event_flags   <= '0;
          state         <= BUILD_SCAN_READ;
        end

        BUILD_SCAN_READ: state <= BUILD_SCAN_WAIT;
        BUILD_SCAN_WAIT: state <= BUILD_SCAN_HOLD;
        BUILD_SCAN_HOLD: state <= BUILD_SCAN_TAKE;

        BUILD_SCAN_TAKE: begin
          nibbles     <= scan_nibbles;
          records     <= scan_records;
          event_flags <= event_flags | {scan_meta.lanes != '0, scan_meta.corrected,
                                        scan_meta.uncorrectable, scan_meta.timing_flag};
          crossing_records[crossing] <= scan_records;
          if (crossing == 3'd0) begin
            first_error_count <= scan_meta.error_count;
            accept_bunch      <= scan_meta.accept_bunch;
          end
          state <= BUILD_SCAN_HALVES;
        end

        BUILD_SCAN_HALVES: begin
          low_count  <= 5'(nibbles[0]) + 5'(nibbles[1]) + 5'(nibbles[2]) + 5'(nibbles[3]);
          high_count <= 5'(nibbles[4]) + 5'(nibbles[5]) + 5'(nibbles[6]) + 5'(nibbles[7]);
          state      <= BUILD_SCAN_COUNT;
        end

        BUILD_SCAN_COUNT: begin
          lane_count <= 6'(low_count) + 6'(high_count);
          state      <= BUILD_SCAN_ADD;
        end

        BUILD_SCAN_ADD: begin
          block_words <= scan_words;
          state       <= BUILD_SCAN_SUM;
        end

        BUILD_SCAN_SUM: begin
          event_words <= event_words + 13'(block_words);
          if (last_crossing) begin
            crossing <= '0;
            base     <= first_base;
            word     <= '0;
            state    <= BUILD_HEADER;
          end else begin
            crossing <= crossing + 3'd1;
            base     <= next_base(base);
            state    <= BUILD_SCAN_READ;
          end
        end

        BUILD_HEADER:
          if (out_ready) begin
            word <= word + 2'd1;
            if (word == 2'd3) state <= BUILD_LOAD;
          end

        BUILD_LOAD: begin
          shaped_pick <= '0;
          next_lane   <= '0;
          if (load_step == 3'd3 || load_step == 3'd4) rows[1'(load_step - 3'd3)] <= slice_row_q;
          if (load_step == 3'd5) third_raw <= slice_row_q[127:0];
          if (load_step == 3'd5) begin
            word  <= '0;
            state <= BUILD_BLOCK;
          end
        end

        BUILD_BLOCK:
          if (out_ready) begin
            word <= word + 2'd1;
            if (word >= 2'd2) shaped_pick <= shaped_pick + 5'd1;
            if (word == 2'd3) begin
              shaped_word <= '0;
              state       <= BUILD_SHAPED;
            end
          end

        BUILD_SHAPED: begin
          lanes_left <= group_any != '0;
          lane       <= '0;
          raw_group  <= '0;
          raw_slots  <= '0;
          if (out_ready) begin
            shaped_word <= shaped_word + 5'd1;
            shaped_pick <= shaped_pick + 5'd1;
            if (shaped_word == 5'd19) begin
              next_lane <= 5'd1;
              state     <= BUILD_RAW_FILL;
            end
          end
        end

        BUILD_RAW_FILL:
          if (lanes_left) begin
            lane      <= next_lane;
            next_lane <= next_lane + 5'd1;
            if (lane == last_lane) lanes_left <= 1'b0;
            if (lane_included) begin
              for (int k = 0; k < 8; k++)
                if (raw_slots[2:0] == 3'(k)) raw_group[95 - 12 * k -: 12] <= lane_sample;
              raw_slots <= raw_slots + 4'd1;
              if (raw_slots == 4'd7) begin
                drain_word  <= '0;
                drain_words <= 2'd2;
                state       <= BUILD_RAW_DRAIN;
              end
            end
          end else if (raw_slots != 4'd0) begin
            drain_word  <= '0;
            drain_words <= raw_slots > 4'd5 ? 2'd2 : raw_slots > 4'd2 ? 2'd1 : 2'd0;
            state       <= BUILD_RAW_DRAIN;
          end else begin
            state <= BUILD_RECORDS;
          end

        BUILD_RAW_DRAIN:
          if (out_ready) begin
            drain_word <= drain_word + 2'd1;
            if (drain_word == drain_words) begin
              raw_group <= '0;
              raw_slots <= '0;
              state     <= BUILD_RAW_FILL;
            end
          end

        BUILD_RECORDS:
          if (hit_pop && hit_head[32]) begin
            if (last_crossing) begin
              state <= BUILD_DONE;
            end else begin
              crossing <= crossing + 3'd1;
              base     <= next_base(base);
              state    <= BUILD_LOAD;
            end
          end

        BUILD_DONE: begin
          event_built             <= 1'b1;
          descriptor_read_pointer <= descriptor_read_pointer + 9'd1;
          state                   <= BUILD_IDLE;
        end

        default: state <= BUILD_IDLE;
      endcase
    end
  end

endmodule
