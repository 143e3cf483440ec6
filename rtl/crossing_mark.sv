// Pipeline crossing label and read anchor from the two sides' crossing marks.
// Each mark is high while its side's reference lane writes labels 0 to 5. We
// sample both through two flip-flops and take the right mark's rising edge to
// belong to label 0 when it lies within one pipeline cycle of its calibrated
// phase MARK_CYCLE. The label p is loaded at the first edge after every
// timing-lane lock or side ready, and every later edge is only compared with it.
// The loading edge also fixes the read anchor: the sample follows the earlier
// of the two marks by one pipeline cycle, whatever MARK_CYCLE says.
module crossing_mark (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] crossing_phase,

  input  logic       mark_async,
  input  logic       left_mark_async,
  input  logic       timing_locked_async,
  input  logic       on_bunch_clock_async,
  input  logic       reference_settling_async,
  input  logic       learn_enable,
  input  logic       left_enable,
  input  logic       learn_freeze,

  input  logic [1:0] mark_cycle,
  input  logic       mark_auto,
  input  logic       mark_error_clear,

  output logic [3:0] label,
  output logic [3:0] label_coming,
  output logic       mark_seen,
  output logic       mark_margin,
  output logic       mark_error,
  output logic       mark_error_latch,
  output logic       mark_cycle_learned,
  output logic [1:0] mark_cycle_observed,
  output logic [11:0] mark_status,
  output logic [1:0] read_cycle,
  output logic [3:0] read_offset,
  output logic       left_anchored,
  output logic       label_loaded
);

  (* async_reg = "true" *) logic mark_meta, mark_sync;
  (* async_reg = "true" *) logic left_meta, left_sync;
  (* async_reg = "true" *) logic locked_meta, locked_sync;
  (* async_reg = "true" *) logic [1:0] reference_meta, reference_sync;
  logic mark_last, left_last, locked_last, ready_last;
  logic edge_seen, left_edge_seen;
  logic [1:0] left_history;

  always_ff @(posedge clk) begin
    mark_meta       <= mark_async;
    mark_sync       <= mark_meta;
    mark_last       <= mark_sync;
    left_meta       <= left_mark_async;
    left_sync       <= left_meta;
    left_last       <= left_sync;
    left_history    <= {left_history[0], left_edge_seen};
    locked_meta     <= timing_locked_async;
    locked_sync     <= locked_meta;
    locked_last     <= locked_sync;
    reference_meta  <= {on_bunch_clock_async, reference_settling_async};
    reference_sync  <= reference_meta;
    ready_last      <= learn_enable;
  end

  assign left_edge_seen = left_sync && !left_last;

  // Edges count only while the right side is phase ready (learn_enable). While
  // it aligns, its slips and the swap of the cycle that starts a crossing move
  // the mark by whole bits without dropping the timing-lane lock, and an edge
  // compared then set a mark error and reloaded p a crossing off, which moved
  // the latency after a sweep of the timing lane.
  assign edge_seen = mark_sync && !mark_last && locked_sync && learn_enable;

  // MARK_CYCLE is learned once after configuration, later relocks keep it.
  // Until then every edge seen with the right side phase ready is taken as
  // calibrated and loads p. The phase of the last edge is kept at the first
  // BCR read at label 0 after an edge seen with the bunch clock as the
  // reference and no settling after a move of it. An edge on the crystal, or
  // while a PLL still pulls over to the bunch clock, can lie a cycle off the
  // settled phase, and every later edge then showed d = +1.
  /* verilator lint_off PROCASSINIT */
  logic learned = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic steady;

  assign steady = reference_sync[1] && !reference_sync[0];

  logic       learning;
  logic [1:0] reference_cycle;
  logic [1:0] difference;
  logic signed [2:0] deviation;
  logic [3:0] edge_label;

  assign learning        = mark_auto && !learned && learn_enable;
  assign reference_cycle = learning ? crossing_phase : mark_cycle;

  always_comb begin
    logic signed [3:0] position;
    difference = (crossing_phase >= reference_cycle) ? crossing_phase - reference_cycle
                                                     : crossing_phase + 2'd3 - reference_cycle;
    case (difference)
      2'd1:    deviation = 3'sd1;
      2'd2:    deviation = -3'sd1;
      default: deviation = 3'sd0;
    endcase
    // the calibrated edge may fall into the crossing before or after the observed one
    position = $signed({2'b00, crossing_phase}) - 4'(deviation);
    if (position < 0)      edge_label = 4'd1;
    else if (position > 2) edge_label = 4'd11;
    else                   edge_label = 4'd0;
  end

  // Read anchor
  // The sample of label -FRAME_DELAY comes one cycle after the earlier of the
  // two mark edges. A left mark seen one or two cycles before the right one
  // moves the sample that much earlier, so the pipeline's output-buffer write
  // keeps its distance to the left side's read when the left reference lane
  // arrives before the timing lane. The offset converts the sample's crossing
  // into the label read there, which leaves the reads where they are when
  // only the label naming changes. A load while the left side is not ready
  // keeps the lead it had, so the read does not move while that side aligns.
  logic [1:0] left_lead, lead_kept;
  logic [1:0] anchor_cycle;
  logic [3:0] anchor_offset;

  always_comb begin
    logic signed [3:0] position, shift;
    if (!left_enable)                   left_lead = lead_kept;
    else if (left_edge_seen)            left_lead = 2'd0;
    else if (left_history[0])           left_lead = 2'd1;
    else if (left_history[1])           left_lead = 2'd2;
    else                                left_lead = 2'd0;
    position = $signed({2'b00, crossing_phase}) + 4'sd1 - $signed({2'b00, left_lead});
    if (position < 0) begin
      anchor_cycle = 2'd2;
      shift        = -4'sd1;
    end else if (position > 2) begin
      anchor_cycle = 2'd0;
      shift        = 4'sd1;
    end else begin
      anchor_cycle = 2'(position);
      shift        = 4'sd0;
    end
    if (edge_label == 4'd1)       shift = shift + 4'sd1;
    else if (edge_label == 4'd11) shift = shift - 4'sd1;
    anchor_offset = 4'(shift) + ((shift < 0) ? 4'd12 : 4'd0);
  end

  // The edge is applied one cycle after it is seen, to keep the phase
  // arithmetic and the label step out of one path. edge_value is the label of
  // the crossing that the next cycle belongs to.
  logic       edge_pending;
  logic [3:0] edge_value;
  logic       edge_margin;
  logic [1:0] edge_deviation, edge_phase;
  logic       edge_learn;
  logic [1:0] edge_anchor_cycle;
  logic [3:0] edge_anchor_offset;
  logic       edge_left;
  logic [1:0] edge_lead;

  always_ff @(posedge clk) begin
    edge_pending       <= edge_seen && !rst;
    edge_value         <= (crossing_phase == 2'd2) ? ((edge_label == 4'd11) ? 4'd0 : edge_label + 4'd1) : edge_label;
    edge_margin        <= (deviation != 3'sd0);
    edge_deviation     <= 2'(deviation);
    edge_phase         <= crossing_phase;
    edge_learn         <= learning;
    edge_anchor_cycle  <= anchor_cycle;
    edge_anchor_offset <= anchor_offset;
    edge_left          <= left_enable;
    edge_lead          <= left_lead;
  end

  // Label of the current crossing, stepped at the end of phase 2
  logic armed;
  logic reload;

  // The learning edge loads p as well, since p may have come from an edge
  // before the side was ready
  assign reload = edge_pending && (armed || edge_learn || edge_value != label);

  always_comb begin
    label_coming = reload ? edge_value : label;
    if (crossing_phase == 2'd2) label_coming = (label_coming == 4'd11) ? 4'd0 : label_coming + 4'd1;
  end

  assign label_loaded = !armed;

  logic tracked;

  always_ff @(posedge clk) begin
    mark_error         <= 1'b0;
    mark_cycle_learned <= 1'b0;
    if (rst || !steady) tracked <= 1'b0;
    else if (edge_pending)   tracked <= edge_learn;
    if (!rst && learn_freeze && tracked && steady && mark_auto && !learned && learn_enable) begin
      learned            <= 1'b1;
      mark_cycle_learned <= 1'b1;
    end
    if (rst) begin
      label               <= '0;
      armed               <= 1'b1;
      mark_seen           <= 1'b0;
      mark_margin         <= 1'b0;
      mark_error_latch    <= 1'b0;
      mark_status         <= '0;
      mark_cycle_observed <= '0;
      read_cycle          <= 2'd1;
      read_offset         <= '0;
      left_anchored       <= 1'b0;
      lead_kept           <= 2'd0;
    end else begin
      label <= label_coming;
      if (locked_sync && !locked_last)   armed <= 1'b1;
      if (learn_enable && !ready_last)   armed <= 1'b1;
      if (!left_enable) left_anchored <= 1'b0;
      if (reload) begin
        read_cycle    <= edge_anchor_cycle;
        read_offset   <= edge_anchor_offset;
        left_anchored <= edge_left && left_enable;
        lead_kept     <= edge_lead;
      end
      if (mark_error_clear) mark_error_latch <= 1'b0;
      if (edge_pending) begin
        armed               <= 1'b0;
        mark_seen           <= 1'b1;
        mark_margin         <= edge_margin;
        mark_status         <= {edge_value, 2'b00, edge_deviation, 2'b00, edge_phase};
        mark_cycle_observed <= edge_phase;
        if (!armed && !edge_learn && edge_value != label) begin
          mark_error       <= 1'b1;
          mark_error_latch <= 1'b1;
        end
      end

      // A left side that became ready since the load is anchored at the next edge
      if (left_enable && !left_anchored && !(reload && edge_left)) armed <= 1'b1;
    end
  end

endmodule
