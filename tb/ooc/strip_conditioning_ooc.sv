// Register wrapper for out-of-context timing of strip_conditioning
module strip_conditioning_ooc (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_strobe,
  input  logic [63:0][5:0] raw,
  input  logic [63:0]      strip_error,
  input  logic [63:0][5:0] pedestal,
  input  logic [63:0][7:0] gain,
  input  logic [3:0][9:0]  threshold,
  input  logic [63:0]      strip_disable,
  input  logic             cm_enable,
  output logic             out_strobe,
  output logic [63:0][9:0] hit_charge,
  output logic [63:0]      hit,
  output logic [63:0][9:0] shaped
);

  logic             rst_q, in_strobe_q, cm_enable_q, out_strobe_d;
  logic [63:0][5:0] raw_q, pedestal_q;
  logic [63:0]      strip_error_q, strip_disable_q;
  logic [63:0][7:0] gain_q;
  logic [3:0][9:0]  threshold_q;
  logic [63:0][9:0] hit_charge_d, shaped_d;
  logic [63:0]      hit_d;

  always_ff @(posedge clk) begin
    rst_q           <= rst;
    in_strobe_q     <= in_strobe;
    raw_q           <= raw;
    strip_error_q   <= strip_error;
    pedestal_q      <= pedestal;
    gain_q          <= gain;
    threshold_q     <= threshold;
    strip_disable_q <= strip_disable;
    cm_enable_q     <= cm_enable;
    out_strobe      <= out_strobe_d;
    hit_charge      <= hit_charge_d;
    hit             <= hit_d;
    shaped          <= shaped_d;
  end

  strip_conditioning unit (
    .clk,
    .rst           (rst_q),
    .in_strobe     (in_strobe_q),
    .raw           (raw_q),
    .strip_error   (strip_error_q),
    .pedestal      (pedestal_q),
    .gain          (gain_q),
    .threshold     (threshold_q),
    .strip_disable (strip_disable_q),
    .cm_enable     (cm_enable_q),
    .out_strobe    (out_strobe_d),
    .hit_charge    (hit_charge_d),
    .hit           (hit_d),
    .shaped        (shaped_d)
  );

endmodule
