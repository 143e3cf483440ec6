// Former EHXPLLL model, which placed the edges of each output on its own. Kept
// unchanged below this header as the bad input of pll-model-negative.
// Behavioural model of the ECP5 EHXPLLL
//
// The VCO period follows from the measured reference period and the dividers,
// and every output is placed at its CPHASE + FPHASE/8 VCO cycles from a common
// origin. The feedback output is lined up with the reference: at once while the
// PLL acquires, and afterwards at most SLEW_PS per reference edge, so a switch
// between two running references of the same frequency pulls the phase without
// losing lock. LOCK rises after the lock time of steady reference. It falls when
// the reference stops for three periods, when the period moves by more than 1 %
// for four edges in a row, or on RST. With FEEDBK_PATH "USERCLOCK" the fed-back
// output is the one enabled output whose VCO would lie in 400 to 800 MHz.
//
// Lock time: +pll_lock_us=N, default 15,000 us. The PLL lock time belongs to the
// sysCLOCK PLL Timing table of the ECP5 and ECP5-5G Family Data Sheet, but its
// value could not be read from any source available to us. The default is an
// assumed maximum of 15 ms, to be checked against that table. +pll_first_lock_us=N
// sets the first lock after configuration alone, so that a run can relock at the
// assumed time without spending it on the bring-up as well.
`timescale 1ns / 1fs
module EHXPLLL (CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC,
                RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3, CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK,
                CLKINTFB);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";
  input  CLKI;
  input  CLKFB;
  input  PHASESEL1;
  input  PHASESEL0;
  input  PHASEDIR;
  input  PHASESTEP;
  input  PHASELOADREG;
  input  STDBY;
  input  PLLWAKESYNC;
  input  RST;
  input  ENCLKOP;
  input  ENCLKOS;
  input  ENCLKOS2;
  input  ENCLKOS3;
  output reg CLKOP = 1'b0;
  output reg CLKOS = 1'b0;
  output reg CLKOS2 = 1'b0;
  output reg CLKOS3 = 1'b0;
  output LOCK;
  output INTLOCK;
  output REFCLK;
  output CLKINTFB;

  localparam real SLEW_PS = 10.0;

  localparam real PHASE_OP  = CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0;
  localparam real PHASE_OS  = CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0;
  localparam real PHASE_OS2 = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
  localparam real PHASE_OS3 = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;

  reg     locked  = 1'b0;
  reg     running = 1'b0;
  real    lock_time;
  real    reference_period = 0.0;
  real    last_reference = -1.0;
  real    acquire_start = 0.0;
  real    vco_period = 1.0;
  real    origin = 0.0;
  real    feedback_phase = 0.0;
  integer feedback_divider = 0;
  integer reference_edges = 0;
  integer odd_periods = 0;
  integer lock_us;
  integer first_lock_us;

  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  initial begin
    if (!$value$plusargs("pll_lock_us=%d", lock_us)) lock_us = 15000;
    if (!$value$plusargs("pll_first_lock_us=%d", first_lock_us)) first_lock_us = lock_us;
    lock_time = first_lock_us * 1000.0;
  end

  always @(posedge locked) begin
    lock_time = lock_us * 1000.0;
  end

  function integer pick_feedback(input real pfd_mhz);
    integer count;
    begin
      pick_feedback = 0;
      count = 0;
      if (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") pick_feedback = CLKOP_DIV;
      else if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") pick_feedback = CLKOS_DIV;
      else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") pick_feedback = CLKOS2_DIV;
      else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") pick_feedback = CLKOS3_DIV;
      else begin
        if (CLKOP_ENABLE == "ENABLED" && in_range(pfd_mhz * CLKFB_DIV * CLKOP_DIV)) begin
          pick_feedback = CLKOP_DIV; count = count + 1;
        end
        if (CLKOS_ENABLE == "ENABLED" && in_range(pfd_mhz * CLKFB_DIV * CLKOS_DIV)) begin
          pick_feedback = CLKOS_DIV; count = count + 1;
        end
        if (CLKOS2_ENABLE == "ENABLED" && in_range(pfd_mhz * CLKFB_DIV * CLKOS2_DIV)) begin
          pick_feedback = CLKOS2_DIV; count = count + 1;
        end
        if (CLKOS3_ENABLE == "ENABLED" && in_range(pfd_mhz * CLKFB_DIV * CLKOS3_DIV)) begin
          pick_feedback = CLKOS3_DIV; count = count + 1;
        end
        if (count != 1) pick_feedback = 0;
      end
    end
  endfunction

  function in_range(input real vco_mhz);
    in_range = vco_mhz >= 400.0 && vco_mhz <= 800.0;
  endfunction

  function real feedback_output_phase(input integer divider);
    begin
      if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") feedback_output_phase = PHASE_OS;
      else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") feedback_output_phase = PHASE_OS2;
      else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") feedback_output_phase = PHASE_OS3;
      else if (FEEDBK_PATH == "USERCLOCK" && CLKOP_ENABLE == "ENABLED" && divider == CLKOP_DIV) feedback_output_phase = PHASE_OP;
      else if (FEEDBK_PATH == "USERCLOCK" && CLKOS_ENABLE == "ENABLED" && divider == CLKOS_DIV) feedback_output_phase = PHASE_OS;
      else if (FEEDBK_PATH == "USERCLOCK" && CLKOS2_ENABLE == "ENABLED" && divider == CLKOS2_DIV) feedback_output_phase = PHASE_OS2;
      else if (FEEDBK_PATH == "USERCLOCK") feedback_output_phase = PHASE_OS3;
      else feedback_output_phase = PHASE_OP;
    end
  endfunction

  // Reference edges
  real now, period, error, feedback_period;

  always @(posedge RST)
    if (PLLRST_ENA == "ENABLED") begin
      locked = 1'b0;
      running = 1'b0;
      reference_period = 0.0;
      last_reference = -1.0;
    end

  always @(posedge CLKI)
    if (!(RST && PLLRST_ENA == "ENABLED")) begin
      now = $realtime;
      if (last_reference >= 0.0) begin
        period = now - last_reference;
        if (reference_period == 0.0) begin
          reference_period = period;
          acquire_start = now;
          odd_periods = 0;
        end else if (period > 1.01 * reference_period || period < 0.99 * reference_period) begin
          // One odd period (a glitch-free reference switch) is absorbed, four in a row are a new reference
          odd_periods = odd_periods + 1;
          if (odd_periods >= 4) begin
            reference_period = period;
            acquire_start = now;
            locked = 1'b0;
            odd_periods = 0;
          end
        end else begin
          reference_period = 0.875 * reference_period + 0.125 * period;
          odd_periods = 0;
        end
      end
      last_reference = now;
      reference_edges = reference_edges + 1;

      // The feedback output is picked once the reference has held its period for four edges
      if (reference_period > 0.0 && odd_periods == 0 && now - acquire_start > 3.5 * reference_period
          && feedback_divider == 0) begin
        feedback_divider = pick_feedback(1000.0 / (reference_period * CLKI_DIV));
        feedback_phase = feedback_output_phase(feedback_divider);
        if (feedback_divider == 0) begin
          $display("%m: no single output can be the feedback at %0t", $time);
          $stop;
        end
      end

      if (reference_period > 0.0 && feedback_divider != 0 && reference_edges % CLKI_DIV == 0) begin
        vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * feedback_divider);
        feedback_period = vco_period * feedback_divider;
        error = now - (origin + feedback_phase * vco_period);
        error = error - feedback_period * $floor(error / feedback_period + 0.5);
        if (!running || !locked) origin = origin + error;
        else if (error > SLEW_PS / 1000.0) origin = origin + SLEW_PS / 1000.0;
        else if (error < -SLEW_PS / 1000.0) origin = origin - SLEW_PS / 1000.0;
        else origin = origin + error;
        running = 1'b1;
        if (!locked && now - acquire_start >= lock_time) locked = 1'b1;
      end
    end

  // A stopped reference drops LOCK, the outputs run on at the last rate
  always begin
    #100.0;
    if (reference_period > 0.0 && $realtime - last_reference > 3.0 * reference_period) begin
      locked = 1'b0;
      reference_period = 0.0;
      last_reference = -1.0;
    end
  end

  // Outputs
  function real next_edge(input real phase, input integer divider);
    real base, step;
    begin
      base = origin + phase * vco_period;
      step = divider * vco_period;
      next_edge = base + step * ($floor(($realtime - base) / step) + 1.0);
      if (next_edge - $realtime < 0.001) next_edge = next_edge + step;
    end
  endfunction

  real op_next, os_next, os2_next, os3_next;

  initial if (CLKOP_ENABLE == "ENABLED") forever begin
    if (!running) @(posedge running);
    op_next = next_edge(PHASE_OP, CLKOP_DIV);
    #(op_next - $realtime) CLKOP = running;
    #(CLKOP_DIV * vco_period / 2.0) CLKOP = 1'b0;
  end

  initial if (CLKOS_ENABLE == "ENABLED") forever begin
    if (!running) @(posedge running);
    os_next = next_edge(PHASE_OS, CLKOS_DIV);
    #(os_next - $realtime) CLKOS = running;
    #(CLKOS_DIV * vco_period / 2.0) CLKOS = 1'b0;
  end

  initial if (CLKOS2_ENABLE == "ENABLED") forever begin
    if (!running) @(posedge running);
    os2_next = next_edge(PHASE_OS2, CLKOS2_DIV);
    #(os2_next - $realtime) CLKOS2 = running;
    #(CLKOS2_DIV * vco_period / 2.0) CLKOS2 = 1'b0;
  end

  initial if (CLKOS3_ENABLE == "ENABLED") forever begin
    if (!running) @(posedge running);
    os3_next = next_edge(PHASE_OS3, CLKOS3_DIV);
    #(os3_next - $realtime) CLKOS3 = running;
    #(CLKOS3_DIV * vco_period / 2.0) CLKOS3 = 1'b0;
  end

  // A user feedback path that carries no clock is a wiring fault
  real last_feedback = 0.0;

  always @(posedge CLKFB)
    last_feedback = $realtime;

  always begin
    #1000.0;
    if (FEEDBK_PATH == "USERCLOCK" && locked && $realtime - last_feedback > 4.0 * reference_period * CLKI_DIV) begin
      $display("%m: CLKFB carries no clock at %0t", $time);
      $stop;
    end
  end
endmodule
