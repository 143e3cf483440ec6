// Edge clock and word clock of one side.
// One ECLKSYNCB drives the edge clocks of both banks of the side (nextpnr
// reaches the second bank through the neighbouring edge-clock path), and the
// CLKDIVF divides it by 3.5 into the 80.16 MHz word clock.
module clock_edge (
  input  logic edge_clk_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic pll_locked,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic divider_slip,
  output logic edge_clk,
  output logic word_clk
);

  ECLKSYNCB edge_sync (
    .ECLKI(edge_clk_in),
    .STOP (1'b0),
    .ECLKO(edge_clk)
  );

  // The divider is never reset. A PLL that loses its reference keeps its
  // outputs going for a while, and the side needs its word clock to finish the
  // words in flight before it resets (lane_side). A reset at every lock loss,
  // as first built, stopped the word clock in the middle of a word. The phase
  // after a relock is arbitrary either way, and the side slips it into place.
  CLKDIVF #(
    .DIV("3.5")
  ) word_divider (
    .CLKI   (edge_clk),
    .RST    (1'b0),
    .ALIGNWD(divider_slip),
    .CDIVX  (word_clk)
  );

endmodule
