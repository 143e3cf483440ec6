# Register protocol engine with the hub and bridges: lint and out-of-context timing
PROTOCOL_BUILD := $(BUILD)/protocol
PROTOCOL_RTL   := rtl/register_pkg.sv rtl/reset_sync.sv rtl/register_bridge.sv rtl/register_hub.sv \
                  rtl/register_ethernet.sv rtl/register_protocol.sv

.PHONY: protocol-lint protocol-ooc
TEST_TARGETS += protocol-lint

# Icarus compiles the same files, because the four-state check of the top
# runs on Icarus. A copy of the engine with one port driven from a wider value
# must fail the same lint, or the lint is not looking at the engine. The hub
# decodes the map by 256-word pages, which is checked against the map for
# every address, and a decode that drops the top page must be caught.
protocol-lint:
	@mkdir -p $(PROTOCOL_BUILD)
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module register_protocol $(PROTOCOL_RTL)
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module register_hub $(PROTOCOL_RTL)
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module register_ethernet $(PROTOCOL_RTL)
	iverilog -g2012 -o $(PROTOCOL_BUILD)/icarus.vvp $(PROTOCOL_RTL) tb/ooc/register_protocol_ooc.sv
	yosys -q -l $(PROTOCOL_BUILD)/elaborate.log -p "read_slang $(PROTOCOL_RTL) tb/ooc/register_protocol_ooc.sv \
	  --top register_protocol_ooc; hierarchy -check -top register_protocol_ooc"
	@if grep -E "warning:" $(PROTOCOL_BUILD)/elaborate.log; then echo "protocol-lint: read_slang warned"; exit 1; fi
	sed 's/request_done <= 1.b1;/request_done <= 2'"'"'b11;/' rtl/register_protocol.sv > $(PROTOCOL_BUILD)/planted.sv
	@if cmp -s rtl/register_protocol.sv $(PROTOCOL_BUILD)/planted.sv; then echo "protocol-lint: fault not planted"; exit 1; fi
	@if verilator --lint-only -Wall --top-module register_protocol rtl/register_pkg.sv $(PROTOCOL_BUILD)/planted.sv \
	    > $(PROTOCOL_BUILD)/planted.log 2>&1; then \
	  echo "protocol-lint: planted width fault NOT caught"; exit 1; fi
	@grep -q WIDTH $(PROTOCOL_BUILD)/planted.log || { echo "protocol-lint: planted fault failed for another reason"; \
	  cat $(PROTOCOL_BUILD)/planted.log; exit 1; }
	iverilog -g2012 -o $(PROTOCOL_BUILD)/map_check.vvp rtl/register_pkg.sv tb/unit/register_map_check.sv
	vvp -n $(PROTOCOL_BUILD)/map_check.vvp | tee $(PROTOCOL_BUILD)/map_check.log
	@grep -q "register_map_check: PASS" $(PROTOCOL_BUILD)/map_check.log
	iverilog -g2012 -DPLANT -o $(PROTOCOL_BUILD)/map_planted.vvp rtl/register_pkg.sv tb/unit/register_map_check.sv
	@vvp -n $(PROTOCOL_BUILD)/map_planted.vvp > $(PROTOCOL_BUILD)/map_planted.log
	@grep -q "register_map_check: FAIL" $(PROTOCOL_BUILD)/map_planted.log || \
	  { echo "protocol-lint: planted page-decode fault NOT caught"; exit 1; }
	@echo "protocol-lint: engine, hub, bridge and Ethernet registers clean, hub decode matches the map, planted faults caught"

# Ethernet and target clocks a third above 125 MHz. The reply buffer must map
# to exactly one DP16KD.
PROTOCOL_OOC_FREQ  ?= 167
PROTOCOL_OOC_SEEDS ?= 1 2 3

# At most two place-and-route runs side by side
protocol-ooc:
	@mkdir -p $(PROTOCOL_BUILD)
	@printf '%s\n' $(PROTOCOL_OOC_SEEDS) | xargs -P 2 -I SEED sh -c \
	  'scripts/ooc.sh register_protocol_ooc $(PROTOCOL_BUILD)/ooc$$0 $(PROTOCOL_OOC_FREQ) $$0 \
	     $(PROTOCOL_RTL) tb/ooc/register_protocol_ooc.sv > $(PROTOCOL_BUILD)/ooc$$0.txt 2>&1' SEED; \
	failed=$$?; \
	for seed in $(PROTOCOL_OOC_SEEDS); do echo "seed $$seed:"; cat $(PROTOCOL_BUILD)/ooc$$seed.txt; done; \
	test $$failed -eq 0
	@for seed in $(PROTOCOL_OOC_SEEDS); do \
	  grep -qE "^\s+1\s+DP16KD$$" $(PROTOCOL_BUILD)/ooc$$seed/stat.txt || \
	    { echo "protocol-ooc: reply buffer is not one DP16KD"; exit 1; }; done
	@echo "protocol-ooc: placed and routed at $(PROTOCOL_OOC_FREQ) MHz, seeds $(PROTOCOL_OOC_SEEDS)"
