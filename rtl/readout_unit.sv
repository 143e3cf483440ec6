// Readout: latency pipeline, accept selection, stores, event builder and the record stream.
//
// Raw samples, shaped samples and cluster records are written into their own
// pipeline memories when each arrives, each group at its own running crossing
// address, so the three meet by order. Every record_strobe is one readout step:
// the crossing's commands are taken from the status queue, and the crossing
// READOUT_LATENCY + WINDOW_BEFORE before it leaves the pipeline and is copied
// into the stores if an accept needs it. Step cycles are counted from
// record_strobe (step[k] is high k + 1 cycles later), and record_strobe must
// come at least three cycles apart.
module readout_unit
  import readout_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              read_strobe,
  input  logic              read_skip,
  input  logic [63:0][5:0]  raw,
  input  logic [31:0]       lane_error,
  input  logic              timing_error,
  input  logic [3:0]        command,
  input  logic              timing_flag,
  input  logic [11:0]       bunch_counter,
  input  logic              error_result,
  input  logic [31:0]       error_count,
  input  logic              shaped_strobe,
  input  logic [63:0][9:0]  shaped,
  input  logic              record_strobe,
  input  logic [15:0][31:0] record,
  input  logic [5:0]        record_total,

  input  logic              reg_strobe,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  output logic              reg_ack,
  output logic              reg_error,

  input  logic              eth_clk,
  input  logic              eth_rst,
  output logic [31:0]       record_data,
  output logic              record_valid,
  output logic              record_last,
  input  logic              record_ready
);

  // Registers. The settings after READOUT_CONTROL take their reset values at
  // configuration and keep them over a pipeline reset, which stops the readout.
  logic        readout_enable, input_readout_mode;
  /* verilator lint_off PROCASSINIT */
  logic [9:0]  readout_latency    = 10'd100;
  logic [3:0]  window_length      = 4'd4;
  logic [2:0]  window_before      = 3'd1;
  logic [31:0] lane_mask          = '0;
  logic [8:0]  readout_veto       = '0;
  logic [6:0]  inject_bit         = '0;
  logic [6:0]  inject_second_bit  = '0;
  logic        inject_two         = 1'b0;
  logic [4:0]  inject_word        = '0;
  /* verilator lint_on PROCASSINIT */
  logic [31:0] secded_corrected, secded_uncorrectable, accepts_dropped;
  logic [8:0]  slices_reserved;
  logic [9:0]  events_held;
  logic        inject_armed;
  logic        inject_done;

  // Register reads
  logic       in_block, mapped, writable, register_write;
  logic [7:0] offset;

  assign offset         = reg_addr[7:0];
  assign in_block       = reg_addr[15:8] == 8'h03 && offset != 8'h07;
  assign mapped         = offset <= 8'h0A;
  assign writable       = offset <= 8'h04 || offset == 8'h0A;
  assign register_write = reg_strobe && reg_write && in_block && !rst;

  // Writes take effect a cycle after the strobe, from a registered copy of
  // the access, so the address decode and the field clamps fall in separate
  // cycles. The bus starts no access before the last one is acknowledged.
  logic        write_taken;
  logic [7:0]  write_offset;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    write_taken  <= register_write;
    write_offset <= offset;
    write_data   <= reg_wdata;
  end

  // Status queue, written when the error count of the crossing is known
  localparam int STATUS_BITS = 84;

  logic [2:0]             read_delay;
  logic [STATUS_BITS-1:0] status_queue [32];
  logic [4:0]             queue_write, queue_read;
  logic [3:0]             held_command;
  logic                   held_timing_flag, held_timing_error, held_enable;
  logic [31:0]            held_lane_error;
  logic [11:0]            held_bunch;

  always_ff @(posedge clk)
    if (rst) read_delay <= '0;
    else     read_delay <= {read_delay[1:0], read_strobe};

  always_ff @(posedge clk) begin
    if (read_strobe) begin
      held_command      <= command;
      held_enable       <= readout_enable;
      held_timing_flag  <= timing_flag;
      held_timing_error <= timing_error;
      held_lane_error   <= lane_error;
    end
    if (read_delay[0]) held_bunch <= bunch_counter;
    if (read_delay[2])
      status_queue[queue_write] <= {held_enable, held_command, held_timing_flag, error_result, held_timing_error,
                                    held_lane_error, held_bunch, error_count};
  end

  always_ff @(posedge clk)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (read_delay[2]) queue_write <= queue_write + 5'd1;
      if (record_strobe) queue_read  <= queue_read + 5'd1;
    end

  logic [3:0]  head_command;
  logic        head_enable, head_timing_flag, head_error_check, head_timing_error;
  logic [31:0] head_lane_error;
  logic [11:0] head_bunch;
  logic [31:0] head_error_count;

  assign {head_enable, head_command, head_timing_flag, head_error_check, head_timing_error,
          head_lane_error, head_bunch, head_error_count} = status_queue[queue_read];

  // Latency pipeline
  logic [9:0]        raw_address, shaped_address, late_address, taken_address;
  logic [10:0]       step;
  logic [2:0]        raw_inject_done;

  // A crossing that the frame reader passed over has no strobes, so every
  // running address steps over it at the strobes of the crossing after it.
  // The skip bits wait in a queue for the shaped and record strobes, which
  // come in the order of the reads.
  logic [15:0] skip_queue;
  logic [3:0]  skip_write, skip_shaped, skip_record;
  logic [9:0]  raw_write_address, shaped_write_address, record_address;

  assign raw_write_address    = raw_address + 10'(read_skip);
  assign shaped_write_address = shaped_address + 10'(skip_queue[skip_shaped]);
  assign record_address       = late_address + 10'(skip_queue[skip_record]);

  always_ff @(posedge clk)
    if (read_strobe) skip_queue[skip_write] <= read_skip;

  always_ff @(posedge clk)
    if (rst) begin
      raw_address    <= '0;
      shaped_address <= '0;
      late_address   <= '0;
      skip_write     <= '0;
      skip_shaped    <= '0;
      skip_record    <= '0;
    end else begin
      if (read_strobe) begin
        raw_address <= raw_write_address + 10'd1;
        skip_write  <= skip_write + 4'd1;
      end
      if (shaped_strobe) begin
        shaped_address <= shaped_write_address + 10'd1;
        skip_shaped    <= skip_shaped + 4'd1;
      end
      if (record_strobe) begin
        late_address <= record_address + 10'd1;
        skip_record  <= skip_record + 4'd1;
      end
    end

  (* keep *)
  always_ff @(posedge clk)
    if (rst) step <= '0;
    else     step <= {step[9:0], record_strobe};


  // Record slots past the total are stored as they come, because only the
  // first min(N, 16) are ever read out.
  logic [63:0]       status_word;

  assign status_word = {head_error_count[10:0], record_total, head_timing_flag, head_error_check,
                        head_timing_error, head_lane_error, head_bunch};

  logic [1:0][63:0]  raw_words;
  logic [3:0][63:0]  shaped_words;
  logic [2:0][63:0]  late_words;
  logic [1:0]        raw_corrected, raw_uncorrectable;
  logic [3:0]        shaped_corrected, shaped_uncorrectable;
  logic [2:0]        late_corrected, late_uncorrectable;
  logic [71:0]       inject_mask;
  logic [7:0]        inject_check;
  logic [2:0]        inject_group, inject_enable;
  logic [4:0]        inject_local;
  logic              inject_written;

  // Injection decode, in the cycle after the register write. The armed bit
  // reaches the pipelines only after it, so it never meets the group or
  // mask of the previous injection.
  always_ff @(posedge clk)
    if (rst) inject_written <= 1'b0;
    else     inject_written <= write_taken && write_offset == 8'h0A;

  // Each bit number is decoded in two halves, so a mask bit takes one LUT4
  logic [8:0]  first_high, second_high;
  logic [7:0]  first_low, second_low;
  logic [71:0] mask_decoded;

  always_comb begin
    for (int h = 0; h < 9; h++) begin
      first_high[h]  = inject_bit[6:3] == 4'(h);
      second_high[h] = inject_two && inject_second_bit[6:3] == 4'(h);
    end
    for (int l = 0; l < 8; l++) begin
      first_low[l]  = inject_bit[2:0] == 3'(l);
      second_low[l] = inject_second_bit[2:0] == 3'(l);
    end
  end

  for (genvar j = 0; j < 72; j++) begin : g_mask
    assign mask_decoded[j] = first_high[j / 8] && first_low[j % 8] || second_high[j / 8] && second_low[j % 8];
  end

  always_ff @(posedge clk)
    if (inject_written) begin
      inject_mask  <= mask_decoded;
      inject_group <= 3'b100;
      inject_local <= inject_word == 5'd0 ? 5'd0 : inject_word - 5'd16;
      if (inject_word >= 5'd1 && inject_word <= 5'd6) begin
        inject_group <= 3'b001;
        inject_local <= inject_word - 5'd1;
      end else if (inject_word >= 5'd7 && inject_word <= 5'd16) begin
        inject_group <= 3'b010;
        inject_local <= inject_word - 5'd7;
      end
    end

  assign inject_enable = inject_armed && !inject_written ? inject_group : 3'b000;

  // Check bits that undo the data flips and flip the chosen check bits, ready
  // two cycles before the first codeword that can take them

  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] inject_code;
  /* verilator lint_on UNUSEDSIGNAL */

  assign inject_code = secded_encode(inject_mask[63:0]);

  always_ff @(posedge clk) inject_check <= inject_code[71:64] ^ inject_mask[71:64];

  assign inject_done = |raw_inject_done;

  readout_pipeline #(.WORDS(6)) raw_pipeline (
    .clk, .rst,
    .write_strobe  (read_strobe),
    .write_data    (raw),
    .write_address (raw_write_address),
    .inject_armed  (inject_enable[0]),
    .inject_word   (inject_local),
    .inject_flip   (inject_mask[63:0]),
    .inject_check,
    .inject_done   (raw_inject_done[0]),
    .read_strobe   (step[2]),
    .read_address  (taken_address),
    .read_data     (raw_words),
    .corrected     (raw_corrected),
    .uncorrectable (raw_uncorrectable)
  );

  readout_pipeline #(.WORDS(10)) shaped_pipeline (
    .clk, .rst,
    .write_strobe  (shaped_strobe),
    .write_data    (shaped),
    .write_address (shaped_write_address),
    .inject_armed  (inject_enable[1]),
    .inject_word   (inject_local),
    .inject_flip   (inject_mask[63:0]),
    .inject_check,
    .inject_done   (raw_inject_done[1]),
    .read_strobe   (step[2]),
    .read_address  (taken_address),
    .read_data     (shaped_words),
    .corrected     (shaped_corrected),
    .uncorrectable (shaped_uncorrectable)
  );

  readout_pipeline #(.WORDS(9)) late_pipeline (
    .clk, .rst,
    .write_strobe  (record_strobe),
    .write_data    ({record, status_word}),
    .write_address (record_address),
    .inject_armed  (inject_enable[2]),
    .inject_word   (inject_local),
    .inject_flip   (inject_mask[63:0]),
    .inject_check,
    .inject_done   (raw_inject_done[2]),
    .read_strobe   (step[2]),
    .read_address  (taken_address),
    .read_data     (late_words),
    .corrected     (late_corrected),
    .uncorrectable (late_uncorrectable)
  );

  // Step fields, taken at record_strobe and passed on in step[2], step[5] and
  // step[8] because the next step begins three cycles later. The pipelines
  // take taken_address in step[2] for the same reason.
  logic [3:0]  taken_command, passed_command, step_command;
  logic        taken_enable, passed_enable, step_enable;
  logic [11:0] taken_bunch, passed_bunch, step_bunch, row_bunch;
  logic [31:0] taken_error_count, passed_error_count, step_error_count, row_error_count;

  always_ff @(posedge clk) begin
    if (record_strobe) begin
      taken_command     <= head_command;
      taken_enable      <= head_enable;
      taken_bunch       <= head_bunch;
      taken_error_count <= head_error_count;
      taken_address     <= record_address - readout_latency - 10'(window_before);
    end
    if (step[2]) begin
      passed_command     <= taken_command;
      passed_enable      <= taken_enable;
      passed_bunch       <= taken_bunch;
      passed_error_count <= taken_error_count;
    end
    if (step[5]) begin
      step_command     <= passed_command;
      step_enable      <= passed_enable;
      step_bunch       <= passed_bunch;
      step_error_count <= passed_error_count;
    end
    if (step[8]) begin
      row_bunch       <= step_bunch;
      row_error_count <= step_error_count;
    end
  end

  // Accept selection, in step[7]
  localparam int L1A = 3, ECR = 1;

  logic [23:0] event_counter, accept_number;
  logic        accept, accept_fits, accept_stored, accept_dropped, kept;
  logic [6:0]  stored_history;
  logic [3:0]  accept_gap, accept_new_slices;
  logic [7:0]  window_mask;
  logic [7:0]  slice_pointer;
  logic [8:0]  pointer_row, row_address;
  logic        row_kept;
  logic        event_built;
  logic [3:0]  event_slices;

  // The selection and the event ring take their own copy of step[7], because
  // step itself has loads all over the readout. Both are kept, or synthesis
  // would fold step[7] into the copy.
  logic selection_step;

  (* keep *)
  always_ff @(posedge clk)
    if (rst) selection_step <= 1'b0;
    else     selection_step <= step[6];

  assign accept_number     = step_command[ECR] ? 24'd0 : event_counter;
  assign accept            = selection_step && step_command[L1A];
  assign accept_stored     = accept && step_enable && accept_fits;
  assign accept_dropped    = accept && step_enable && !accept_fits;
  assign accept_new_slices = accept_gap < window_length ? accept_gap : window_length;
  assign kept              = |({stored_history[6:0], accept_stored} & window_mask);

  always_ff @(posedge clk)
    if (rst) begin
      event_counter  <= '0;
      stored_history <= '0;
      accept_gap     <= 4'd8;
      slice_pointer  <= '0;
      pointer_row    <= '0;
      row_kept       <= 1'b0;
    end else if (selection_step) begin
      if (step_command[L1A])      event_counter <= accept_number + 24'd1;
      else if (step_command[ECR]) event_counter <= '0;
      stored_history <= {stored_history[5:0], accept_stored};
      accept_gap     <= accept_stored ? 4'd1 : accept_gap == 4'd8 ? 4'd8 : accept_gap + 4'd1;
      row_kept       <= kept;
      if (kept) begin
        slice_pointer <= slice_pointer == 8'(SLICES - 1) ? 8'd0 : slice_pointer + 8'd1;
        pointer_row   <= pointer_row == 9'(3 * SLICES - 3) ? 9'd0 : pointer_row + 9'd3;
      end
    end

  // The fit is registered a cycle ahead from the counts after any event built
  // in that cycle. An event built in the accept cycle itself frees its slices
  // one accept later. Both slice limits are registered ahead, because the
  // builder's event_slices is settled from its descriptor onwards, and the
  // events held never exceed DESCRIPTORS.
  logic [9:0] slice_limit, built_limit;

  always_ff @(posedge clk) begin
    slice_limit <= 10'(SLICES) - 10'(window_length);
    built_limit <= slice_limit + 10'(event_slices);
    accept_fits <= (event_built ? 10'(slices_reserved) <= built_limit : 10'(slices_reserved) <= slice_limit)
                   && (event_built || events_held != 10'(DESCRIPTORS));
    window_mask <= 8'hFF >> (4'd8 - window_length);
  end

  always_ff @(posedge clk)
    if (rst) begin
      slices_reserved <= '0;
      events_held     <= '0;
    end else begin
      slices_reserved <= slices_reserved + (accept_stored ? 9'(accept_new_slices) : 9'd0)
                         - (event_built ? 9'(event_slices) : 9'd0);
      events_held     <= events_held + 10'(accept_stored) - 10'(event_built);
    end

  // Overflow record fields. The builder copies them in the cycle of
  // overflow_taken, and an accept dropped in that cycle starts the next record.
  logic        overflow_taken, overflow_pending;
  logic [31:0] overflow_count;
  logic [23:0] overflow_first;
  logic [11:0] overflow_bunch;

  always_ff @(posedge clk)
    if (rst) begin
      overflow_pending <= 1'b0;
      accepts_dropped  <= '0;
    end else begin
      if (accept_dropped)      overflow_pending <= 1'b1;
      else if (overflow_taken) overflow_pending <= 1'b0;
      if (accept_dropped && accepts_dropped != '1) accepts_dropped <= accepts_dropped + 32'd1;
    end

  always_ff @(posedge clk)
    if (accept_dropped && (!overflow_pending || overflow_taken)) begin
      overflow_count <= 32'd1;
      overflow_first <= accept_number;
      overflow_bunch <= step_bunch;
    end else if (accept_dropped) begin
      overflow_count <= overflow_count + 32'd1;
    end

  // Events waiting for the rest of their window, in an eight-entry ring in
  // LUT RAM with the slice counts beside it in registers. An event is
  // committed at the row_done of its last crossing, counted on a 4-bit count
  // of steps. The newest event takes every kept slice.
  logic [35:0]      waiting_entry [8];
  logic [23:0]      head_number;
  logic [7:0]       head_first;
  logic [3:0]       head_target;
  logic [7:0][3:0]  waiting_owned;
  logic [3:0]       waiting_write, waiting_head;
  logic [2:0]       newest;
  logic [3:0]       done_count, done_next;
  logic             row_done, commit;

  assign row_done  = step[10];
  assign done_next = done_count + 4'(row_done);
  assign {head_number, head_first, head_target} = waiting_entry[waiting_head[2:0]];
  assign commit    = row_done && waiting_write != waiting_head && head_target == done_next;
  assign newest    = accept_stored ? waiting_write[2:0] : waiting_write[2:0] - 3'd1;

  always_ff @(posedge clk)
    if (rst) begin
      done_count    <= '0;
      waiting_write <= '0;
      waiting_head  <= '0;
    end else begin
      done_count <= done_next;
      if (accept_stored) waiting_write <= waiting_write + 4'd1;
      if (commit)        waiting_head  <= waiting_head + 4'd1;
    end

  always_ff @(posedge clk) begin
    if (accept_stored) waiting_entry[waiting_write[2:0]] <= {accept_number, slice_pointer, done_next + window_length};
    if (accept_stored)
      waiting_owned[newest] <= 4'(kept);
    else if (selection_step && kept)
      waiting_owned[newest] <= waiting_owned[newest] + 4'd1;
  end

  // Lane selection and veto, in step[8] when the status word is decoded
  logic [52:0] status;
  logic [31:0] lanes;
  logic [8:0]  veto_left;
  logic [31:0] full_error_count;
  logic [10:0] count_distance;


  always_ff @(posedge clk)
    if (rst) begin
      veto_left <= '0;
    end else if (step[8]) begin
      if (row_kept && veto_left == '0) begin
        lanes <= ~lane_mask & (input_readout_mode ? 32'hFFFF_FFFF : late_words[0][43:12]);
        if ((~lane_mask & (input_readout_mode ? 32'hFFFF_FFFF : late_words[0][43:12])) != '0)
          veto_left <= readout_veto;
      end else begin
        lanes <= '0;
        if (veto_left != '0) veto_left <= veto_left - 9'd1;
      end
      count_distance   <= step_error_count[10:0] - late_words[0][63:53];
      status           <= late_words[0][52:0];
    end

  // The full count is formed in step[9] from the distance of step[8]
  always_ff @(posedge clk)
    if (step[9]) full_error_count <= row_error_count - 32'(count_distance);

  // Store writes, rows in step[8] to step[10]. The third slice row carries
  // the crossing fields in place of the two shaped slots that are unused there.
  slice_meta_t                meta;
  logic [SLICE_ROW_BITS-1:0]  slice_data;
  logic                       flagged_corrected, flagged_uncorrectable;
  logic                       phase_corrected, phase_uncorrectable;

  assign phase_corrected     = |{raw_corrected, shaped_corrected, late_corrected};
  assign phase_uncorrectable = |{raw_uncorrectable, shaped_uncorrectable, late_uncorrectable};

  always_ff @(posedge clk)
    if (step[8]) begin
      flagged_corrected     <= phase_corrected;
      flagged_uncorrectable <= phase_uncorrectable;
    end else if (step[9]) begin
      flagged_corrected     <= flagged_corrected || phase_corrected;
      flagged_uncorrectable <= flagged_uncorrectable || phase_uncorrectable;
    end

  always_comb begin
    meta.accept_bunch  = row_bunch;
    meta.error_count   = full_error_count;
    meta.corrected     = flagged_corrected || phase_corrected;
    meta.uncorrectable = flagged_uncorrectable || phase_uncorrectable;
    meta.lanes         = lanes;
    meta.total         = status[52:47];
    meta.timing_flag   = status[46];
    meta.error_check   = status[45];
    meta.lane_error    = status[44:12];
    meta.bunch         = status[11:0];
  end

  // Row address of the kept crossing, one row per cycle
  always_ff @(posedge clk)
    if (step[7])             row_address <= pointer_row;
    else if (|step[9:8])     row_address <= row_address + 9'd1;
  assign slice_data = {step[10] ? meta : {3'd0, shaped_words[3:2]}, shaped_words[1:0], raw_words};

  // SECDED counts, every crossing that leaves
  logic [3:0] corrected_words, uncorrectable_words;

  always_comb begin
    corrected_words     = '0;
    uncorrectable_words = '0;
    for (int i = 0; i < 2; i++) begin
      corrected_words     += 4'(raw_corrected[i]);
      uncorrectable_words += 4'(raw_uncorrectable[i]);
    end
    for (int i = 0; i < 4; i++) begin
      corrected_words     += 4'(shaped_corrected[i]);
      uncorrectable_words += 4'(shaped_uncorrectable[i]);
    end
    for (int i = 0; i < 3; i++) begin
      corrected_words     += 4'(late_corrected[i]);
      uncorrectable_words += 4'(late_uncorrectable[i]);
    end
  end

  // The word counts are registered before they are added
  logic [3:0] corrected_counted, uncorrectable_counted;
  logic       counted;

  always_ff @(posedge clk) begin
    corrected_counted     <= corrected_words;
    uncorrectable_counted <= uncorrectable_words;
    counted               <= |step[10:8];
  end

  always_ff @(posedge clk)
    if (rst) begin
      secded_corrected     <= '0;
      secded_uncorrectable <= '0;
    end else if (counted) begin
      if (secded_corrected > 32'hFFFF_FFF0)     secded_corrected     <= '1;
      else                                      secded_corrected     <= secded_corrected + 32'(corrected_counted);
      if (secded_uncorrectable > 32'hFFFF_FFF0) secded_uncorrectable <= '1;
      else                                      secded_uncorrectable <= secded_uncorrectable + 32'(uncorrectable_counted);
    end

  // Event builder and stores
  logic        out_valid, out_last, out_ready;
  logic [31:0] out_data;

  readout_builder builder (
    .clk, .rst,
    .window_length,
    .slice_write       (row_kept && |step[10:8]),
    .slice_write_row   (row_address),
    .slice_write_data  (slice_data),
    .record_write      (row_kept && |step[10:8]),
    .record_write_row  (row_address),
    .record_write_data (late_words),
    .descriptor_write  (commit),
    .descriptor_data   ({head_number, 1'b0, head_first, 3'(waiting_owned[waiting_head[2:0]] - 4'd1)}),
    .overflow_pending,
    .overflow_first,
    .overflow_count,
    .overflow_bunch,
    .overflow_taken,
    .event_built,
    .event_slices,
    .out_valid,
    .out_data,
    .out_last,
    .out_ready
  );

  // Two-entry register slice behind the builder, so that its word
  // multiplexers end at a register and its ready comes from a register. The
  // entries are written in turn, so a word goes into its entry without a
  // multiplexer in front.
  logic [1:0][32:0] staged;
  logic [1:0]       staged_count;
  logic             staged_write, staged_read;
  logic             staged_valid, staged_take, builder_push;
  logic [31:0]      staged_data;
  logic             staged_last;

  assign out_ready     = staged_count != 2'd2;
  assign builder_push  = out_valid && out_ready;
  assign staged_valid  = staged_count != 2'd0;
  assign {staged_last, staged_data} = staged[staged_read];

  always_ff @(posedge clk)
    if (rst) begin
      staged_count <= '0;
      staged_write <= 1'b0;
      staged_read  <= 1'b0;
    end else begin
      staged_count <= staged_count + 2'(builder_push) - 2'(staged_take);
      if (builder_push) staged_write <= !staged_write;
      if (staged_take)  staged_read  <= !staged_read;
    end

  always_ff @(posedge clk)
    if (builder_push) staged[staged_write] <= {out_last, out_data};

  // Record stream into the Ethernet domain. While the FIFO is in reset the
  // staged words are dropped up to the end of the record, so the Ethernet
  // side never sees the tail of a record without its head.
  logic write_ready, write_in_reset, dropping, in_record;

  assign staged_take = staged_valid && (dropping || write_in_reset || write_ready);

  always_ff @(posedge clk)
    if (rst) begin
      dropping  <= 1'b1;
      in_record <= 1'b0;
    end else begin
      if (staged_take) in_record <= !staged_last;
      if (write_in_reset)
        dropping <= 1'b1;
      else if (staged_take && staged_last)
        dropping <= 1'b0;
      else if (!in_record && !staged_take)
        dropping <= 1'b0;
    end

  readout_fifo #(.WIDTH(33)) stream_fifo (
    .write_clk        (clk),
    .write_domain_rst (rst),
    .write_enable     (staged_valid && !dropping && !write_in_reset),
    .write_data       ({staged_last, staged_data}),
    .write_ready,
    .write_in_reset,
    .read_clk         (eth_clk),
    .read_domain_rst  (eth_rst),
    .read_enable      (record_ready),
    .read_data        ({record_last, record_data}),
    .read_valid       (record_valid)
  );

  // Register block 0x0300 to 0x03FF, except EVENTS_SENT (0x0307) in the Ethernet domain

  always_ff @(posedge clk) begin
    reg_ack   <= reg_strobe && in_block;
    reg_error <= reg_strobe && in_block && (rst || !mapped || (reg_write && !writable));
    reg_rdata <= '0;
    if (reg_strobe && in_block && !reg_write && !rst && mapped) begin
      case (offset)
        8'h00:   reg_rdata <= {30'd0, input_readout_mode, readout_enable};
        8'h01:   reg_rdata <= {22'd0, readout_latency};
        8'h02:   reg_rdata <= {21'd0, window_before, 4'd0, window_length};
        8'h03:   reg_rdata <= lane_mask;
        8'h04:   reg_rdata <= {23'd0, readout_veto};
        8'h05:   reg_rdata <= secded_corrected;
        8'h06:   reg_rdata <= secded_uncorrectable;
        8'h08:   reg_rdata <= accepts_dropped;
        8'h09:   reg_rdata <= {6'd0, events_held, 7'd0, slices_reserved};
        8'h0A:   reg_rdata <= {inject_armed, 10'd0, inject_word, inject_two, inject_second_bit, 1'b0, inject_bit};
        default: reg_rdata <= '0;
      endcase
    end
  end

  // Register writes
  always_ff @(posedge clk)
    if (rst)                                    inject_armed <= 1'b0;
    else if (write_taken && write_offset == 8'h0A) inject_armed <= write_data[31];
    else if (inject_done)                       inject_armed <= 1'b0;

  always_ff @(posedge clk)
    if (rst)                                    {input_readout_mode, readout_enable} <= 2'b00;
    else if (write_taken && write_offset == 8'h00) {input_readout_mode, readout_enable} <= write_data[1:0];

  always_ff @(posedge clk)
    if (write_taken)
      case (write_offset)
        8'h01: readout_latency <= write_data > 32'(MAX_LATENCY) ? 10'(MAX_LATENCY) : write_data[9:0];
        8'h02: begin
          window_length <= write_data[3:0] == 4'd0 ? 4'd1 : write_data[3:0] > 4'd8 ? 4'd8 : write_data[3:0];
          window_before <= write_data[10:8];
        end
        8'h03: lane_mask    <= write_data;
        8'h04: readout_veto <= write_data > 32'd256 ? 9'd256 : write_data[8:0];
        8'h0A: begin
          inject_bit        <= write_data[6:0] > 7'd71 ? 7'd71 : write_data[6:0];
          inject_second_bit <= write_data[14:8] > 7'd71 ? 7'd71 : write_data[14:8];
          inject_two        <= write_data[15];
          inject_word       <= write_data[20:16] > 5'd24 ? 5'd24 : write_data[20:16];
        end
        default: ;
      endcase

endmodule
