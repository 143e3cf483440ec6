// Hit-rate counters of the 64 strips over a programmable window.
//
// Each strip counts its hits in a 4-bit counter in logic. A sweep of 66 cycles
// (22 crossings) adds every counter in turn to a 32-bit sum in one EBR and
// serves register reads in its two idle slots. A window is a whole number of
// sweeps. Its sums are written into one half of the memory while the other
// half holds the last completed window, and the halves swap at its end.
module monitor_rates (
  input  logic             clk,
  input  logic             rst,

  input  logic             shaped_strobe,
  input  logic [63:0][9:0] hit,

  input  logic [23:0]      window_sweeps,
  input  logic             restart,

  output logic             results_valid,
  output logic             restart_pending,
  output logic [31:0]      window_count,

  input  logic             read_request,
  input  logic [5:0]       read_strip,
  output logic             read_valid,
  output logic [31:0]      read_data
);

  localparam int STRIPS = 64;
  localparam int SLOTS  = 66;

  // Hits of the crossing
  logic [STRIPS-1:0] hit_flag;

  always_ff @(posedge clk)
    for (int s = 0; s < STRIPS; s++)
      hit_flag[s] <= !rst && shaped_strobe && hit[s] != 10'd0;

  // Sweep position, binary for the memory and one-hot for the counters
  logic [6:0]       slot;
  logic [SLOTS-1:0] slot_hot;
  logic             sweep_end;

  assign sweep_end = slot == 7'(SLOTS - 1);

  always_ff @(posedge clk)
    if (rst) begin
      slot     <= '0;
      slot_hot <= SLOTS'(1);
    end else begin
      slot     <= sweep_end ? 7'd0 : slot + 7'd1;
      slot_hot <= {slot_hot[SLOTS-2:0], slot_hot[SLOTS-1]};
    end

  // Counters in logic. A strip can peak at most every other crossing, so a
  // counter sees at most 11 hits between two of its flushes and four bits
  // are enough.
  logic [STRIPS-1:0][3:0] pending;

  always_ff @(posedge clk)
    for (int s = 0; s < STRIPS; s++)
      if (rst)
        pending[s] <= '0;
      else if (slot_hot[s])
        pending[s] <= 4'(hit_flag[s]);
      else if (hit_flag[s])
        pending[s] <= pending[s] + 4'd1;

  // Window bookkeeping at the end of each sweep. The end-of-window compare
  // is registered, since window_sweep stays put for the whole sweep.
  logic        parity, first_sweep, last_sweep;
  logic [23:0] window_sweep;

  always_ff @(posedge clk)
    last_sweep <= window_sweep + 24'd1 >= window_sweeps;

  always_ff @(posedge clk)
    if (rst) begin
      parity          <= 1'b0;
      first_sweep     <= 1'b1;
      window_sweep    <= '0;
      window_count    <= '0;
      results_valid   <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      if (restart) begin
        restart_pending <= 1'b1;
        results_valid   <= 1'b0;
      end

      if (sweep_end) begin
        if (restart_pending || restart) begin
          restart_pending <= 1'b0;
          first_sweep     <= 1'b1;
          window_sweep    <= '0;
          window_count    <= '0;
        end else if (last_sweep) begin
          parity        <= !parity;
          first_sweep   <= 1'b1;
          window_sweep  <= '0;
          window_count  <= window_count + 32'd1;
          results_valid <= 1'b1;
        end else begin
          first_sweep  <= 1'b0;
          window_sweep <= window_sweep + 24'd1;
        end
      end
    end

  // Flush pipeline: take, memory read, hold, write
  logic       take_valid, take_first;
  logic [3:0] take_count;
  logic [6:0] take_address;

  always_ff @(posedge clk) begin
    take_valid   <= !rst && slot < 7'(STRIPS);
    take_count   <= pending[slot[5:0]];
    take_first   <= first_sweep;
    take_address <= {parity, slot[5:0]};
  end

  logic        fetch_valid, fetch_first, held_valid, held_first;
  logic [3:0]  fetch_count, held_count;
  logic [6:0]  fetch_address, held_address;
  logic [31:0] sum_data, held_sum;

  always_ff @(posedge clk) begin
    fetch_valid   <= !rst && take_valid;
    fetch_first   <= take_first;
    fetch_count   <= take_count;
    fetch_address <= take_address;
    held_valid    <= !rst && fetch_valid;
    held_count    <= fetch_count;
    held_address  <= fetch_address;
    held_first    <= fetch_first;
    held_sum      <= sum_data;
  end

  // Sums of half b at 64b + s. A window holds at most 2^24 sweeps of 11
  // hits, so a sum never overflows.
  (* ram_style = "block" *)
  logic [31:0] sums [128];

  logic       read_pending, read_issued, read_zero;
  logic [6:0] read_address;

  assign read_address = {!parity, read_strip};

  always_ff @(posedge clk)
    sum_data <= sums[take_valid ? take_address : read_address];

  always_ff @(posedge clk)
    if (held_valid)
      sums[held_address] <= (held_first ? '0 : held_sum) + 32'(held_count);

  // Register reads in the idle slots
  always_ff @(posedge clk)
    if (rst) begin
      read_pending <= 1'b0;
      read_issued  <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= (read_pending || read_request) && !(read_pending && !take_valid);
      read_issued  <= read_pending && !take_valid;
      read_valid   <= read_issued;
    end

  logic [31:0] read_held;

  always_ff @(posedge clk) begin
    if (read_pending && !take_valid) read_zero <= !results_valid;
    if (read_issued) read_held <= sum_data;
  end

  assign read_data = (read_valid && !read_zero) ? read_held : '0;

endmodule
