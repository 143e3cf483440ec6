# Ethernet unit testbench: MAC, protocol engine, hub and Ethernet registers
ETHERNET_TEST_BUILD := $(BUILD)/ethernet_unit
ETHERNET_TEST_BINARY := $(ETHERNET_TEST_BUILD)/verilator/Vethernet_unit_tb
ETHERNET_TEST_SOURCES := sim/primitives/IDDRX1F.v sim/primitives/ODDRX1F.v sim/primitives/DELAYF.v \
  rtl/register_pkg.sv rtl/reset_sync.sv rtl/register_bridge.sv rtl/register_hub.sv rtl/register_ethernet.sv \
  rtl/register_protocol.sv rtl/ethernet_pkg.sv rtl/ethernet_rx_fifo.sv rtl/ethernet_rgmii_rx.sv \
  rtl/ethernet_receive.sv rtl/ethernet_readout.sv rtl/ethernet_transmit.sv rtl/ethernet_mdio.sv rtl/ethernet_mac.sv \
  tb/top/tb_pkg.sv tb/top/tb_ethernet_host.sv tb/unit/ethernet_unit_target.sv tb/unit/ethernet_unit_mdio.sv \
  tb/unit/ethernet_unit_tb.sv
ETHERNET_TEST_TIMEOUT ?= 300

.PHONY: ethernet-unit-test ethernet-unit-build
TEST_TARGETS += ethernet-unit-test

ethernet-unit-build: $(ETHERNET_TEST_BINARY)

# The C++ is compiled without optimization: the build then takes a third of
# the time and the run stays near 20 s.
$(ETHERNET_TEST_BINARY): $(ETHERNET_TEST_SOURCES) tb/unit/ethernet_unit_cases.sv
	@mkdir -p $(ETHERNET_TEST_BUILD)/verilator
	verilator --binary --timing -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD +incdir+tb/unit \
	  --top-module ethernet_unit_tb -Mdir $(ETHERNET_TEST_BUILD)/verilator -o Vethernet_unit_tb \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(ETHERNET_TEST_SOURCES) > $(ETHERNET_TEST_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(ETHERNET_TEST_BUILD)/verilator.log; exit 1; }

# The run must pass. A second run, side by side, expects a wrong ID value in
# the first read and a wrong last byte in the third readout record, and forces
# five short faults on the monitored buses before the first case. It must
# report each of those seven faults and nothing else.
ETHERNET_TEST_PLANTED := "reads in every domain: byte 19 is 47, expected 46" "readout datagram 2: byte 23 is 00, expected 01" \
  "record_ready high in the Ethernet reset" "target 0510: strobe at [0-9a-f]* while in reset" \
  "local bus: read data outside an answer" "MDC period of 200.0 ns" "MDIO changed [0-9.]* ns before the rising edge of MDC"

ethernet-unit-test: $(ETHERNET_TEST_BINARY)
	@cd $(ETHERNET_TEST_BUILD) && rm -f sim.log negative.log; \
	  timeout $(ETHERNET_TEST_TIMEOUT) ./verilator/Vethernet_unit_tb > sim.log 2>&1 & \
	  timeout $(ETHERNET_TEST_TIMEOUT) ./verilator/Vethernet_unit_tb +corrupt_expected=0 +corrupt_record=2 +plant_monitors \
	    > negative.log 2>&1; wait
	@grep -E "case .*: (pass|FAIL)|^ethernet_unit_tb:" $(ETHERNET_TEST_BUILD)/sim.log || true
	@grep -q "^ethernet_unit_tb: PASS" $(ETHERNET_TEST_BUILD)/sim.log \
	  || { echo "ethernet-unit-test: FAIL, see $(ETHERNET_TEST_BUILD)/sim.log"; grep ERROR $(ETHERNET_TEST_BUILD)/sim.log | head -20; exit 1; }
	@grep -q "^ethernet_unit_tb: FAIL" $(ETHERNET_TEST_BUILD)/negative.log \
	  || { echo "ethernet-unit-test: the negative run did not fail"; tail -20 $(ETHERNET_TEST_BUILD)/negative.log; exit 1; }
	@for message in $(ETHERNET_TEST_PLANTED); do \
	  grep -q "ERROR $$message" $(ETHERNET_TEST_BUILD)/negative.log \
	    || { echo "ethernet-unit-test: planted fault not reported: $$message"; exit 1; }; done
	@printf '%s\n' $(ETHERNET_TEST_PLANTED) > $(ETHERNET_TEST_BUILD)/planted.txt
	@if grep ERROR $(ETHERNET_TEST_BUILD)/negative.log | grep -v -f $(ETHERNET_TEST_BUILD)/planted.txt; then \
	  echo "ethernet-unit-test: the negative run reported other errors"; exit 1; fi
	@echo "ethernet-unit-test: all cases pass, corrupted expected reply and record and five planted bus faults caught"
