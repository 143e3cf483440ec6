// Bunch and event counters and the trigger valid bit, once per crossing read.
//
// The commands of each crossing arrive with its data from the frame store. A BCR
// at label 0 clears the bunch counter, and the counter is synchronized when the
// BCR falls on its wrap. ECR clears the event counter, which counts L1As. The
// valid bit of a crossing needs the bunch clock as reference with all detector
// PLLs locked, both sides' phases, every strip lane locked once, a synchronized
// counter and no mark error since the last BCR.
module crossing_control (
  input  logic        clk,
  input  logic        rst,

  input  logic        read_strobe,
  input  logic        read_pass,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  command,       // bit 0, test pulse, is not used here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  read_label,
  input  logic [11:0] orbit_length,

  input  logic        on_bunch_clock_async,
  input  logic        detector_locked_async,
  input  logic        left_phase_ready,
  input  logic        right_phase_ready,
  input  logic        lanes_locked_once,
  input  logic        timing_locked_async,
  input  logic        mark_error,

  output logic [11:0] bunch_counter,
  output logic        synchronized,
  output logic [15:0] bcr_errors,
  output logic [23:0] event_counter,
  output logic        crossing_valid
);

  logic l1a, bcr, ecr;
  logic mark_error_before, mark_error_since_bcr;

  assign l1a = command[3];
  assign bcr = command[2];
  assign ecr = command[1];

  // Flags from the oscillator and right word-clock domains
  logic [2:0] flag_meta, flag_sync;
  logic       timing_locked;

  always_ff @(posedge clk) begin
    flag_meta <= {timing_locked_async, detector_locked_async, on_bunch_clock_async};
    flag_sync <= flag_meta;
  end

  assign timing_locked = flag_sync[2];

  // Bunch counter
  logic [11:0] last_bunch;
  logic        at_wrap, bcr_good, bcr_wrong_label;

  assign last_bunch      = bunch_counter;
  assign at_wrap         = last_bunch >= orbit_length - 12'd1;
  assign bcr_good        = bcr && read_label == 4'd0;
  assign bcr_wrong_label = bcr && read_label != 4'd0;

  always_ff @(posedge clk)
    if (rst) begin
      bunch_counter <= '0;
      synchronized  <= 1'b0;
      bcr_errors    <= '0;
    end else begin
      // A crossing passed over by the frame reader holds no command
      if (read_pass) bunch_counter <= at_wrap ? '0 : last_bunch + 12'd1;

      if (read_strobe) begin
        if (bcr_good || at_wrap) bunch_counter <= '0;
        else                     bunch_counter <= last_bunch + 12'd1;

        // After a mark error the reads have moved by a crossing against the
        // counter, so the next BCR sets the count afresh instead of being judged
        // against the wrap. Judged, it was off the wrap and cost another orbit.
        if (bcr_good) synchronized <= at_wrap || mark_error_since_bcr;

        if ((bcr_wrong_label || bcr_good && !at_wrap && synchronized && !mark_error_since_bcr)
            && bcr_errors != '1)
          bcr_errors <= bcr_errors + 16'd1;
      end

      if (!timing_locked) synchronized <= 1'b0;
    end

  // Event counter
  always_ff @(posedge clk)
    if (rst)
      event_counter <= '0;
    else if (read_strobe)
      event_counter <= (ecr ? 24'd0 : event_counter) + {23'd0, l1a};

  // Mark errors hold the valid bit off until the next good BCR

  always_ff @(posedge clk)
    if (rst) begin
      mark_error_before    <= 1'b0;
      mark_error_since_bcr <= 1'b0;
    end else begin
      mark_error_before <= mark_error;
      if (mark_error && !mark_error_before)  mark_error_since_bcr <= 1'b1;
      else if (read_strobe && bcr_good)      mark_error_since_bcr <= 1'b0;
    end

  // Pull-in after the move to the bunch clock
  // The PLLs keep their lock through the glitch-free switch and pull their phase
  // over to the bunch clock at about 10 ps per reference edge (assumed, see
  // doc/clocks.rst). Until they are through, the output bit cells slide against
  // the bunch grid, so we keep the valid bit off for PULL_IN_CROSSINGS, enough
  // for a step of half a crossing. A PLL that locks afresh lines up at once and
  // needs no wait. Neither a pipeline reset nor a relock restarts the wait.
  localparam int PULL_IN_CROSSINGS = 1280;

  logic [10:0] pull_in_count;
  logic        pulled_in;

  always_ff @(posedge clk)
    if (!flag_sync[1]) begin
      pull_in_count <= '0;
      pulled_in     <= 1'b1;
    end else if (!flag_sync[0]) begin
      pull_in_count <= '0;
      pulled_in     <= 1'b0;
    end else if (read_strobe && !pulled_in) begin
      pull_in_count <= pull_in_count + 11'd1;
      pulled_in     <= pull_in_count == 11'(PULL_IN_CROSSINGS - 1);
    end

  // Valid bit of the crossing being read
  logic conditions;

  assign conditions = flag_sync[0] && flag_sync[1] && pulled_in && left_phase_ready && right_phase_ready
                   && lanes_locked_once && synchronized && !mark_error_since_bcr;

  always_ff @(posedge clk)
    if (rst) crossing_valid <= 1'b0;
    else if (read_strobe) crossing_valid <= conditions && !(bcr_good && !at_wrap);

endmodule
