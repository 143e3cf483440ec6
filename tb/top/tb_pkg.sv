// Crossing grid, lane stimulus and shared checks of the top-level testbench
package tb_pkg;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int LANES       = 33;
  localparam int TIMING_LANE = 32;
  localparam int WORD_BITS   = 14;
  localparam int CYCLE       = 12;

  // Crossing grid
  //
  // Crossing g starts at grid_start + g * bunch_period at the bunch clock pin.
  // Every lane and the output receiver work on this grid, so a stopped bunch
  // clock restarts on it as well. A phase step moves grid_start while the
  // clock and the lanes are stopped.
  real bunch_period = 1.0e6 / 40.08;
  real bit_period   = 1.0e6 / 40.08 / 14.0;
  real grid_start   = 100000.0;
  bit  configured   = 0;
  bit  lanes_running = 1;

  function automatic real crossing_time(input longint g);
    return grid_start + g * bunch_period;
  endfunction

  function automatic longint crossing_at(input real t);
    return longint'($floor((t - grid_start) / bunch_period));
  endfunction

  // Detector reference off the bunch clock, from its first edge elsewhere to
  // its first edge back on the grid (the end stays 0 while it is off)
  real reference_off_start [$];
  real reference_off_end [$];

  // Lane skew and drift
  //
  // A lane's skew follows a triangle that starts at lane_skew, moves at
  // lane_drift (ps per µs) and turns round at drift_limit from the start.
  real lane_skew  [LANES];
  real lane_drift [LANES];
  real drift_limit = 100.0;

  function automatic real skew_at(input int lane, input real t);
    real travel, period, phase;
    if (lane_drift[lane] == 0.0 || t <= grid_start) return lane_skew[lane];
    travel = (t - grid_start) / 1.0e6 * (lane_drift[lane] < 0.0 ? -lane_drift[lane] : lane_drift[lane]);
    period = 4.0 * drift_limit;
    phase  = travel - period * $floor(travel / period);
    if (phase > 2.0 * drift_limit) phase = phase - 4.0 * drift_limit;
    else if (phase > drift_limit) phase = 2.0 * drift_limit - phase;
    return lane_skew[lane] + (lane_drift[lane] < 0.0 ? -phase : phase);
  endfunction

  function automatic real earliest_input(input longint g);
    real t, first;
    first = 1.0e30;
    for (int lane = 0; lane < LANES; lane++) begin
      t = crossing_time(g) + skew_at(lane, crossing_time(g));
      if (t < first) first = t;
    end
    return first;
  endfunction

  // Lane words
  function automatic logic [3:0] crc4(input logic [47:0] bits);
    logic [3:0] crc;
    logic feedback;
    crc = 4'd0;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[3] ^ bits[i];
      crc = {crc[2:0], 1'b0};
      if (feedback) crc = crc ^ 4'b0011;
    end
    return crc;
  endfunction

  function automatic logic a_bit(input int label);
    return (label % 4) <= (label / 4);
  endfunction

  function automatic logic [11:0] command_payload(input logic [3:0] command);
    return {command, command, command};
  endfunction

  // Stimulus
  //
  // Crossings data_start to data_start + data_crossings - 1 come from
  // lanes.hex. Every other crossing is an idle word with zero strips, the
  // label g mod 12 and, once bcr_base is set, a BCR every orbit_length
  // crossings from bcr_base.
  logic [13:0] stimulus [];
  int     data_crossings = 0;
  longint data_start     = 64'h3fff_ffff_ffff_ffff;
  longint bcr_base       = -1;
  int     orbit_length   = 3564;

  function automatic logic [11:0] idle_payload(input longint g, input int lane);
    if (lane != TIMING_LANE || bcr_base < 0 || g < bcr_base) return 12'h000;
    if ((g - bcr_base) % orbit_length != 0) return 12'h000;
    return command_payload(4'b0100);
  endfunction

  function automatic logic [13:0] idle_word(input longint g, input int lane);
    longint first;
    logic [47:0] frame;
    logic [3:0] crc;
    logic [11:0] payload;
    int position, label;
    first = g - g % 4;
    frame = {idle_payload(first, lane), idle_payload(first + 1, lane),
             idle_payload(first + 2, lane), idle_payload(first + 3, lane)};
    crc = crc4(frame);
    position = int'(g % 4);
    label = int'(g % CYCLE);
    payload = idle_payload(g, lane);
    return {payload, a_bit(label), crc[3 - position]};
  endfunction

  function automatic logic [13:0] word_at(input longint g, input int lane);
    int index;
    if (g < data_start || g >= data_start + data_crossings) return idle_word(g, lane);
    index = int'(g - data_start) * LANES + lane;
    return stimulus[index];
  endfunction

  // Trigger words
  function automatic logic [9:0] crc10(input logic [73:0] bits);
    logic [9:0] crc;
    logic feedback;
    crc = 10'd0;
    for (int i = 73; i >= 0; i--) begin
      feedback = crc[9] ^ bits[i];
      crc = {crc[8:0], 1'b0};
      if (feedback) crc = crc ^ 10'h233;
    end
    return crc;
  endfunction

  function automatic bit word_crc_ok(input logic [83:0] word);
    return crc10(word[83:10]) == word[9:0];
  endfunction

  // Words from the output receiver to the scoreboard
  //
  // shift is how far the start has moved through requested moves of a side,
  // and left and right are the starts of the two halves with those moves taken
  // out. A word that is neither zero nor valid is searched for its halves
  // within half a word of their boundaries, and located tells whether a valid
  // word with a correct CRC-10 was found there, left_move and right_move by
  // how many bits each half had moved (later for a positive value).
  typedef struct {
    logic [83:0] word;
    longint      slot;
    real         start;
    real         shift;
    real         left;
    real         right;
    bit          located;
    int          left_move;
    int          right_move;
  } received_t;

  received_t received [$];

  // Errors
  int errors = 0;
  int error_limit = 50;

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit) $display("%t ERROR %s", $realtime, message);
    if (errors == error_limit) $display("further errors are counted, not printed");
  endfunction

endpackage
