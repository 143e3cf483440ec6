# Ethernet unit: lint and out-of-context timing
ETHERNET_BUILD := $(BUILD)/ethernet
ETHERNET_RTL := rtl/reset_sync.sv rtl/ethernet_pkg.sv rtl/ethernet_rx_fifo.sv rtl/ethernet_rgmii_rx.sv \
                rtl/ethernet_receive.sv rtl/ethernet_readout.sv rtl/ethernet_transmit.sv rtl/ethernet_mdio.sv \
                rtl/ethernet_mac.sv
ETHERNET_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
ETHERNET_SEEDS ?= 1 2 3
ETHERNET_FREQ ?= 167

.PHONY: ethernet-lint ethernet-lint-planted ethernet-ooc
TEST_TARGETS += ethernet-lint

# Verilator, read_slang and Icarus must all accept the unit, the first two
# without a warning, and a copy with an unused signal planted in it must be
# refused.
ETHERNET_PRIMITIVES := sim/primitives/IDDRX1F.v sim/primitives/ODDRX1F.v sim/primitives/DELAYF.v

ethernet-lint:
	@mkdir -p $(ETHERNET_BUILD)
	printf '`verilator_config\nlint_off -file "*/cells_bb.v"\n' > $(ETHERNET_BUILD)/lint.vlt
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module ethernet_mac \
	  $(ETHERNET_BUILD)/lint.vlt $(ETHERNET_RTL) $(ETHERNET_CELLS)
	yosys -q -l $(ETHERNET_BUILD)/elaborate.log -p "read_slang --empty-blackboxes -v $(ETHERNET_CELLS) \
	  $(ETHERNET_RTL) --top ethernet_mac; hierarchy -check -top ethernet_mac"
	@if grep -E "warning:" $(ETHERNET_BUILD)/elaborate.log; then echo "ethernet-lint: read_slang warned"; exit 1; fi
	iverilog -g2012 -s ethernet_mac -o $(ETHERNET_BUILD)/ethernet_mac.vvp $(ETHERNET_PRIMITIVES) $(ETHERNET_RTL)
	@$(MAKE) --no-print-directory ethernet-lint-planted
	@echo "ethernet-lint: Verilator, read_slang and Icarus accept ethernet_mac"

ethernet-lint-planted:
	@mkdir -p $(ETHERNET_BUILD)/planted
	@sed 's/^  logic        reading;$$/  logic        reading, planted_spare;\n  assign planted_spare = reading;/' rtl/ethernet_mdio.sv > $(ETHERNET_BUILD)/planted/ethernet_mdio.sv
	@grep -q planted_spare $(ETHERNET_BUILD)/planted/ethernet_mdio.sv || { echo "ethernet-lint-planted: plant not applied"; exit 1; }
	@if verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module ethernet_mac $(ETHERNET_BUILD)/lint.vlt \
	    $(filter-out rtl/ethernet_mdio.sv,$(ETHERNET_RTL)) $(ETHERNET_BUILD)/planted/ethernet_mdio.sv $(ETHERNET_CELLS) \
	    > $(ETHERNET_BUILD)/planted/lint.log 2>&1; then \
	  echo "ethernet-lint-planted: the planted unused signal was not reported"; exit 1; fi
	@grep -q "UNUSED" $(ETHERNET_BUILD)/planted/lint.log || { echo "ethernet-lint-planted: lint failed for another reason"; \
	  cat $(ETHERNET_BUILD)/planted/lint.log; exit 1; }
	@echo "ethernet-lint-planted: planted unused signal reported"

# The shell registers every port of the unit. nextpnr places DELAYF, IDDRX1F
# and ODDRX1F only next to a pin, which an out-of-context run has none of, so
# the shell brings fabric stand-ins for them. The pin timing is in doc/ethernet.rst.
define ETHERNET_OOC_SHELL
module ethernet_mac_ooc (
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic [3:0]   rgmii_rxd,
  input  logic         rgmii_rx_ctl,
  input  logic         clk,
  input  logic         clk_90,
  input  logic         rst,
  output logic [3:0]   rgmii_txd,
  output logic         rgmii_tx_ctl,
  output logic         rgmii_txc,
  input  logic [127:0] inputs,
  output logic [127:0] outputs
);
  logic [127:0] held;
  logic [1:0]   rst_held, rx_rst_held;
  logic phy_mdc, mdio_out, mdio_oe, request_valid, reply_sent, record_ready, reg_ack, reg_error;
  logic [10:0] request_length;
  logic [47:0] request_mac;
  logic [31:0] request_ip, reg_rdata;
  logic [15:0] request_port;
  logic [7:0]  request_byte;
  logic [9:0]  reply_address;

  always_ff @(posedge clk) begin
    held     <= inputs;
    rst_held <= {rst_held[0], rst};
  end

  always_ff @(posedge rx_clk)
    rx_rst_held <= {rx_rst_held[0], rx_rst};

  ethernet_mac mac (
    .rx_clk, .rx_rst (rx_rst_held[1]), .rgmii_rxd, .rgmii_rx_ctl,
    .clk, .clk_90, .rst (rst_held[1]), .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc,
    .phy_mdc, .mdio_out, .mdio_oe, .mdio_in (held[0]),
    .request_valid, .request_length, .request_mac, .request_ip, .request_port,
    .request_address (held[11:1]), .request_byte, .request_done (held[12]),
    .reply_valid (held[13]), .reply_length (held[23:14]), .reply_mac (held[71:24]),
    .reply_ip (held[103:72]), .reply_port (held[119:104]), .reply_address, .reply_byte (held[127:120]),
    .reply_sent,
    .record_data (held[127:96]), .record_valid (held[95]), .record_last (held[94]), .record_ready,
    .reg_strobe (held[93]), .reg_write (held[92]), .reg_addr (held[91:76]), .reg_wdata (held[75:44]),
    .reg_rdata, .reg_ack, .reg_error
  );

  always_ff @(posedge clk)
    outputs <= {phy_mdc, mdio_out, mdio_oe, request_valid, reply_sent, record_ready, reg_ack, reg_error,
                request_length, request_mac[47:24] ^ request_mac[23:0], request_ip, request_port,
                request_byte, reply_address, reg_rdata[17:0]};
endmodule

module IDDRX1F (input logic D, SCLK, RST, output logic Q0, Q1);
  logic rise;
  always_ff @(posedge SCLK) begin
    rise <= D;
    Q0   <= rise;
    Q1   <= D;
  end
endmodule

module DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (
  input logic A, LOADN, MOVE, DIRECTION, output logic Z, CFLAG);
  assign Z     = A;
  assign CFLAG = 1'b0;
endmodule

module ODDRX1F (input logic SCLK, RST, D0, D1, output logic Q);
  logic first, second;
  always_ff @(posedge SCLK) begin
    first  <= D0;
    second <= D1;
  end
  assign Q = first ^ second;
endmodule
endef

# Both the Ethernet clock and the receive clock must reach ETHERNET_FREQ on
# every seed, and the memories must map to four DP16KD.
$(ETHERNET_BUILD)/ooc:
	mkdir -p $@

$(ETHERNET_BUILD)/ooc/ethernet_mac_ooc.sv: mk/ethernet.mk | $(ETHERNET_BUILD)/ooc
	$(file >$@,$(ETHERNET_OOC_SHELL))

ethernet-ooc: $(ETHERNET_BUILD)/ooc/ethernet_mac_ooc.sv
	yosys -q -l $(ETHERNET_BUILD)/ooc/synth.log -p "read_slang $(ETHERNET_RTL) $(ETHERNET_BUILD)/ooc/ethernet_mac_ooc.sv \
	  --top ethernet_mac_ooc; synth_ecp5 -top ethernet_mac_ooc -nowidelut -json $(ETHERNET_BUILD)/ooc/netlist.json; \
	  tee -q -o $(ETHERNET_BUILD)/ooc/stat.txt stat"
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$" $(ETHERNET_BUILD)/ooc/stat.txt
	@grep -qE "^ +4 +DP16KD$$" $(ETHERNET_BUILD)/ooc/stat.txt || { echo "ethernet-ooc: memories not mapped to 4 DP16KD"; exit 1; }
	@$(call ethernet_ooc_seeds,ethernet-ooc,$(ETHERNET_BUILD)/ooc)

# Seeds side by side, at most three at a time
ethernet_ooc_seeds = status=0; \
	printf '%s\n' $(ETHERNET_SEEDS) | xargs -P 3 -I SEED sh -c \
	  'nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(ETHERNET_FREQ) --placer static \
	     --seed $$0 --json $(2)/netlist.json --report $(2)/report_seed$$0.json -l $(2)/pnr_seed$$0.log --quiet \
	     >/dev/null 2>&1' SEED || status=1; \
	for seed in $(ETHERNET_SEEDS); do \
	  log=$(2)/pnr_seed$$seed.log; \
	  for clock in clk rx_clk; do \
	    line=$$(grep -E "Max frequency for clock +'$$clock'" $$log | tail -1); \
	    if [ -z "$$line" ]; then echo "$(1): seed $$seed, no figure for $$clock"; status=1; continue; fi; \
	    echo "$(1): seed $$seed $$(echo $$line | sed 's/^[A-Za-z]*: //')"; \
	    echo "$$line" | grep -q PASS || status=1; \
	  done; \
	done; \
	exit $$status

# The MAC and the protocol engine together, so that the engine's reads of the
# receive buffer are timed from the block RAM itself
.PHONY: ethernet-protocol-ooc
ETHERNET_PROTOCOL_OOC := $(ETHERNET_BUILD)/protocol_ooc
ETHERNET_PROTOCOL_RTL := rtl/register_pkg.sv rtl/register_protocol.sv $(ETHERNET_RTL)

ethernet-protocol-ooc: $(ETHERNET_BUILD)/ooc/ethernet_mac_ooc.sv tb/ooc/ethernet_protocol_ooc.sv
	mkdir -p $(ETHERNET_PROTOCOL_OOC)
	yosys -q -l $(ETHERNET_PROTOCOL_OOC)/synth.log -p "read_slang $(ETHERNET_PROTOCOL_RTL) $^ \
	  --top ethernet_protocol_ooc; synth_ecp5 -top ethernet_protocol_ooc -nowidelut \
	  -json $(ETHERNET_PROTOCOL_OOC)/netlist.json; tee -q -o $(ETHERNET_PROTOCOL_OOC)/stat.txt stat"
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$" $(ETHERNET_PROTOCOL_OOC)/stat.txt
	@$(call ethernet_ooc_seeds,ethernet-protocol-ooc,$(ETHERNET_PROTOCOL_OOC))
