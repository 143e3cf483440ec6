// Pipeline-domain register file: trigger status and timing, conditioning.
//
// The stored values are cleared only by the configuration reset, so they are
// kept over a relock. Reads are answered three cycles after the strobe, the
// first cycle selecting within a group and the second between groups. We answer
// 0x0020 to 0x0028, 0x002C to 0x002F and 0x0200 to 0x02FF, and stay silent on
// every other address of the pipeline bus.
module register_pipeline (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_config,

  input  logic        reg_strobe,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_error,

  // Status
  input  logic [7:0]  trigger_status,
  input  logic [11:0] mark_status,
  input  logic [11:0] bunch_counter,
  input  logic [15:0] bcr_errors,
  input  logic [23:0] event_counter,

  // Crossing reads, for the timing counters
  input  logic        read_strobe = 1'b0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  command     = 4'd0,   // only BCR, bit 2, is used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        mark_error  = 1'b0,
  input  logic        read_pass   = 1'b0,
  input  logic        mark_cycle_learned,
  input  logic [1:0]  mark_cycle_observed,

  // Configuration
  output logic [3:0]        frame_delay,
  output logic [11:0]       orbit_length,
  output logic [1:0]        mark_cycle,
  output logic              mark_auto,
  output logic              cm_enable,
  output logic [63:0][5:0]  pedestal,
  output logic [63:0][7:0]  gain,
  output logic [3:0][9:0]   threshold,
  output logic [63:0]       strip_disable
);

  // Timing counters
  //
  // ORBIT_COUNTER counts every return of the bunch counter to zero, seen in the
  // cycle after the read that set it. BCR_PERIOD measures the crossings from
  // one BCR to the next at any label. The front ends restart their label cycle
  // at every BCR, so a period that is not a multiple of 12 breaks the A pattern,
  // and the labels alone would not show it. A mark error moves the reads by a
  // crossing, so the period across it is not measured.
  logic [31:0] orbit_counter;
  logic [11:0] bcr_period, since_bcr;
  logic        bcr_period_wrong, bcr_seen, counted;
  logic [15:0] bcr_period_errors;
  logic [3:0]  since_bcr_cycle;

  always_ff @(posedge clk)
    if (rst) begin
      counted           <= 1'b0;
      orbit_counter     <= '0;
      since_bcr         <= '0;
      since_bcr_cycle   <= '0;
      bcr_seen          <= 1'b0;
      bcr_period        <= '0;
      bcr_period_wrong  <= 1'b0;
      bcr_period_errors <= '0;
    end else begin
      counted <= read_strobe || read_pass;
      if (counted && bunch_counter == 12'd0) orbit_counter <= orbit_counter + 32'd1;

      // A crossing passed over by the frame reader counts, and holds no BCR
      if (mark_error) begin
        bcr_seen <= 1'b0;
      end else if (read_pass) begin
        if (since_bcr != '1) since_bcr <= since_bcr + 12'd1;
        since_bcr_cycle <= (since_bcr_cycle == 4'd11) ? 4'd0 : since_bcr_cycle + 4'd1;
      end else if (read_strobe) begin
        if (command[2]) begin
          since_bcr       <= 12'd1;
          since_bcr_cycle <= 4'd1;
          bcr_seen        <= 1'b1;
          if (bcr_seen) begin
            bcr_period       <= since_bcr;
            bcr_period_wrong <= since_bcr_cycle != 4'd0;
            if (since_bcr_cycle != 4'd0 && bcr_period_errors != '1)
              bcr_period_errors <= bcr_period_errors + 16'd1;
          end
        end else begin
          if (since_bcr != '1) since_bcr <= since_bcr + 12'd1;
          since_bcr_cycle <= (since_bcr_cycle == 4'd11) ? 4'd0 : since_bcr_cycle + 4'd1;
        end
      end
    end

  // Decode
  logic is_control, is_timing, is_pedestal, is_gain, is_threshold, is_disable, owned;

  assign is_control     = reg_addr >= 16'h0020 && reg_addr <= 16'h0028;
  assign is_timing      = reg_addr >= 16'h002C && reg_addr <= 16'h002E;
  assign is_pedestal    = reg_addr[15:6] == 10'h008;
  assign is_gain        = reg_addr[15:6] == 10'h009;
  assign is_threshold   = reg_addr[15:2] == 14'h00A0;
  assign is_disable     = reg_addr == 16'h0284 || reg_addr == 16'h0285;
  assign owned          = is_control || reg_addr[15:2] == 14'h000B || reg_addr[15:8] == 8'h02;

  logic read_only, mapped;

  assign read_only = reg_addr == 16'h0020 || reg_addr == 16'h0024 || reg_addr == 16'h0025
                  || reg_addr == 16'h0027 || reg_addr == 16'h0028 || is_timing;
  assign mapped    = is_control || is_timing || is_pedestal || is_gain || is_threshold || is_disable;

  // Writes
  always_ff @(posedge clk)
    if (rst_config) begin
      frame_delay   <= 4'(lane_pkg::FRAME_DELAY_RESET);
      orbit_length  <= 12'd3564;
      mark_cycle    <= 2'd0;
      mark_auto     <= 1'b1;
      cm_enable     <= 1'b1;
      pedestal      <= '0;
      gain          <= {64{8'd64}};
      threshold     <= {4{10'd20}};
      strip_disable <= '0;
    end else begin
      // The first mark edge with MARK_AUTO set fixes MARK_CYCLE for later relocks
      if (mark_cycle_learned && mark_auto) begin
        mark_cycle <= mark_cycle_observed;
        mark_auto  <= 1'b0;
      end

      if (reg_strobe && reg_write && !rst && mapped && !read_only) begin
        if (is_pedestal)  pedestal[reg_addr[5:0]]  <= reg_wdata[5:0];
        if (is_gain)      gain[reg_addr[5:0]]      <= reg_wdata[7:0];
        if (is_threshold) threshold[reg_addr[1:0]] <= reg_wdata[9:0];
        case (reg_addr)
          16'h0021: frame_delay  <= (reg_wdata[3:0] > 4'd11) ? 4'd11 : reg_wdata[3:0];
          16'h0022: orbit_length <= reg_wdata[11:0];
          16'h0023: {mark_auto, mark_cycle} <= {reg_wdata[4], (reg_wdata[1:0] == 2'd3) ? 2'd2 : reg_wdata[1:0]};
          16'h0026: cm_enable    <= reg_wdata[0];
          16'h0284: strip_disable[31:0]  <= reg_wdata;
          16'h0285: strip_disable[63:32] <= reg_wdata;
          default: ;
        endcase
      end
    end

  // Read, first cycle
  logic        selected;
  logic        selected_error;
  logic [2:0]  selected_group;
  logic [31:0] control_data;
  logic [3:0][5:0] pedestal_board;
  logic [3:0][7:0] gain_board;
  logic [1:0]  board_held;
  logic [9:0]  threshold_data;
  logic [31:0] disable_data;
  logic        reg_write_held;

  always_ff @(posedge clk)
    if (rst) begin
      selected       <= 1'b0;
      selected_error <= 1'b0;
    end else begin
      selected       <= reg_strobe && owned;
      selected_error <= !mapped || reg_write && read_only;
    end

  always_ff @(posedge clk)
    if (reg_strobe) begin
      reg_write_held <= reg_write;
      selected_group <= is_pedestal ? 3'd1 : is_gain ? 3'd2 : is_threshold ? 3'd3 : is_disable ? 3'd4 : 3'd0;
      board_held     <= reg_addr[5:4];
      for (int b = 0; b < 4; b++) begin
        pedestal_board[b] <= pedestal[{2'(b), reg_addr[3:0]}];
        gain_board[b]     <= gain[{2'(b), reg_addr[3:0]}];
      end
      threshold_data <= threshold[reg_addr[1:0]];
      disable_data   <= reg_addr[0] ? strip_disable[63:32] : strip_disable[31:0];
      case (reg_addr[3:0])
        4'h0:    control_data <= {24'd0, trigger_status};
        4'h1:    control_data <= {28'd0, frame_delay};
        4'h2:    control_data <= {20'd0, orbit_length};
        4'h3:    control_data <= {27'd0, mark_auto, 2'd0, mark_cycle};
        4'h4:    control_data <= {20'd0, mark_status};
        4'h5:    control_data <= {20'd0, bunch_counter};
        4'h6:    control_data <= {31'd0, cm_enable};
        4'h7:    control_data <= {16'd0, bcr_errors};
        4'h8:    control_data <= {8'd0, event_counter};
        4'hC:    control_data <= orbit_counter;
        4'hD:    control_data <= {15'd0, bcr_period_wrong, 4'd0, bcr_period};
        4'hE:    control_data <= {16'd0, bcr_period_errors};
        default: control_data <= '0;
      endcase
    end

  // Read, second cycle: the per-board selections meet here, because the
  // pedestal and gain registers sit next to their boards on both sides of the die
  logic        selected_late, selected_error_late, reg_write_late;
  logic [2:0]  selected_group_late;
  logic [31:0] control_late, disable_late;
  logic [9:0]  threshold_late;
  logic [5:0]  pedestal_data;
  logic [7:0]  gain_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      selected_late       <= 1'b0;
      selected_error_late <= 1'b0;
    end else begin
      selected_late       <= selected;
      selected_error_late <= selected_error;
    end
    reg_write_late      <= reg_write_held;
    selected_group_late <= selected_group;
    control_late        <= control_data;
    disable_late        <= disable_data;
    threshold_late      <= threshold_data;
    pedestal_data       <= pedestal_board[board_held];
    gain_data           <= gain_board[board_held];
  end

  // Read, third cycle
  always_ff @(posedge clk)
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= selected_late;
      reg_error <= selected_late && selected_error_late;
      case (selected_group_late)
        3'd1:    reg_rdata <= {26'd0, pedestal_data};
        3'd2:    reg_rdata <= {24'd0, gain_data};
        3'd3:    reg_rdata <= {22'd0, threshold_late};
        3'd4:    reg_rdata <= disable_late;
        default: reg_rdata <= control_late;
      endcase
      if (!selected_late || selected_error_late || reg_write_late) reg_rdata <= '0;
    end

endmodule
