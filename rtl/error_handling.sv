// Input error check result, count and latches in the pipeline domain, with their registers
module error_handling (
  input  logic        clk,
  input  logic        rst,

  input  logic        read_strobe,
  input  logic [31:0] lane_error,
  input  logic        timing_error,
  input  logic [34:0] margin_fault,

  input  logic        reg_strobe,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_error,

  output logic        crossing_error,
  output logic        error_result,
  output logic [31:0] error_count,
  output logic [31:0] error_latch,
  output logic        error_latch_timing,
  output logic        global_error,
  output logic        clear
);

  logic [31:0] margin_latch;
  logic [2:0]  margin_latch_other;

  assign crossing_error = read_strobe && (|lane_error || timing_error);
  assign clear          = reg_strobe && reg_write && reg_addr == 16'h0036;
  assign global_error   = |error_latch || error_latch_timing;

  // Flags registered twice before the count, which sits far from the reader
  logic [31:0] lane_error_held;
  logic        timing_error_held, strobe_held, flagged, timing_flagged, saturated;
  logic [31:0] lane_flagged;

  always_ff @(posedge clk) begin
    lane_error_held   <= lane_error;
    timing_error_held <= timing_error;
    strobe_held       <= read_strobe && !rst;
    lane_flagged      <= strobe_held ? lane_error_held : '0;
    timing_flagged    <= strobe_held && timing_error_held;
    flagged           <= strobe_held && (|lane_error_held || timing_error_held);
  end

  // A flag in the cycle of the clear wins over the clear, so no error is lost
  always_ff @(posedge clk) begin
    if (rst) begin
      error_result       <= 1'b0;
      error_count        <= '0;
      saturated          <= 1'b0;
      error_latch        <= '0;
      error_latch_timing <= 1'b0;
      margin_latch       <= '0;
      margin_latch_other <= '0;
    end else begin
      if (strobe_held)  error_result <= |lane_error_held || timing_error_held;
      else if (clear)   error_result <= 1'b0;

      if (clear) begin
        error_count <= flagged ? 32'd1 : 32'd0;
        saturated   <= 1'b0;
      end else if (flagged && !saturated) begin
        error_count <= error_count + 32'd1;
        saturated   <= error_count == 32'hFFFF_FFFE;
      end

      error_latch        <= (clear ? '0 : error_latch) | lane_flagged;
      error_latch_timing <= (clear ? 1'b0 : error_latch_timing) | timing_flagged;
      margin_latch       <= (clear ? '0 : margin_latch) | margin_fault[31:0];
      margin_latch_other <= (clear ? '0 : margin_latch_other) | margin_fault[34:32];
    end
  end

  // Registers 0x0030 to 0x0036, silent on any other address. The request is
  // registered once before the read, because the count and latches sit far
  // from the register bus.
  logic       request_strobe, request_write, request_in_range;
  logic [2:0] request_offset;

  always_ff @(posedge clk) begin
    request_strobe   <= reg_strobe;
    request_write    <= reg_write;
    request_in_range <= reg_addr[15:3] == 13'h0006 && reg_addr[2:0] != 3'd7;
    request_offset   <= reg_addr[2:0];
  end

  always_ff @(posedge clk) begin
    reg_ack   <= request_strobe && request_in_range;
    reg_error <= request_strobe && request_in_range && (rst || (request_write && request_offset != 3'd6));
    reg_rdata <= '0;
    if (request_strobe && request_in_range && !request_write && !rst) begin
      case (request_offset)
        3'd0:    reg_rdata <= {30'd0, global_error, error_result};
        3'd1:    reg_rdata <= error_count;
        3'd2:    reg_rdata <= error_latch;
        3'd3:    reg_rdata <= {31'd0, error_latch_timing};
        3'd4:    reg_rdata <= margin_latch;
        3'd5:    reg_rdata <= {29'd0, margin_latch_other};
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
