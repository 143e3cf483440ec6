// One side of the lane I/O: 16 strip lanes (and the timing lane on the right),
// the side's phase control, frame stores, output buffer and trigger lanes.
// Everything here runs on the side's word clock except the output-buffer write
// port and its margin check, which run on the pipeline clock. The side label is
// that of the reference lane, and the trigger lanes send the buffer entry of
// that label minus OUTPUT_DELAY.
module lane_side
  import lane_pkg::*;
#(
  parameter int SIDE = 0
) (
  input  logic              [15:0] strip_pad,
  input  logic                     timing_pad,
  output logic              [2:0]  trigger_pad,

  input  logic              [16:0] lane_eclk,
  input  logic              [2:0]  out_eclk,
  input  logic                     sclk,
  input  logic                     rst_word,
  input  logic                     rst_config,
  output logic                     divider_slip,
  input  logic                     pll_locked,
  input  logic                     reference_settling_async,
  input  logic                     select_crystal_async,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     partner_ready_async,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                     reg_strobe,
  input  logic                     reg_write,
  input  logic              [15:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              [31:0] reg_rdata,
  output logic                     reg_ack,
  output logic                     reg_error,

  input  logic                     clk_pipe,
  input  logic                     rst_pipe,

  input  logic              [3:0]  read_address,
  output logic [15:0]       [11:0] read_data,
  output logic              [15:0] read_error,
  output logic              [15:0] read_locked,
  output logic [15:0]       [3:0]  write_gray,
  output logic              [11:0] timing_data,
  output logic                     timing_error,
  output logic                     timing_read_locked,
  output logic              [3:0]  timing_gray,
  output logic                     timing_lane_locked,
  output logic                     mark,

  input  logic                     word_strobe,
  input  logic              [41:0] trigger_word,
  input  logic                     word_valid,
  input  logic              [3:0]  word_label,
  output logic                     output_margin,

  output logic                     phase_ready,
  output logic              [15:0] locked_once
);

  localparam int LANES      = (SIDE == 1) ? 17 : 16;
  localparam logic [15:0] SIDE_BASE = (SIDE == 1) ? 16'h01A0 : 16'h0190;

  // Configuration registers, cleared only by the configuration reset
  logic [3:0]            ref_offset;
  logic [7:0]            retrain_threshold;
  logic [3:0]            output_delay;
  logic [3:0]            ref_lane;
  logic [7:0]            track_threshold;
  logic                  retrain_all;

  // Side control
  logic       first_half, start_cycle;
  logic       reference_enable, lanes_enable, reference_realign, reference_retrain;
  logic [3:0] slips;
  logic       side_ready, side_sending;
  logic [3:0] reference_index;

  localparam int SLOT_BITS = $clog2(LANES);

  // Drain before a reset
  //
  // A reset that arrives while the side has been running (DOMAIN_RESET, or a
  // PLL that loses its reference and keeps its outputs) is not applied at
  // once. Phase ready drops, so the pipeline marks every crossing it reads from
  // then on invalid, and the side keeps sending its output buffer for
  // DRAIN_CROSSINGS while the valid words already in the pipeline leave on both
  // sides. Only then are the lanes and the side control reset. Applied at once,
  // the reset cut a word in two and left the other side sending its half of
  // the words in flight. With the edge clock stopped (a relock) the drain waits
  // for the clock, and the outputs send stale, therefore zero, entries meanwhile.
  localparam int DRAIN_CROSSINGS = 32;

  /* verilator lint_off PROCASSINIT */
  logic       drain_allowed = 1'b0;
  logic       draining      = 1'b0;
  logic [2:0] reset_tail    = '0;
  /* verilator lint_on PROCASSINIT */
  logic       rst_side;
  logic [5:0] drain_count;

  assign rst_side = (rst_word && !drain_allowed) || (reset_tail != 3'd0);

  assign reference_index = (SIDE == 1) ? 4'd0 : ref_lane;

  // Lanes
  logic [LANES-1:0]       lane_pad, lane_clock, delayed;
  logic [LANES-1:0]       delay_loadn, delay_move, delay_direction;
  logic [LANES-1:0][6:0]  deser;
  logic [LANES-1:0]       store_write, store_locked, frame_write, frame_error;
  logic [LANES-1:0][3:0]  store_label, offset, label;
  logic [LANES-1:0][11:0] store_data;
  logic [LANES-1:0][1:0]  frame_index;
  logic [LANES-1:0]       locked, sweeping, zeroed, lane_enable, lane_reference;
  logic [LANES-1:0]       lane_realign, lane_retrain;
  logic [LANES-1:0][6:0]  tap;
  logic [SLOT_BITS-1:0]   slot;
  logic [7:0]             slot_retrain_count;
  logic [6:0]             slot_tap_setting;
  logic                   tap_setting_write;
  logic [6:0]             slot_window_first, slot_window_last;
  logic [15:0]            slot_error_count;
  logic [LANES-1:0][11:0] lane_read_data;
  logic [LANES-1:0]       lane_read_error, lane_read_locked;
  logic [LANES-1:0][3:0]  lane_write_gray;
  logic [15:0]            disagree_count, crc_error_count;

  // The timing lane is lane 16 of the right side, so the strip lanes keep their place
  always_comb begin
    lane_pad[15:0]   = strip_pad;
    lane_clock[15:0] = lane_eclk[15:0];
    if (SIDE == 1) begin
      lane_pad[LANES-1]   = timing_pad;
      lane_clock[LANES-1] = lane_eclk[16];
    end
  end

  // Every lane of the side, the timing lane included, shares one aligner
  // Reference settling and select from the oscillator domain. Neither
  // flip-flop is reset, so a side reset cannot hide a move.
  (* async_reg = "true" *) logic [1:0] settling_meta, settling_sync;
  logic reference_settling, reference_on_crystal;

  always_ff @(posedge sclk) begin
    settling_meta <= {select_crystal_async, reference_settling_async};
    settling_sync <= settling_meta;
  end

  assign reference_settling   = settling_sync[0];
  assign reference_on_crystal = settling_sync[1];

  lane_bank #(.LANES(LANES), .TIMING_LANE((SIDE == 1) ? 16 : -1)) bank (
    .clk(sclk), .rst(rst_side), .forget(rst_config),
    .deser(deser), .first_half({LANES{first_half}}),
    .enable(lane_enable), .realign(lane_realign), .retrain(lane_retrain),
    .phase_reference(lane_reference), .reference_hold(reference_settling),
    .tap_setting_write, .tap_setting_lane(slot), .tap_setting(reg_wdata[6:0]),
    .retrain_threshold, .track_threshold,
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .store_write(store_write), .store_label(store_label), .store_data(store_data),
    .store_locked(store_locked),
    .frame_write(frame_write), .frame_index(frame_index), .frame_error(frame_error),
    .locked(locked), .sweeping(sweeping), .zeroed(zeroed),
    .offset(offset), .label(label), .tap(tap),
    .status_lane(slot), .status_tap_setting(slot_tap_setting), .status_retrain_count(slot_retrain_count),
    .status_window_first(slot_window_first), .status_window_last(slot_window_last),
    .status_error_count(slot_error_count),
    .disagree_count, .crc_error_count
  );

  for (genvar l = 0; l < LANES; l++) begin : lane
    localparam bit IS_TIMING = (SIDE == 1) && (l == 16);
    logic is_reference;

    assign is_reference = (SIDE == 1) ? IS_TIMING : (reference_index == 4'(l));
    assign lane_reference[l] = is_reference;
    assign lane_enable[l]    = is_reference ? reference_enable : lanes_enable;
    assign lane_realign[l]   = reference_realign;
    assign lane_retrain[l]   = (is_reference && reference_retrain) || retrain_all;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay (
      .A(lane_pad[l]), .LOADN(delay_loadn[l]), .MOVE(delay_move[l]), .DIRECTION(delay_direction[l]),
      .Z(delayed[l]), .CFLAG()
    );

    IDDR71B gearing (
      .D(delayed[l]), .SCLK(sclk), .ECLK(lane_clock[l]), .RST(1'b0), .ALIGNWD(1'b0),
      .Q6(deser[l][6]), .Q5(deser[l][5]), .Q4(deser[l][4]), .Q3(deser[l][3]),
      .Q2(deser[l][2]), .Q1(deser[l][1]), .Q0(deser[l][0])
    );

    frame_store store (
      .clk(sclk), .rst(rst_side),
      .store_write(store_write[l]), .store_label(store_label[l]), .store_data(store_data[l]),
      .store_locked(store_locked[l]),
      .frame_write(frame_write[l]), .frame_index(frame_index[l]), .frame_error(frame_error[l]),
      .read_address,
      .read_data(lane_read_data[l]), .read_locked(lane_read_locked[l]), .read_error(lane_read_error[l]),
      .write_gray(lane_write_gray[l])
    );
  end

  if (SIDE == 1) begin : timing
    assign timing_data     = lane_read_data[16];
    assign timing_error    = lane_read_error[16];
    assign timing_read_locked = lane_read_locked[16];
    assign timing_gray     = lane_write_gray[16];
    assign timing_lane_locked = locked[16];
  end else begin : no_timing
    assign timing_data     = '0;
    assign timing_error    = 1'b1;
    assign timing_read_locked = 1'b0;
    assign timing_gray     = gray12(4'd0);
    assign timing_lane_locked = 1'b0;
  end

  assign read_data   = lane_read_data[15:0];
  assign read_error  = lane_read_error[15:0];
  assign read_locked = lane_read_locked[15:0];
  assign write_gray  = lane_write_gray[15:0];

  // Phase control against the reference lane
  logic       reference_locked, reference_sweeping;
  logic [3:0] reference_offset, reference_label;

  always_comb begin
    if (SIDE == 1) begin
      reference_locked   = locked[LANES-1];
      reference_sweeping = sweeping[LANES-1];
      reference_offset   = offset[LANES-1];
      reference_label    = label[LANES-1];
    end else begin
      // lane_reference is one-hot, and an OR of the masked lanes takes fewer
      // LUTs than a multiplexer on REF_LANE
      reference_locked   = 1'b0;
      reference_sweeping = 1'b0;
      reference_offset   = '0;
      reference_label    = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_reference[l]) begin
          reference_locked   = reference_locked | locked[l];
          reference_sweeping = reference_sweeping | sweeping[l];
          reference_offset   = reference_offset | offset[l];
          reference_label    = reference_label | label[l];
        end
      end
    end
  end

  lane_side_control #(.DRAIN_CROSSINGS(DRAIN_CROSSINGS)) control (
    .clk(sclk), .rst(rst_side), .pll_locked,
    .reference_locked, .reference_offset, .target_offset(ref_offset),
    .reference_sweeping, .reference_settling, .reference_on_crystal,
    .first_half, .start_cycle, .divider_slip,
    .reference_enable, .lanes_enable, .reference_realign, .reference_retrain,
    .ready(side_ready), .sending(side_sending), .slips
  );

  // Drain sequence
  always_ff @(posedge sclk) begin
    if (rst_word && !drain_allowed) reset_tail <= '0;
    else if (reset_tail != 3'd0)    reset_tail <= reset_tail - 3'd1;

    if (rst_side) begin
      drain_allowed <= 1'b0;
      draining      <= 1'b0;
      drain_count   <= '0;
    end else if (!rst_word && !draining) begin
      drain_allowed <= 1'b1;
    end else if (!draining) begin
      draining    <= 1'b1;
      drain_count <= '0;
    end else if (first_half) begin
      drain_count <= drain_count + 6'd1;
      if (drain_count == 6'(DRAIN_CROSSINGS - 1)) reset_tail <= 3'd4;
    end
  end

  assign phase_ready = side_ready && !rst_word && !draining;

  // Lock history since the last relock or slip. A slip moves every lane's
  // word boundary, so every lane searches again at the realign that follows
  // it and has to lock again before the words are valid. Without the realign a
  // strip lane still counted as locked at its old boundary for the four frames
  // it takes to lose its lock, and the words came back valid with its strips
  // zeroed.
  always_ff @(posedge sclk) begin
    if (rst_side || rst_word || !pll_locked || divider_slip || reference_realign) locked_once <= '0;
    else                                                                          locked_once <= locked_once | locked[15:0];
  end

  // Crossing mark, high while the reference lane writes labels 0 to 5
  always_ff @(posedge sclk) begin
    if (rst_side) mark <= 1'b0;
    else          mark <= (reference_label < 4'd6);
  end

  // Side label and output buffer read
  logic [3:0]       read_label;
  logic [42:0]      output_entries [16];
  logic [42:0]      entry;
  logic [41:0]      output_read;
  logic             output_fresh;
  logic [2:0][6:0]  second_half;
  logic [2:0][6:0]  gearing_data;
  logic [3:0]       output_gray;

  // Every entry carries a round bit that flips with each write of its label.
  // The side keeps the bit of its last read of each label, so an entry that
  // was not written since then (the pipeline in reset, or OUTPUT_DELAY too
  // small) is sent as an all-zero word instead of a word 12 crossings old.
  // Neither set of bits is reset, so a reset on one side cannot make a fresh
  // entry look stale.
  /* verilator lint_off PROCASSINIT */
  logic [11:0] write_round = '0;
  logic [11:0] read_round  = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_pipe) begin
    if (word_strobe) begin
      output_entries[word_label] <= {!write_round[word_label], trigger_word};
      write_round[word_label]    <= !write_round[word_label];
    end
  end

  // Both sides read the same entries by label, so the valid bit decided in the
  // pipeline is the only gate that both halves of a word see alike. A gate on
  // the partner's ready, as first built, closed one side a few cycles before
  // the other and split words at every side reset.
  // The side keeps sending through a drain even after its PLL has dropped lock,
  // and through the control's own drain before it realigns.
  logic sending;

  always_ff @(posedge sclk)
    if (rst_side)                     sending <= 1'b0;
    else if (!rst_word && !draining)  sending <= side_sending;

  // The entry is read in the cycle that starts a crossing and taken by the
  // serializers at its end, a pipeline cycle or more after the write
  // (doc/lanes.rst). The label and the round bit that a fresh entry differs
  // from are registered a crossing ahead, so the path from the label register
  // is the LUT RAM, the fresh test and the half select. The round bit is
  // recorded in the cycle in which it is tested, so a read that comes before
  // the write finds the entry stale once and not for good.
  logic read_expected;

  assign entry        = output_entries[read_label];
  assign output_fresh = sending && (entry[42] != read_expected);
  assign output_read  = output_fresh ? entry[41:0] : '0;

  always_ff @(posedge sclk)
    if (first_half) read_round[read_label] <= entry[42];

  // The serializers take bits 13 to 7 of each lane at the end of the cycle that
  // starts a crossing, and bits 6 to 0 from a register a cycle later. D0 is
  // sent first. A register between the entry read and the first half would
  // cost half a crossing of latency.
  logic [3:0] next_label;

  assign next_label = label_sub(reference_label, output_delay);

  always_ff @(posedge sclk) begin
    if (rst_side) begin
      second_half <= '0;
      output_gray <= gray12(4'd0);
    end else if (first_half) begin
      output_gray <= gray12(read_label);
      for (int j = 0; j < 3; j++) second_half[j] <= output_read[34 - 14 * j -: 7];
    end
  end

  always_ff @(posedge sclk)
    if (first_half) begin
      read_label    <= next_label;
      read_expected <= (next_label == read_label) ? entry[42] : read_round[next_label];
    end

  for (genvar j = 0; j < 3; j++) begin : trigger
    for (genvar b = 0; b < 7; b++) begin : bits
      assign gearing_data[j][b] = first_half ? output_read[41 - 14 * j - b] : second_half[j][6 - b];
    end

    ODDR71B gearing (
      .SCLK(sclk), .ECLK(out_eclk[j]), .RST(rst_side),
      .D6(gearing_data[j][6]), .D5(gearing_data[j][5]), .D4(gearing_data[j][4]), .D3(gearing_data[j][3]),
      .D2(gearing_data[j][2]), .D1(gearing_data[j][1]), .D0(gearing_data[j][0]),
      .Q(trigger_pad[j])
    );
  end

  // Read margin, seen by the side
  //
  // The round bit of the entry is sampled again on the falling edge in the
  // middle of the read cycle, and that of the label just read once more a cycle
  // after the read. A write that lands less than half a word-clock cycle
  // (6.24 ns) before the serializers take the entry, or after they took it,
  // shows as a change between two of these samples. Either sets read_short for
  // a crossing. The samples cross from the pipeline clock and can go
  // metastable, which only decides the flag. The write_round flip-flops stand in
  // for bit 42 of the LUT RAM, which has one read port.
  logic [11:0] rounds_early;
  logic        round_taken, read_late, read_short;
  logic [3:0]  label_taken;

  // all twelve bits, so the half cycle to the falling edge has no multiplexer
  always_ff @(negedge sclk)
    rounds_early <= write_round;

  always_ff @(posedge sclk) begin
    if (first_half) begin
      label_taken <= read_label;
      round_taken <= entry[42];
    end

    if (rst_side) begin
      read_late  <= 1'b0;
      read_short <= 1'b0;
    end else if (first_half) begin
      read_short <= read_late || (output_fresh && rounds_early[read_label] == read_expected);
    end else begin
      read_late  <= sending && write_round[label_taken] != round_taken;
    end
  end

  // Output buffer margin, seen from the pipeline at each write
  //
  // The side's read label arrives two cycles late, so a write is proven safe
  // when the side is still at least two labels short of it. A distance of 0 or
  // 1 means the side reads, or has just read, the entry of the crossing before.
  // The side's own flag is held for a crossing and taken through two
  // flip-flops.
  (* async_reg = "true" *) logic ready_meta, ready_sync;
  (* async_reg = "true" *) logic short_meta, short_sync;
  logic label_fault;

  always_ff @(posedge clk_pipe) begin
    ready_meta <= side_ready;
    ready_sync <= ready_meta;
    short_meta <= read_short;
    short_sync <= short_meta;
  end

  margin_monitor #(.LOCAL_WRITES(1'b1)) output_monitor (
    .clk(clk_pipe), .rst(rst_pipe),
    .remote_gray(output_gray), .check(word_strobe && ready_sync), .local_label(word_label),
    .fault(label_fault)
  );

  // A close read can cut only a valid word, so the side's flag counts while
  // the last four words written include a valid one. Reads of zero words, as
  // while the sides align and before p is loaded, are not flagged.
  logic [2:0] valid_recent;

  always_ff @(posedge clk_pipe)
    if (rst_pipe)         valid_recent <= '0;
    else if (word_strobe) valid_recent <= word_valid ? 3'd4 : valid_recent - {2'd0, valid_recent != 3'd0};

  always_ff @(posedge clk_pipe)
    output_margin <= label_fault || (short_sync && valid_recent != 3'd0 && !rst_pipe);

  // Register bus
  logic [31:0] read_value;
  logic        read_known, write_allowed;
  logic [5:0]  lane_number;
  logic [1:0]  lane_register;
  logic        lane_hit;

  // The lane slot addresses the bank's status RAM, so it is decoded apart from
  // the read. Lane n sits at 0x0100 + 4n, lanes 0 to 15 on the left and 16 to
  // 32 on the right, so the decode takes address bits and needs no compare of
  // the whole address. The slot matters only on a hit.
  always_comb begin
    lane_number   = reg_addr[7:2];
    lane_register = reg_addr[1:0];
    slot          = (SIDE == 1) ? SLOT_BITS'({lane_number[5], lane_number[3:0]}) : SLOT_BITS'(lane_number[3:0]);
    lane_hit      = (reg_addr[15:8] == 8'h01) &&
                    ((lane_number[5:4] == 2'(SIDE)) || (SIDE == 1 && lane_number == 6'd32));
  end

  always_comb begin
    read_value    = '0;
    read_known    = 1'b0;
    write_allowed = 1'b0;
    if (lane_hit) begin
      read_known = 1'b1;
      case (lane_register)
        2'd0: read_value = {slot_retrain_count, 5'd0, tap[slot], label[slot],
                            1'b0, offset[slot], zeroed[slot], sweeping[slot], locked[slot]};
        2'd1: begin
          read_value    = {25'd0, slot_tap_setting};
          write_allowed = 1'b1;
        end
        2'd2: read_value = {16'd0, slot_error_count};
        default: read_value = {17'd0, slot_window_last, 1'b0, slot_window_first};
      endcase
    end else if (reg_addr == SIDE_BASE) begin
      read_known    = 1'b1;
      write_allowed = 1'b1;
      read_value    = {16'd0, retrain_threshold, 4'd0, ref_offset};
    end else if (reg_addr == SIDE_BASE + 16'd1) begin
      read_known = 1'b1;
      read_value = {23'd0, start_cycle, slips, 3'd0, side_ready};
    end else if (reg_addr == SIDE_BASE + 16'd2) begin
      read_known    = 1'b1;
      write_allowed = 1'b1;
      read_value    = {28'd0, output_delay};
    end else if (SIDE == 0 && reg_addr == SIDE_BASE + 16'd3) begin
      read_known    = 1'b1;
      write_allowed = 1'b1;
      read_value    = {28'd0, ref_lane};
    end else if (SIDE == 1 && reg_addr == 16'h0029) begin
      read_known = 1'b1;
      read_value = {16'd0, disagree_count};
    end else if (SIDE == 1 && reg_addr == 16'h002A) begin
      read_known = 1'b1;
      read_value = {16'd0, crc_error_count};
    end else if (SIDE == 1 && reg_addr == 16'h002B) begin
      read_known    = 1'b1;
      write_allowed = 1'b1;
      read_value    = {24'd0, track_threshold};
    end
  end

  // A reset answers every access with an error, so nothing waits on a side in reset
  always_ff @(posedge sclk) begin
    reg_ack   <= reg_strobe;
    reg_error <= reg_strobe && (rst_word || !read_known || (reg_write && !write_allowed));
    reg_rdata <= (reg_strobe && !reg_write && read_known && !rst_word) ? read_value : '0;
  end

  // LANE_TAP is written into the lane bank
  assign tap_setting_write = reg_strobe && reg_write && !rst_word && !rst_config && lane_hit && write_allowed;

  always_ff @(posedge sclk) begin
    retrain_all <= 1'b0;
    if (rst_config) begin
      ref_offset        <= 4'd0;
      retrain_threshold <= 8'd8;
      output_delay      <= 4'(OUTPUT_DELAY_RESET);
      ref_lane          <= 4'd0;
      track_threshold   <= 8'd2;
    end else if (reg_strobe && reg_write && !rst_word && read_known && write_allowed) begin
      if (reg_addr == SIDE_BASE) begin
        ref_offset        <= (reg_wdata[3:0] > 4'd13) ? 4'd13 : reg_wdata[3:0];
        retrain_threshold <= reg_wdata[15:8];
        retrain_all       <= reg_wdata[16];
      end
      else if (reg_addr == SIDE_BASE + 16'd2) output_delay    <= (reg_wdata[3:0] > 4'd11) ? 4'd11 : reg_wdata[3:0];
      else if (reg_addr == SIDE_BASE + 16'd3) ref_lane        <= reg_wdata[3:0];
      else if (reg_addr == 16'h002B)          track_threshold <= reg_wdata[7:0];
    end
  end

endmodule
