// Cluster charge, width and multiplicity histograms.
//
// Multiplicity counts every crossing. Charge and width take one sorted record
// per crossing, at the position given by a 17-step rotation (the last step
// idle), so every kept cluster is sampled with the same probability whatever
// its rank. Charge and multiplicity share one memory and are updated in the
// two cycles after the record strobe, width has its own.
module monitor_clusters (
  input  logic              clk,
  input  logic              rst,

  input  logic              enable,
  input  logic              clear,
  output logic              clearing,

  input  logic              record_strobe,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0][31:0] record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]        record_total,

  input  logic              read_request,
  input  logic [2:0]        read_page,
  input  logic [5:0]        read_bin,
  output logic              read_valid,
  output logic [31:0]       read_data
);

  // Rotation
  logic [4:0] step;
  logic [1:0] quiet_cycles;
  logic       take;

  always_ff @(posedge clk)
    if (rst) begin
      step         <= '0;
      quiet_cycles <= 2'd3;
    end else begin
      if (record_strobe) step <= (step == 5'd16) ? 5'd0 : step + 5'd1;
      quiet_cycles <= record_strobe ? 2'd0 : (quiet_cycles == 2'd3 ? 2'd3 : quiet_cycles + 2'd1);
    end

  assign take = record_strobe && enable && quiet_cycles[1];

  // Sampled record, charge clamped as in the trigger word. The clamp is
  // decided for every record ahead of the multiplexer, which then carries
  // 15 bits instead of 22.
  logic [15:0][14:0] candidate;
  logic [14:0]       sampled;
  logic              record_taken, total_taken;
  logic [7:0]        charge_bin;
  logic [5:0]        width_bin, total_bin;

  for (genvar r = 0; r < 16; r++) begin : g_candidate
    assign candidate[r] = {record[r][21:18] != 4'd0, record[r][17:10], record[r][5:0]};
  end

  assign sampled = candidate[step[3:0]];

  always_ff @(posedge clk) begin
    record_taken <= !rst && take && step != 5'd16 && {1'b0, step} < record_total;
    total_taken  <= !rst && take;
    charge_bin   <= sampled[14] ? 8'hFF : sampled[13:6];
    width_bin    <= sampled[5:0];
    total_bin    <= record_total;
  end

  // Multiplicity one cycle after the charge
  logic       total_update;
  logic [5:0] total_held;

  always_ff @(posedge clk) begin
    total_update <= !rst && total_taken;
    total_held   <= total_bin;
  end

  // Charge in bins 0 to 255, multiplicity in 256 to 319
  logic        shared_valid, width_valid, shared_clearing, width_clearing;
  logic [31:0] shared_data, width_data;
  logic        shared_read, width_read;
  logic [8:0]  shared_address;

  assign width_read     = read_request && read_page == 3'd4;
  assign shared_read    = read_request && (read_page[2] == 1'b0 || read_page == 3'd5);
  assign shared_address = read_page[2] ? {3'b100, read_bin} : {1'b0, read_page[1:0], read_bin};

  monitor_bins #(
    .DEPTH(512)
  ) shared_memory (
    .clk,
    .rst,
    .update        (record_taken || total_update),
    .update_address(record_taken ? {1'b0, charge_bin} : {3'b100, total_held}),
    .read_request  (shared_read),
    .read_address  (shared_address),
    .read_valid    (shared_valid),
    .read_data     (shared_data),
    .clear,
    .clearing      (shared_clearing)
  );

  monitor_bins #(
    .DEPTH(64)
  ) width_memory (
    .clk,
    .rst,
    .update        (record_taken),
    .update_address(width_bin),
    .read_request  (width_read),
    .read_address  (read_bin),
    .read_valid    (width_valid),
    .read_data     (width_data),
    .clear,
    .clearing      (width_clearing)
  );

  // Pages 6 and 7 hold nothing and answer zero at once
  logic empty_page;

  always_ff @(posedge clk)
    empty_page <= read_request && read_page[2:1] == 2'b11;

  assign clearing   = shared_clearing || width_clearing;
  assign read_valid = shared_valid || width_valid || empty_page;
  assign read_data  = shared_data | width_data;

endmodule
