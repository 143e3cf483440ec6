// Coincident edges of the EHXPLLL model, with the pipeline PLL's settings
module pll_model_tb;
  timeunit 1ns;
  timeprecision 1fs;

  real bunch_period = 1.0e3 / 40.08;

  logic reference = 1'b0;
  logic pipe_clk, pipe_crossing, crossing_clk, locked;

  // Reference on a fixed grid, stepped later by step_ns at step_us
  real run_us = 5000.0;
  real step_us = 1000.0;
  real step_ns = 4.4;

  real step_at = -1.0;

  initial begin
    longint g;
    real shift;
    g = 0;
    shift = 0.0;
    void'($value$plusargs("run_us=%f", run_us));
    void'($value$plusargs("step_us=%f", step_us));
    void'($value$plusargs("step_ns=%f", step_ns));
    forever begin
      if (step_at < 0.0 && g * bunch_period >= step_us * 1.0e3) shift = step_ns;
      #(100.0 + g * bunch_period + shift - $realtime);
      if (step_at < 0.0 && shift != 0.0) step_at = $realtime;
      reference = 1'b1;
      #(bunch_period / 2.0);
      reference = 1'b0;
      g++;
    end
  end

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("USERCLOCK"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4),  .CLKOP_CPHASE(3),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(11), .CLKOS_FPHASE(0),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .PLLRST_ENA("ENABLED")
  ) pipe_pll (
    .CLKI(reference), .CLKFB(crossing_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pipe_clk), .CLKOS(pipe_crossing), .CLKOS2(), .CLKOS3(),
    .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  DCCA crossing_buffer (.CLKI(pipe_crossing), .CE(1'b1), .CLKO(crossing_clk));

  // Edge times
  real pipe_rise = -1.0;
  real crossing_rise = -1.0;
  int  pipe_edges = 0;

  always @(posedge pipe_clk) begin
    pipe_rise = $realtime;
    pipe_edges++;
  end

  // Every crossing clock edge must fall on a pipeline clock edge at exactly
  // the same femtosecond, with three pipeline edges per crossing. The check
  // waits 100 ps so that both edges of the time step have been seen.
  int crossings = 0;
  int errors = 0;
  int pipe_edges_before = 0;
  real worst_fs = 0.0;

  always @(posedge crossing_clk) begin
    crossing_rise = $realtime;
    #0.1;
    if (locked) begin
      crossings++;
      if (pipe_rise != crossing_rise || (crossings > 1 && pipe_edges - pipe_edges_before != 3)) begin
        errors++;
        if ((pipe_rise - crossing_rise) * 1.0e6 > worst_fs) worst_fs = (pipe_rise - crossing_rise) * 1.0e6;
        if ((crossing_rise - pipe_rise) * 1.0e6 > worst_fs) worst_fs = (crossing_rise - pipe_rise) * 1.0e6;
        if (errors <= 10)
          $display("%.6f ns ERROR crossing edge at %.6f ns, pipeline edge at %.6f ns, %0d pipeline edges",
                   $realtime, crossing_rise, pipe_rise, pipe_edges - pipe_edges_before);
      end
    end
    pipe_edges_before = pipe_edges;
  end

  // Lock and pull-in
  real locked_at = -1.0;
  real reference_rise = 0.0;
  real pulled_at = -1.0;

  always @(posedge locked) if (locked_at < 0.0) locked_at = $realtime;

  always @(posedge reference) begin
    reference_rise = $realtime;
    #0.1;
    if (step_at >= 0.0 && pulled_at < 0.0
        && crossing_rise - reference_rise < 0.001 && reference_rise - crossing_rise < 0.001) pulled_at = $realtime;
  end

  initial begin
    #(run_us * 1.0e3);
    $display("pll_model_tb: %0d crossings checked, %0d errors, worst %.0f fs, lock at %.3f us",
             crossings, errors, worst_fs, locked_at / 1.0e3);
    if (step_at >= 0.0)
      $display("pll_model_tb: step of %.1f ns at %.3f us, pulled in %.3f us later", step_ns, step_at / 1.0e3,
               pulled_at < 0.0 ? -1.0 : (pulled_at - step_at) / 1.0e3);
    if (errors == 0 && crossings > 0 && locked_at >= 0.0 && (step_at < 0.0 || pulled_at >= 0.0))
      $display("pll_model_tb: PASS");
    else
      $display("pll_model_tb: FAIL");
    $finish;
  end
endmodule
