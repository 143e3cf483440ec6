// Pedestal, common mode, gain, shaping and peak finding for all 64 strips.
//
// The four boards are processed by separate instances, so each board's logic
// can be placed next to its lanes. Crossing n leaves LATENCY cycles after its
// in_strobe, three cycles after crossing n+1 has entered, because its peak test
// needs the shaped sample of crossing n+1.
module strip_conditioning (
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

  localparam int LATENCY = 9;

  logic [LATENCY-1:0] strobe_delay;

  always_ff @(posedge clk)
    if (rst) strobe_delay <= '0;
    else     strobe_delay <= {strobe_delay[LATENCY-2:0], in_strobe};

  assign out_strobe = strobe_delay[LATENCY-1];

  for (genvar b = 0; b < 4; b++) begin : g_board
    condition_board board (
      .clk,
      .rst,
      .in_strobe,
      .raw           (raw[16*b +: 16]),
      .strip_error   (strip_error[16*b +: 16]),
      .pedestal      (pedestal[16*b +: 16]),
      .gain          (gain[16*b +: 16]),
      .threshold     (threshold[b]),
      .strip_disable (strip_disable[16*b +: 16]),
      .cm_enable,
      .hit_charge    (hit_charge[16*b +: 16]),
      .hit           (hit[16*b +: 16]),
      .shaped        (shaped[16*b +: 16])
    );
  end

endmodule
