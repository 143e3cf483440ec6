// Register wrapper for out-of-context timing of cluster_finder
module cluster_finder_ooc (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_strobe,
  input  logic [63:0][9:0]  hit_charge,
  input  logic [63:0]       hit,
  output logic              out_strobe,
  output logic [15:0]       cluster_valid,
  output logic [15:0][5:0]  cluster_first,
  output logic [15:0][6:0]  cluster_width,
  output logic [15:0][15:0] cluster_charge,
  output logic [15:0][20:0] cluster_moment,
  output logic [5:0]        cluster_total,
  output logic              overflow
);

  logic              rst_q, in_strobe_q, out_strobe_d, overflow_d;
  logic [63:0][9:0]  hit_charge_q;
  logic [63:0]       hit_q;
  logic [15:0]       valid_d;
  logic [15:0][5:0]  first_d;
  logic [15:0][6:0]  width_d;
  logic [15:0][15:0] charge_d;
  logic [15:0][20:0] moment_d;
  logic [5:0]        total_d;

  always_ff @(posedge clk) begin
    rst_q          <= rst;
    in_strobe_q    <= in_strobe;
    hit_charge_q   <= hit_charge;
    hit_q          <= hit;
    out_strobe     <= out_strobe_d;
    cluster_valid  <= valid_d;
    cluster_first  <= first_d;
    cluster_width  <= width_d;
    cluster_charge <= charge_d;
    cluster_moment <= moment_d;
    cluster_total  <= total_d;
    overflow       <= overflow_d;
  end

  cluster_finder unit (
    .clk,
    .rst            (rst_q),
    .in_strobe      (in_strobe_q),
    .hit_charge     (hit_charge_q),
    .hit            (hit_q),
    .out_strobe     (out_strobe_d),
    .cluster_valid  (valid_d),
    .cluster_first  (first_d),
    .cluster_width  (width_d),
    .cluster_charge (charge_d),
    .cluster_moment (moment_d),
    .cluster_total  (total_d),
    .overflow       (overflow_d)
  );

endmodule
