// Oscillator-domain registers 0x0010 to 0x001F: clock status, control and supervision
module register_oscillator (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_strobe,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_error,

  input  logic        bunch_present,
  input  logic        bunch_qualified,
  input  logic        select_crystal,
  input  logic [3:0]  pll_locked,
  input  logic [15:0] bunch_frequency,
  input  logic [15:0] relock_count,
  input  logic [15:0] recovery_time,
  input  logic [7:0][19:0] frequency,
  input  logic [7:0]  gate_number,

  output logic        automatic_switching,
  output logic        force_crystal,
  output logic        relock_request
);

  logic [31:0] clock_status;

  assign clock_status = {25'd0, pll_locked, select_crystal, bunch_qualified, bunch_present};

  // Lock losses. The lock levels come through the supervisor's synchronizer,
  // so a drop shorter than two oscillator cycles can go uncounted.
  logic [3:0]      locked_before, lock_latch;
  logic [3:0][7:0] lock_losses;
  logic            supervision_clear;

  always_ff @(posedge clk)
    if (rst) begin
      locked_before <= '0;
      lock_latch    <= '0;
      lock_losses   <= '0;
    end else begin
      locked_before <= pll_locked;
      for (int p = 0; p < 4; p++) begin
        if (supervision_clear) begin
          lock_latch[p]  <= 1'b0;
          lock_losses[p] <= '0;
        end else if (locked_before[p] && !pll_locked[p]) begin
          lock_latch[p] <= 1'b1;
          if (lock_losses[p] != 8'hFF) lock_losses[p] <= lock_losses[p] + 8'd1;
        end
      end
    end

  // Accesses
  logic in_range;

  assign in_range          = reg_addr[15:4] == 12'h001;
  assign supervision_clear = reg_strobe && reg_write && reg_addr == 16'h001F;

  always_ff @(posedge clk)
    if (rst) begin
      reg_ack             <= 1'b0;
      reg_error           <= 1'b0;
      reg_rdata           <= '0;
      automatic_switching <= 1'b1;
      force_crystal       <= 1'b0;
      relock_request      <= 1'b0;
    end else begin
      reg_ack        <= 1'b0;
      reg_error      <= 1'b0;
      reg_rdata      <= '0;
      relock_request <= 1'b0;

      if (reg_strobe && in_range) begin
        reg_ack <= 1'b1;
        case (reg_addr[3:0])
          4'h0: if (reg_write) reg_error <= 1'b1; else reg_rdata <= clock_status;
          4'h1:
            if (reg_write) begin
              automatic_switching <= reg_wdata[0];
              force_crystal       <= reg_wdata[1];
              relock_request      <= reg_wdata[2];
            end else begin
              reg_rdata <= {30'd0, force_crystal, automatic_switching};
            end
          4'h2: if (reg_write) reg_error <= 1'b1; else reg_rdata <= {16'd0, bunch_frequency};
          4'h3: if (reg_write) reg_error <= 1'b1; else reg_rdata <= {16'd0, relock_count};
          4'h4: if (reg_write) reg_error <= 1'b1; else reg_rdata <= {16'd0, recovery_time};
          4'hD: if (reg_write) reg_error <= 1'b1; else reg_rdata <= lock_losses;
          4'hE: if (reg_write) reg_error <= 1'b1; else reg_rdata <= {28'd0, lock_latch};
          4'hF: ;
          default:
            if (reg_write) reg_error <= 1'b1;
            else           reg_rdata <= {gate_number, 4'd0, frequency[3'(reg_addr[3:0] - 4'h5)]};
        endcase
      end
    end

endmodule
