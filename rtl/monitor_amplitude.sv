// Per-strip histograms of the raw amplitude, 64 bins for each of the 64 strips.
//
// Each board has its own bin memory and takes one of its 16 strips per
// crossing in a 17-step rotation, the last step idle. Seventeen is prime to
// the orbit lengths, so a strip is sampled at every bunch position in turn.
// A sample of an errored lane is skipped.
module monitor_amplitude (
  input  logic             clk,
  input  logic             rst,

  input  logic             enable,
  input  logic             clear,
  output logic             clearing,

  input  logic             read_strobe,
  input  logic [63:0][5:0] raw,
  input  logic [31:0]      lane_error,

  input  logic             read_request,
  input  logic [5:0]       read_strip,
  input  logic [5:0]       read_bin,
  output logic             read_valid,
  output logic [31:0]      read_data
);

  // Rotation, one step per crossing
  logic [4:0] step;
  logic [1:0] quiet_cycles;

  always_ff @(posedge clk)
    if (rst) begin
      step         <= '0;
      quiet_cycles <= 2'd3;
    end else begin
      if (read_strobe) step <= (step == 5'd16) ? 5'd0 : step + 5'd1;
      quiet_cycles <= read_strobe ? 2'd0 : (quiet_cycles == 2'd3 ? 2'd3 : quiet_cycles + 2'd1);
    end

  // Two strobes closer than three cycles would let one bin be updated while
  // its earlier update is still in flight, so the second is not sampled.
  logic take;

  assign take = read_strobe && enable && step != 5'd16 && quiet_cycles[1];

  // Samples of the four boards
  logic [3:0]      update;
  logic [3:0][9:0] update_address;

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++) begin
      update[b]         <= !rst && take && !lane_error[{2'(b), step[3:1]}];
      update_address[b] <= {step[3:0], raw[{2'(b), step[3:0]}]};
    end

  // Bin memories
  logic [3:0]       board_clearing, board_valid;
  logic [3:0][31:0] board_data;

  for (genvar b = 0; b < 4; b++) begin : g_board
    monitor_bins #(
      .DEPTH(1024)
    ) memory (
      .clk,
      .rst,
      .update        (update[b]),
      .update_address(update_address[b]),
      .read_request  (read_request && read_strip[5:4] == 2'(b)),
      .read_address  ({read_strip[3:0], read_bin}),
      .read_valid    (board_valid[b]),
      .read_data     (board_data[b]),
      .clear,
      .clearing      (board_clearing[b])
    );
  end

  assign clearing   = |board_clearing;
  assign read_valid = |board_valid;
  assign read_data  = board_data[0] | board_data[1] | board_data[2] | board_data[3];

endmodule
