// Serializer for one strip or timing lane, MSB first, on the crossing grid
module tb_lane_driver #(
  parameter int LANE = 0
) (
  output logic pin
);
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::*;

  longint crossing = 0;

  initial begin
    logic [13:0] word;
    real start, edge_time;
    pin = 1'b0;
    wait (configured);
    forever begin
      start = crossing_time(crossing) + skew_at(LANE, crossing_time(crossing));
      if (start > $realtime) #(start - $realtime);
      word = lanes_running ? word_at(crossing, LANE) : '0;
      for (int k = 0; k < WORD_BITS; k++) begin
        if (word[WORD_BITS - 1 - k] != pin) begin
          edge_time = start + k * bit_period;
          if (edge_time > $realtime) #(edge_time - $realtime);
          pin = word[WORD_BITS - 1 - k];
        end
      end
      crossing++;
    end
  end

endmodule
