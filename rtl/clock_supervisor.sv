// Bunch clock supervision and reference switching, in the 25 MHz oscillator domain.
//
// A Gray counter on the bunch clock is sampled every oscillator cycle. The clock
// is present while the count moves within 1 us, qualified after it has moved at
// the nominal rate for a full 100 us window, and counted over 1 ms for
// BUNCH_FREQUENCY. A lost clock switches the reference multiplexer to the
// crystal at once in its plain mode. A forced move to the crystal first takes
// the reference out of the valid condition for 1 us, as a relock does. The way
// back is taken only while both clocks run: first the multiplexer goes to its
// glitch-free mode, and a few cycles later the select moves. Every move of the
// select raises reference_settling until the PLLs have pulled over to the new
// reference, and the lane sides train no phase reference meanwhile.
module clock_supervisor (
  input  logic        clk,
  input  logic        rst,
  input  logic        bunch_clk,

  input  logic        automatic_switching,
  input  logic        force_crystal,
  input  logic        relock_request,

  input  logic        left_locked_async,
  input  logic        right_locked_async,
  input  logic        pipe_locked_async,
  input  logic        eth_locked_async,
  input  logic        trigger_valid_async,

  output logic        select_crystal,
  output logic        mux_mode,
  output logic        detector_pll_reset,
  output logic        on_bunch_clock,
  output logic        reference_settling,

  output logic        bunch_present,
  output logic        bunch_qualified,
  output logic [3:0]  pll_locked,
  output logic [15:0] bunch_frequency,
  output logic [15:0] relock_count,
  output logic [15:0] recovery_time
);

  localparam int SILENT_LIMIT   = 25;      // 1 us
  localparam int QUALIFY_CYCLES = 2500;    // 100 us
  localparam int QUALIFY_LOW    = 4004;    // 4,008 edges per 100 us within 0.1 %, so 40.00 MHz (4,000) fails
  localparam int QUALIFY_HIGH   = 4012;
  localparam int FREQUENCY_CYCLES = 25000; // 1 ms
  localparam int US_CYCLES      = 25;
  localparam int PREPARE_CYCLES = 8;
  localparam int RELOCK_CYCLES  = 25;
  localparam int SETTLE_CYCLES  = 800;     // 32 us, the 1,280 crossings of the pull-in

  // Bunch clock edge counter, Gray coded, free running from its configured state
  /* verilator lint_off PROCASSINIT */
  logic [15:0] bunch_count = '0;
  logic [15:0] bunch_gray  = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge bunch_clk) begin
    bunch_count <= bunch_count + 16'd1;
    bunch_gray  <= (bunch_count + 16'd1) ^ ((bunch_count + 16'd1) >> 1);
  end

  // Sampled count
  logic [15:0] gray_meta, gray_sync;

  always_ff @(posedge clk) begin
    gray_meta <= bunch_gray;
    gray_sync <= gray_meta;
  end

  logic [15:0] sampled_count, last_count;

  always_comb
    for (int i = 0; i < 16; i++) sampled_count[i] = ^(gray_sync >> i);

  // Presence
  logic [4:0] silent_cycles;

  always_ff @(posedge clk)
    if (rst) begin
      last_count    <= '0;
      silent_cycles <= 5'(SILENT_LIMIT);
    end else begin
      last_count <= sampled_count;
      if (sampled_count != last_count)             silent_cycles <= '0;
      else if (silent_cycles != 5'(SILENT_LIMIT)) silent_cycles <= silent_cycles + 5'd1;
    end

  assign bunch_present = silent_cycles != 5'(SILENT_LIMIT);

  // Qualification over 100 us, restarted whenever the clock goes away
  logic [11:0] qualify_cycle;
  logic [15:0] qualify_start;
  logic [15:0] qualify_edges;

  assign qualify_edges = sampled_count - qualify_start;

  always_ff @(posedge clk)
    if (rst || !bunch_present) begin
      qualify_cycle   <= '0;
      qualify_start   <= sampled_count;
      bunch_qualified <= 1'b0;
    end else if (qualify_cycle == 12'(QUALIFY_CYCLES - 1)) begin
      qualify_cycle   <= '0;
      qualify_start   <= sampled_count;
      bunch_qualified <= qualify_edges >= 16'(QUALIFY_LOW) && qualify_edges <= 16'(QUALIFY_HIGH);
    end else begin
      qualify_cycle <= qualify_cycle + 12'd1;
    end

  // Edges in the last 1 ms
  logic [14:0] frequency_cycle;
  logic [15:0] frequency_start;

  always_ff @(posedge clk)
    if (rst) begin
      frequency_cycle <= '0;
      frequency_start <= sampled_count;
      bunch_frequency <= '0;
    end else if (frequency_cycle == 15'(FREQUENCY_CYCLES - 1)) begin
      frequency_cycle <= '0;
      frequency_start <= sampled_count;
      bunch_frequency <= sampled_count - frequency_start;
    end else begin
      frequency_cycle <= frequency_cycle + 15'd1;
    end

  // Lock and valid flags from other domains
  logic [4:0] flags_meta, flags_sync;

  always_ff @(posedge clk) begin
    flags_meta <= {trigger_valid_async, eth_locked_async, pipe_locked_async, right_locked_async, left_locked_async};
    flags_sync <= flags_meta;
  end

  assign pll_locked = flags_sync[3:0];

  logic detector_locked, trigger_valid;

  assign detector_locked = &flags_sync[2:0];
  assign trigger_valid   = flags_sync[4];

  // Reference switching
  typedef enum logic [1:0] {ON_CRYSTAL, PREPARE, ON_BUNCH, LEAVE} state_t;
  state_t state;
  logic [3:0] prepare_cycle;
  logic [4:0] leave_cycle;

  always_ff @(posedge clk)
    if (rst) begin
      state          <= ON_CRYSTAL;
      select_crystal <= 1'b1;
      mux_mode       <= 1'b1;
      prepare_cycle  <= '0;
      leave_cycle    <= '0;
    end else begin
      case (state)
        ON_BUNCH:
          if (!bunch_present) begin
            state          <= ON_CRYSTAL;
            select_crystal <= 1'b1;
            mux_mode       <= 1'b1;
          end else if (force_crystal) begin
            state       <= LEAVE;
            leave_cycle <= 5'(US_CYCLES - 1);
          end
        // Valid held off for 1 us, so the words in flight leave on the bunch grid
        LEAVE:
          if (!bunch_present) begin
            state          <= ON_CRYSTAL;
            select_crystal <= 1'b1;
            mux_mode       <= 1'b1;
          end else if (leave_cycle == '0) begin
            state          <= ON_CRYSTAL;
            select_crystal <= 1'b1;
          end else begin
            leave_cycle <= leave_cycle - 5'd1;
          end
        PREPARE:
          if (!bunch_present || force_crystal || !automatic_switching) begin
            state    <= ON_CRYSTAL;
            mux_mode <= 1'b1;
          end else if (prepare_cycle == 4'(PREPARE_CYCLES - 1)) begin
            state          <= ON_BUNCH;
            select_crystal <= 1'b0;
          end else begin
            prepare_cycle <= prepare_cycle + 4'd1;
          end
        default:
          if (!bunch_present) begin
            mux_mode <= 1'b1;
          end else if (bunch_qualified && automatic_switching && !force_crystal) begin
            state         <= PREPARE;
            mux_mode      <= 1'b0;
            prepare_cycle <= '0;
          end
      endcase
    end

  // Reference settling
  // The PLLs keep their lock through a move and pull their phase over to the
  // new reference for up to SETTLE_CYCLES. We count them in full even when a PLL
  // relocks, because the other two may still be pulling, and keep at least 1 us
  // after the lock, so that word clocks stopped by the relock still see the level.
  logic       select_before;
  logic [9:0] settle_cycle;

  always_ff @(posedge clk)
    if (rst) begin
      select_before      <= 1'b1;
      settle_cycle       <= '0;
      reference_settling <= 1'b0;
    end else begin
      select_before <= select_crystal;
      if (select_crystal != select_before) begin
        settle_cycle       <= 10'(SETTLE_CYCLES - 1);
        reference_settling <= 1'b1;
      end else if (reference_settling && !detector_locked && settle_cycle < 10'(US_CYCLES)) begin
        settle_cycle <= 10'(US_CYCLES - 1);
      end else if (settle_cycle != '0) begin
        settle_cycle <= settle_cycle - 10'd1;
      end else begin
        reference_settling <= 1'b0;
      end
    end

  // Relock pulse to the detector PLLs. The valid bit is dropped 1 us ahead of
  // the PLL reset, so the edge clocks never stop inside a valid word.
  logic [4:0] relock_cycle;
  logic       relock_waiting;

  assign on_bunch_clock = state == ON_BUNCH && !relock_waiting && !detector_pll_reset;

  always_ff @(posedge clk)
    if (rst) begin
      relock_cycle       <= '0;
      relock_waiting     <= 1'b0;
      detector_pll_reset <= 1'b0;
    end else if (relock_request && !relock_waiting && !detector_pll_reset) begin
      relock_cycle   <= 5'(RELOCK_CYCLES - 1);
      relock_waiting <= 1'b1;
    end else if (relock_cycle != 0) begin
      relock_cycle <= relock_cycle - 5'd1;
    end else if (relock_waiting) begin
      relock_waiting     <= 1'b0;
      relock_cycle       <= 5'(RELOCK_CYCLES - 1);
      detector_pll_reset <= 1'b1;
    end else begin
      detector_pll_reset <= 1'b0;
    end

  // Relocks after the first lock
  logic locked_before, locked_once;

  always_ff @(posedge clk)
    if (rst) begin
      locked_before <= 1'b0;
      locked_once   <= 1'b0;
      relock_count  <= '0;
    end else begin
      locked_before <= detector_locked;
      if (detector_locked && !locked_before) begin
        locked_once <= 1'b1;
        if (locked_once && relock_count != '1) relock_count <= relock_count + 16'd1;
      end
    end

  // Time from the return of the bunch clock to the first valid trigger word
  logic        present_before, valid_before, measuring;
  logic [4:0]  us_cycle;
  logic [15:0] us_count;

  always_ff @(posedge clk)
    if (rst) begin
      present_before <= 1'b0;
      valid_before   <= 1'b0;
      measuring      <= 1'b0;
      us_cycle       <= '0;
      us_count       <= '0;
      recovery_time  <= '0;
    end else begin
      present_before <= bunch_present;
      valid_before   <= trigger_valid;
      us_cycle       <= us_cycle == 5'(US_CYCLES - 1) ? '0 : us_cycle + 5'd1;

      if (bunch_present && !present_before) begin
        measuring <= 1'b1;
        us_cycle  <= '0;
        us_count  <= '0;
      end else if (!bunch_present) begin
        measuring <= 1'b0;
      end else if (measuring && trigger_valid && !valid_before) begin
        measuring     <= 1'b0;
        recovery_time <= us_count;
      end else if (measuring && us_cycle == 5'(US_CYCLES - 1) && us_count != '1) begin
        us_count <= us_count + 16'd1;
      end
    end

endmodule
