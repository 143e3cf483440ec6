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
//
// Crossing clock skew: +crossing_skew_ps=N, default 0, moves the CLKOS edges of
// the pipeline PLL (instance pipe_pll, whose CLKOS drives crossing_clk) by N ps
// against its other outputs. It stands for a difference between the two clock
// trees, so the feedback alignment does not see it. The testbench may change
// os_skew_ps while the PLL runs.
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
  real    os_skew_ps = 0.0;
  string  instance_path;

  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  initial begin
    if (!$value$plusargs("pll_lock_us=%d", lock_us)) lock_us = 15000;
    if (!$value$plusargs("pll_first_lock_us=%d", first_lock_us)) first_lock_us = lock_us;
    lock_time = first_lock_us * 1000.0;
    instance_path = $sformatf("%m");
    if (instance_path.len() >= 8 && instance_path.substr(instance_path.len() - 8, instance_path.len() - 1) == "pipe_pll")
      if ($value$plusargs("crossing_skew_ps=%f", os_skew_ps))
        $display("%m: CLKOS moved by %0.1f ps against the other outputs", os_skew_ps);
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
  // One process places the edges of all four outputs. Every edge is a count of
  // VCO cycles from the origin, rounded to the femtosecond in one expression, so
  // outputs that share a VCO edge share its event time, also while the origin
  // slews. Computed per output, the two sums differed in their last bit beyond
  // about 2 ms, and a 40.08 MHz edge 1 fs ahead of the pipeline clock edge is a
  // race for every flip-flop that samples one clock on the other.
  function real edge_fs(input real present, input real phase, input integer divider, input real offset);
    real base, step, cycles;
    begin
      base = origin + (phase + offset) * vco_period;
      step = divider * vco_period;
      cycles = phase + offset + divider * ($floor((present - base) / step) + 1.0);
      edge_fs = $floor((origin + cycles * vco_period) * 1.0e6 + 0.5);
      if (edge_fs - present * 1.0e6 < 1000.0) edge_fs = $floor((origin + (cycles + divider) * vco_period) * 1.0e6 + 0.5);
    end
  endfunction

  function real earliest(input real a, input real b);
    earliest = a < b ? a : b;
  endfunction

  real present, present_fs, next_fs, os_offset;
  real op_rise, op_fall, os_rise, os_fall, os2_rise, os2_fall, os3_rise, os3_fall;

  // $realtime is copied into a real before any arithmetic, because Verilator
  // 5.046 took it as whole nanoseconds inside a cast. The quarter femtosecond
  // keeps the delay whole whether the simulator rounds or truncates it.
  initial forever begin
    if (!running) @(posedge running);
    present = $realtime;
    present_fs = $floor(present * 1.0e6 + 0.5);
    next_fs = present_fs + 1.0e9;

    if (CLKOP_ENABLE == "ENABLED") begin
      op_rise = edge_fs(present, PHASE_OP, CLKOP_DIV, 0.0);
      op_fall = edge_fs(present, PHASE_OP, CLKOP_DIV, CLKOP_DIV / 2.0);
      next_fs = earliest(next_fs, earliest(op_rise, op_fall));
    end
    if (CLKOS_ENABLE == "ENABLED") begin
      os_offset = os_skew_ps / 1000.0 / vco_period;
      os_rise = edge_fs(present, PHASE_OS, CLKOS_DIV, os_offset);
      os_fall = edge_fs(present, PHASE_OS, CLKOS_DIV, CLKOS_DIV / 2.0 + os_offset);
      next_fs = earliest(next_fs, earliest(os_rise, os_fall));
    end
    if (CLKOS2_ENABLE == "ENABLED") begin
      os2_rise = edge_fs(present, PHASE_OS2, CLKOS2_DIV, 0.0);
      os2_fall = edge_fs(present, PHASE_OS2, CLKOS2_DIV, CLKOS2_DIV / 2.0);
      next_fs = earliest(next_fs, earliest(os2_rise, os2_fall));
    end
    if (CLKOS3_ENABLE == "ENABLED") begin
      os3_rise = edge_fs(present, PHASE_OS3, CLKOS3_DIV, 0.0);
      os3_fall = edge_fs(present, PHASE_OS3, CLKOS3_DIV, CLKOS3_DIV / 2.0);
      next_fs = earliest(next_fs, earliest(os3_rise, os3_fall));
    end

    #((next_fs - present_fs + 0.25) / 1.0e6);

    if (CLKOP_ENABLE == "ENABLED" && op_rise == next_fs) CLKOP = running;
    if (CLKOP_ENABLE == "ENABLED" && op_fall == next_fs) CLKOP = 1'b0;
    if (CLKOS_ENABLE == "ENABLED" && os_rise == next_fs) CLKOS = running;
    if (CLKOS_ENABLE == "ENABLED" && os_fall == next_fs) CLKOS = 1'b0;
    if (CLKOS2_ENABLE == "ENABLED" && os2_rise == next_fs) CLKOS2 = running;
    if (CLKOS2_ENABLE == "ENABLED" && os2_fall == next_fs) CLKOS2 = 1'b0;
    if (CLKOS3_ENABLE == "ENABLED" && os3_rise == next_fs) CLKOS3 = running;
    if (CLKOS3_ENABLE == "ENABLED" && os3_fall == next_fs) CLKOS3 = 1'b0;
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
