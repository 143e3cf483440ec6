// Order-keeping compaction of marked entries to the lowest slots
//
// Entry i moves down by its own shift, the number of unmarked entries below
// it, in binary steps with the smallest step first. Marked entries then never
// meet in one slot, so each slot is a plain two-way multiplexer per step. The
// caller gives the shift already gated by the mark (the move bits), so the
// select of a step is one bit of the arriving entry, and the marks themselves
// need not travel. A slot that an entry leaves is cleared in its move bits.
// With KEEP_SHIFT the move bits arrive unchanged at the output as the shift,
// otherwise each bit is dropped after its step. The moves come a cycle ahead
// of the data, and every select is registered before the data uses it, so
// each data step is one LUT level with a select straight from a flip-flop.
module cluster_compress #(
  parameter int         N_IN           = 32,
  parameter int         N_OUT          = 16,
  parameter int         WIDTH          = 16,
  parameter logic [7:0] REGISTER_AFTER = '0,
  parameter bit         KEEP_SHIFT     = 1'b1,
  parameter int         SHIFT_BITS     = $clog2(N_IN)
) (
  input  logic                             clk,
  input  logic [N_IN-1:0][SHIFT_BITS-1:0]  move,
  input  logic [N_IN-1:0][WIDTH-1:0]       data,
  output logic [N_OUT-1:0][SHIFT_BITS-1:0] shift_out,
  output logic [N_OUT-1:0][WIDTH-1:0]      data_out
);

  localparam int CONTROL = SHIFT_BITS;

  // Control steps, a cycle ahead of the data
  for (genvar k = 0; k < SHIFT_BITS; k++) begin : g_control
    localparam int DISTANCE = 1 << k;
    localparam int SLOTS    = (k == SHIFT_BITS - 1) ? N_OUT : N_IN;

    logic [N_IN-1:0][CONTROL-1:0]  control;
    logic [SLOTS-1:0][CONTROL-1:0] control_result, control_out;

    if (k == 0) begin : g_from_input
      assign control = move;
    end else begin : g_from_step
      assign control = g_control[k-1].control_out;
    end

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      logic leaves;
      assign leaves = control[i][k];

      logic [CONTROL-1:0] moved;

      if (i + DISTANCE < N_IN) begin : g_mux
        logic arrives, select;
        assign arrives = control[i+DISTANCE][k];
        assign moved   = arrives ? control[i+DISTANCE] : leaves ? '0 : control[i];

        always_ff @(posedge clk) select <= arrives;
      end else begin : g_top
        assign moved = leaves ? '0 : control[i];
      end

      if (KEEP_SHIFT) begin : g_keep
        assign control_result[i] = moved;
      end else begin : g_drop
        assign control_result[i] = moved & ~CONTROL'((2 << k) - 1);
      end
    end

    if (REGISTER_AFTER[k]) begin : g_register
      always_ff @(posedge clk) control_out <= control_result;
    end else begin : g_wire
      assign control_out = control_result;
    end
  end

  // Data steps
  for (genvar k = 0; k < SHIFT_BITS; k++) begin : g_step
    localparam int DISTANCE = 1 << k;
    localparam int SLOTS    = (k == SHIFT_BITS - 1) ? N_OUT : N_IN;

    logic [N_IN-1:0][WIDTH-1:0]  value;
    logic [SLOTS-1:0][WIDTH-1:0] value_result, value_out;

    if (k == 0) begin : g_from_input
      assign value = data;
    end else begin : g_from_step
      assign value = g_step[k-1].value_out;
    end

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      if (i + DISTANCE < N_IN) begin : g_mux
        assign value_result[i] = g_control[k].g_slot[i].g_mux.select ? value[i+DISTANCE] : value[i];
      end else begin : g_top
        assign value_result[i] = value[i];
      end
    end

    if (REGISTER_AFTER[k]) begin : g_register
      always_ff @(posedge clk) value_out <= value_result;
    end else begin : g_wire
      assign value_out = value_result;
    end
  end

  for (genvar j = 0; j < N_OUT; j++) begin : g_output
    assign shift_out[j] = g_control[SHIFT_BITS-1].control_out[j];
    assign data_out[j]  = g_step[SHIFT_BITS-1].value_out[j];
  end

endmodule
