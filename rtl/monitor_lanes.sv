// Error counts of the 32 strip lanes and the timing lane.
//
// Each lane counts its errored crossings in a 4-bit counter in logic, and a
// sweep of 36 cycles (12 crossings) adds every counter in turn to a 32-bit
// count in one EBR, serving register reads in its three idle slots. After a
// clear the first flush of each lane writes its count afresh, and every lane
// reads zero until the sweep after the clear has been written.
module monitor_lanes (
  input  logic        clk,
  input  logic        rst,

  input  logic        read_strobe,
  input  logic [31:0] lane_error,
  input  logic        timing_error,
  input  logic        clear,

  input  logic        read_request,
  input  logic [5:0]  read_lane,
  output logic        read_valid,
  output logic [31:0] read_data
);

  localparam int LANES = 33;
  localparam int SLOTS = 36;

  // Errors of the crossing
  logic [LANES-1:0] error_flag;

  always_ff @(posedge clk)
    error_flag <= (!rst && read_strobe) ? {timing_error, lane_error} : '0;

  // Sweep position
  logic [5:0]       slot;
  logic [SLOTS-1:0] slot_hot;

  always_ff @(posedge clk)
    if (rst) begin
      slot     <= '0;
      slot_hot <= SLOTS'(1);
    end else begin
      slot     <= (slot == 6'(SLOTS - 1)) ? 6'd0 : slot + 6'd1;
      slot_hot <= {slot_hot[SLOTS-2:0], slot_hot[SLOTS-1]};
    end

  // Counters in logic, at most 12 errors between two flushes
  logic [LANES-1:0][3:0] pending;

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (rst || clear)
        pending[l] <= '0;
      else if (slot_hot[l])
        pending[l] <= 4'(error_flag[l]);
      else if (error_flag[l])
        pending[l] <= pending[l] + 4'd1;

  // Clear state: the rest of the sweep of the clear, then the next sweep up
  // to the slot of the clear. A reset restarts the sweep at slot 0, so its
  // first sweep is fresh in full and the next one is not.
  logic       fresh_wait, fresh_sweep, after_clear;
  logic [5:0] clear_slot;

  always_ff @(posedge clk)
    if (rst || clear) begin
      fresh_wait  <= 1'b1;
      fresh_sweep <= 1'b0;
      after_clear <= !rst;
      clear_slot  <= slot;
    end else if (slot == 6'(SLOTS - 1)) begin
      fresh_wait  <= 1'b0;
      fresh_sweep <= fresh_wait && after_clear;
    end

  // Flush pipeline: take, memory read, hold, write. A clear kills the flushes
  // in flight, so a count taken before it is never written after it. The
  // last write of a sweep lands in its idle slots, before the next sweep.
  logic        take_valid, take_fresh, fetch_valid, fetch_fresh, held_valid, held_fresh;
  logic [3:0]  take_count, fetch_count, held_count;
  logic [5:0]  take_lane, fetch_lane, held_lane;
  logic [31:0] count_data, held_total;

  always_ff @(posedge clk) begin
    take_valid  <= !rst && !clear && slot < 6'(LANES);
    take_count  <= pending[slot];
    take_fresh  <= fresh_wait || (fresh_sweep && slot <= clear_slot);
    take_lane   <= slot;
    fetch_valid <= !rst && !clear && take_valid;
    fetch_fresh <= take_fresh;
    fetch_count <= take_count;
    fetch_lane  <= take_lane;
    held_valid  <= !rst && !clear && fetch_valid;
    held_count  <= fetch_count;
    held_lane   <= fetch_lane;
    held_fresh  <= fetch_fresh;
    held_total  <= count_data;
  end

  // Counts stop once they pass 2^31, which a lane that fails every crossing
  // reaches after 54 s
  (* ram_style = "block" *)
  logic [31:0] counts [64];

  logic read_pending, read_issued, read_zero;

  always_ff @(posedge clk)
    count_data <= counts[take_valid ? take_lane : read_lane];

  always_ff @(posedge clk)
    if (held_valid)
      counts[held_lane] <= held_fresh ? 32'(held_count) : held_total + (held_total[31] ? 32'd0 : 32'(held_count));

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
    if (read_pending && !take_valid) read_zero <= fresh_wait || fresh_sweep || read_lane > 6'd32;
    if (read_issued) read_held <= count_data;
  end

  assign read_data = (read_valid && !read_zero) ? read_held : '0;

endmodule
