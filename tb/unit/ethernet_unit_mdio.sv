// Clause 22 management side of the PHY for the Ethernet unit testbench
module ethernet_unit_mdio #(
  parameter logic [4:0] PHY_ADDRESS = 5'd1
) (
  input  logic mdc,
  input  logic mdio_out,
  input  logic mdio_oe,
  output logic mdio_in
);
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::fail;

  logic [15:0] registers [32];
  int          reads = 0;
  int          writes = 0;

  initial
    for (int i = 0; i < 32; i++) registers[i] = 16'h1C00 + 16'(i);

  // The PHY drives the line after the rising edge, as a real one does
  localparam real DRIVE_DELAY = 100.0e3;

  bit   driving = 0;
  logic drive_bit = 1'b1;

  assign mdio_in = mdio_oe ? mdio_out : (driving ? drive_bit : 1'b1);

  always @(mdio_oe, driving)
    if (mdio_oe && driving) fail("MDIO driven by the board and the PHY together");

  // MDC runs at the Ethernet clock divided by 64, and MDIO must not change
  // within 200 ns ahead of a rising edge
  real last_rise = -1.0, last_change = -1.0;

  // Sampled every 8 ns rather than waited on, because Verilator does not
  // wake a process on a forced value and the negative run forces these
  logic [1:0] last_drive = '0;

  initial forever begin
    #(8.0e3);
    if ({mdio_oe, mdio_out} != last_drive) last_change = $realtime;
    last_drive = {mdio_oe, mdio_out};
  end

  always @(posedge mdc) begin
    if (last_rise >= 0.0 && ($realtime - last_rise < 511.0e3 || $realtime - last_rise > 513.0e3)
        && $realtime - last_rise < 600.0e3)
      fail($sformatf("MDC period of %.1f ns", ($realtime - last_rise) / 1000.0));
    if (mdio_oe && $realtime - last_change < 200.0e3)
      fail($sformatf("MDIO changed %.1f ns before the rising edge of MDC", ($realtime - last_change) / 1000.0));
    last_rise = $realtime;
  end

  // Frame decoder on the rising edges
  typedef enum {PREAMBLE, START, HEADER, TURNAROUND, DATA} state_t;

  state_t      state = PREAMBLE;
  int          ones = 0, count = 0;
  logic [13:0] header;
  logic [15:0] data;
  bit          reading;

  always @(posedge mdc) begin
    case (state)
      PREAMBLE:
        if (mdio_in) ones++;
        else begin
          if (ones >= 32) state = START;
          ones = 0;
        end

      START:
        if (mdio_in) begin
          state = HEADER;
          count = 0;
        end else state = PREAMBLE;

      HEADER: begin
        header = {header[12:0], mdio_in};
        count++;
        if (count == 12) begin
          reading = header[11:10] == 2'b10;
          count = 0;
          state = TURNAROUND;
          if (header[11:10] != 2'b10 && header[11:10] != 2'b01) begin
            fail($sformatf("MDIO opcode %b", header[11:10]));
            state = PREAMBLE;
          end else if (header[9:5] != PHY_ADDRESS) state = PREAMBLE;
          else if (reading) begin
            data = registers[header[4:0]];
            reads++;
          end
        end
      end

      // The first turnaround bit is 1 from the board on a write and
      // undriven on a read, the second 0 from the board or from the PHY
      TURNAROUND: begin
        count++;
        if (!reading && mdio_in != (count == 1)) fail($sformatf("MDIO write turnaround bit %0d wrong", count));
        if (reading) begin
          #(DRIVE_DELAY);
          driving = 1;
          drive_bit = count == 1 ? 1'b0 : data[15];
        end
        if (count == 2) begin
          count = 0;
          state = DATA;
        end
      end

      DATA: begin
        count++;
        if (!reading) data = {data[14:0], mdio_in};
        if (count == 16) begin
          if (!reading) begin
            registers[header[4:0]] = data;
            writes++;
          end
          state = PREAMBLE;
          ones = 0;
        end
        if (reading) begin
          #(DRIVE_DELAY);
          driving = count < 16;
          drive_bit = count < 16 ? data[15 - count] : 1'b1;
        end
      end
    endcase
  end

endmodule
