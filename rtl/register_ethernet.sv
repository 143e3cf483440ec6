// Ethernet-domain registers: identification, scratch, domain resets and front-end resets
module register_ethernet (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_strobe,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_error,

  output logic        reset_pipe_request,
  output logic        reset_left_request,
  output logic        reset_right_request,
  output logic [3:0]  front_end_reset
);

  localparam logic [31:0] ID      = 32'h53545247;
  localparam logic [31:0] VERSION = 32'h00010000;

  logic [31:0] scratch;
  logic [2:0]  domain_reset;
  logic [3:0]  domain_reset_cycle;

  // This block shares the local bus with others and answers 0x0000 to 0x000F only
  logic own;

  assign own = reg_addr[15:4] == 12'h000;

  always_ff @(posedge clk)
    if (rst) begin
      reg_ack            <= 1'b0;
      reg_error          <= 1'b0;
      reg_rdata          <= '0;
      scratch            <= '0;
      front_end_reset    <= '0;
      domain_reset       <= '0;
      domain_reset_cycle <= '0;
    end else begin
      reg_ack   <= reg_strobe && own;
      reg_error <= 1'b0;
      reg_rdata <= '0;

      // Domain reset pulses, 16 cycles
      if (domain_reset_cycle != 0) domain_reset_cycle <= domain_reset_cycle - 4'd1;
      else                         domain_reset       <= '0;

      if (reg_strobe && own)
        case (reg_addr[3:0])
          4'h0: if (reg_write) reg_error <= 1'b1; else reg_rdata <= ID;
          4'h1: if (reg_write) reg_error <= 1'b1; else reg_rdata <= VERSION;
          4'h2: if (reg_write) scratch <= reg_wdata; else reg_rdata <= scratch;
          4'h3:
            if (reg_write && reg_wdata[2:0] != 0) begin
              domain_reset       <= reg_wdata[2:0];
              domain_reset_cycle <= 4'd15;
            end
          4'h4: if (reg_write) front_end_reset <= reg_wdata[3:0]; else reg_rdata <= {28'd0, front_end_reset};
          default: reg_error <= 1'b1;
        endcase
    end

  assign reset_pipe_request  = domain_reset[0];
  assign reset_left_request  = domain_reset[1];
  assign reset_right_request = domain_reset[2];

endmodule
