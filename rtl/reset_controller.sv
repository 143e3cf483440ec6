// Power-on reset and one reset per clock domain.
//
// Every domain reset is asserted asynchronously and released on its own clock.
// The detector domains are also held while their PLL is unlocked and during a
// DOMAIN_RESET pulse. Their configuration resets clear only at power-on, so the
// registers keep their contents over a relock or a domain reset.
module reset_controller (
  input  logic osc_clk,
  input  logic eth_clk,
  input  logic rx_clk,
  input  logic left_clk,
  input  logic right_clk,
  input  logic pipe_clk,

  input  logic eth_locked,
  input  logic left_locked,
  input  logic right_locked,
  input  logic pipe_locked,
  input  logic phase_known,

  input  logic reset_pipe_request,
  input  logic reset_left_request,
  input  logic reset_right_request,

  output logic rst_osc,
  output logic rst_eth,
  output logic rst_rx,
  output logic rst_left,
  output logic rst_right,
  output logic rst_pipe,
  output logic rst_left_config,
  output logic rst_right_config,
  output logic rst_pipe_config
);

  // Power-on reset, 2,048 oscillator cycles (82 us), from the configured state
  /* verilator lint_off PROCASSINIT */
  logic [10:0] power_on_count = '0;
  logic        power_on_done  = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        power_on_reset;

  always_ff @(posedge osc_clk) begin
    if (!power_on_done) power_on_count <= power_on_count + 1'b1;
    if (&power_on_count) power_on_done <= 1'b1;
  end

  assign power_on_reset = !power_on_done;

  // Oscillator, Ethernet and PHY receive domains
  reset_sync osc_sync (.clk(osc_clk), .async_reset(power_on_reset), .rst(rst_osc));
  reset_sync eth_sync (.clk(eth_clk), .async_reset(power_on_reset || !eth_locked), .rst(rst_eth));
  reset_sync rx_sync  (.clk(rx_clk),  .async_reset(power_on_reset), .rst(rst_rx));

  // Detector domains
  logic left_hold, right_hold, pipe_hold;

  assign left_hold  = power_on_reset || !left_locked  || reset_left_request;
  assign right_hold = power_on_reset || !right_locked || reset_right_request;
  assign pipe_hold  = power_on_reset || !pipe_locked  || reset_pipe_request;

  reset_sync left_sync     (.clk(left_clk),     .async_reset(left_hold),  .rst(rst_left));
  reset_sync right_sync    (.clk(right_clk),    .async_reset(right_hold), .rst(rst_right));
  reset_sync pipe_sync     (.clk(pipe_clk),     .async_reset(pipe_hold || !phase_known), .rst(rst_pipe));

  // Configuration registers
  reset_sync left_config_sync  (.clk(left_clk),  .async_reset(power_on_reset), .rst(rst_left_config));
  reset_sync right_config_sync (.clk(right_clk), .async_reset(power_on_reset), .rst(rst_right_config));
  reset_sync pipe_config_sync  (.clk(pipe_clk),  .async_reset(power_on_reset), .rst(rst_pipe_config));

endmodule
