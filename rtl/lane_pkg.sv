// Lane word helpers shared by the receivers, frame stores and the pipeline-side readers
package lane_pkg;

  localparam int SETTLE_CROSSINGS = 4;   // after a tap step
  localparam int WATCH_CROSSINGS  = 64;  // watched per tap, 16 frames
  localparam int SWEEP_STEP     = 8;     // taps between the points of a sweep
  localparam int SWEEP_LAST     = 120;   // last point, 16 points from tap 0
  localparam int SWEEP_CLEAN    = 15;    // consecutive good frames that make a tap clean
  localparam int SWEEP_RETRY    = 1024;  // crossings before a failed sweep restarts
  localparam int MIN_WINDOW     = 8;
  localparam int LOCK_FRAMES    = 3;
  localparam int LOSS_FRAMES    = 4;
  localparam int SEARCH_FRAMES  = 16;
  localparam int RETRAIN_WINDOW = 256;   // frames
  localparam int TRACK_WINDOW   = 4096;  // crossings
  localparam int SLIP_LIMIT     = 14;
  localparam int SLIP_WAIT      = 8;     // word-clock cycles after ALIGNWD
  localparam logic [6:0] LANE_TAP_RESET = 7'd64;

  // Read distances after reset, the smallest safe ones in the top-level testbench
  localparam int FRAME_DELAY_RESET  = 3;
  localparam int OUTPUT_DELAY_RESET = 1;

  // CRC-4, x^4 + x + 1, twelve payload bits, most significant first
  function automatic logic [3:0] crc4_step(input logic [3:0] crc, input logic [11:0] data);
    logic [3:0] r;
    logic feedback;
    r = crc;
    for (int i = 11; i >= 0; i--) begin
      feedback = r[3] ^ data[i];
      r = {r[2:0], 1'b0} ^ {2'b00, feedback, feedback};
    end
    return r;
  endfunction

  function automatic logic [3:0] crc4_frame(input logic [47:0] payload);
    logic [3:0] r;
    r = 4'd0;
    for (int w = 3; w >= 0; w--) r = crc4_step(r, payload[12*w +: 12]);
    return r;
  endfunction

  // A bit of the word with this label
  function automatic logic a_bit(input logic [3:0] label);
    return label[1:0] <= label[3:2];
  endfunction

  // Frame number from the four A bits of a frame (oldest in bit 3), 3 if none matches
  function automatic logic [1:0] a_frame(input logic [3:0] pattern);
    case (pattern)
      4'b1000: return 2'd0;
      4'b1100: return 2'd1;
      4'b1110: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [3:0] label_next(input logic [3:0] label);
    return (label == 4'd11) ? 4'd0 : label + 4'd1;
  endfunction

  function automatic logic [3:0] label_sub(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] d;
    d = {1'b0, a} - {1'b0, b};
    return d[4] ? d[3:0] + 4'd12 : d[3:0];
  endfunction

  // 12-step Gray code: reflected codes of 0..5 and 10..15
  function automatic logic [3:0] gray12(input logic [3:0] label);
    logic [3:0] v;
    v = (label < 4'd6) ? label : label + 4'd4;
    return v ^ (v >> 1);
  endfunction

  function automatic logic [3:0] gray12_decode(input logic [3:0] code);
    logic [3:0] v;
    v[3] = code[3];
    v[2] = v[3] ^ code[2];
    v[1] = v[2] ^ code[1];
    v[0] = v[1] ^ code[0];
    return (v < 4'd6) ? v : v - 4'd4;
  endfunction

  // Timing-lane payload: three copies of {L1A, BCR, ECR, TP}
  function automatic logic [3:0] majority(input logic [11:0] payload);
    logic [3:0] a, b, c;
    a = payload[11:8];
    b = payload[7:4];
    c = payload[3:0];
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic copies_agree(input logic [11:0] payload);
    return (payload[11:8] == payload[7:4]) && (payload[7:4] == payload[3:0]);
  endfunction

endpackage
