// Out-of-context wrapper of the oscillator-domain units with registered inputs and outputs
module monitor_oscillator_ooc (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  measured_clk,
  input  logic        reg_strobe,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_error,
  input  logic [5:0]  status,
  input  logic [47:0] supervision,
  input  logic [3:0]  sda_in,
  output logic [3:0]  scl_low,
  output logic [3:0]  sda_low,
  output logic [1:0]  led,
  output logic [2:0]  control
);

  logic        rst_q, strobe_q, write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic [5:0]  status_q;
  logic [47:0] supervision_q;
  logic [3:0]  sda_q;

  always_ff @(posedge clk) begin
    rst_q         <= rst;
    strobe_q      <= reg_strobe;
    write_q       <= reg_write;
    addr_q        <= reg_addr;
    wdata_q       <= reg_wdata;
    status_q      <= status;
    supervision_q <= supervision;
    sda_q         <= sda_in;
  end

  logic [7:0][19:0] frequency;
  logic [7:0]       gate_number;

  clock_frequency frequencies (
    .clk,
    .rst         (rst_q),
    .measured_clk,
    .frequency,
    .gate_number
  );

  logic [31:0] osc_rdata, frontend_rdata;
  logic        osc_ack, osc_error, frontend_ack, frontend_error;
  logic [2:0]  control_d;
  logic [3:0]  scl_d, sda_d;
  logic [1:0]  led_d;

  register_oscillator registers (
    .clk,
    .rst                (rst_q),
    .reg_strobe         (strobe_q),
    .reg_write          (write_q),
    .reg_addr           (addr_q),
    .reg_wdata          (wdata_q),
    .reg_rdata          (osc_rdata),
    .reg_ack            (osc_ack),
    .reg_error          (osc_error),
    .bunch_present      (status_q[0]),
    .bunch_qualified    (status_q[1]),
    .select_crystal     (status_q[2]),
    .pll_locked         (status_q[5:2]),
    .bunch_frequency    (supervision_q[15:0]),
    .relock_count       (supervision_q[31:16]),
    .recovery_time      (supervision_q[47:32]),
    .frequency,
    .gate_number,
    .automatic_switching(control_d[0]),
    .force_crystal      (control_d[1]),
    .relock_request     (control_d[2])
  );

  frontend_control frontend (
    .clk,
    .rst             (rst_q),
    .reg_strobe      (strobe_q),
    .reg_write       (write_q),
    .reg_addr        (addr_q),
    .reg_wdata       (wdata_q),
    .reg_rdata       (frontend_rdata),
    .reg_ack         (frontend_ack),
    .reg_error       (frontend_error),
    .scl_low         (scl_d),
    .sda_low         (sda_d),
    .sda_in          (sda_q),
    .on_bunch_clock  (status_q[3]),
    .bunch_present   (status_q[0]),
    .word_valid_async(status_q[4]),
    .led             (led_d)
  );

  always_ff @(posedge clk) begin
    reg_rdata <= osc_rdata | frontend_rdata;
    reg_ack   <= osc_ack || frontend_ack;
    reg_error <= osc_error || frontend_error;
    scl_low   <= scl_d;
    sda_low   <= sda_d;
    led       <= led_d;
    control   <= control_d;
  end

endmodule
