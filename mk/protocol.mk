# Register protocol engine with the hub and bridges: lint and out-of-context timing
PROTOCOL_BUILD := $(BUILD)/protocol
PROTOCOL_RTL   := rtl/register_pkg.sv rtl/reset_sync.sv rtl/register_bridge.sv rtl/register_hub.sv \
                  rtl/register_ethernet.sv rtl/register_protocol.sv

.PHONY: protocol-lint protocol-ooc
TEST_TARGETS += protocol-lint

# A copy of the engine with one port driven from a wider value must fail the
# same lint, or the lint is not looking at the engine.
protocol-lint:
	@mkdir -p $(PROTOCOL_BUILD)
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module register_protocol $(PROTOCOL_RTL)
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module register_hub $(PROTOCOL_RTL)
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module register_ethernet $(PROTOCOL_RTL)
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
	@echo "protocol-lint: engine, hub, bridge and Ethernet registers clean, planted width fault caught"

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
	  grep -qE "^\s+DP16KD\s+1$$" $(PROTOCOL_BUILD)/ooc$$seed/stat.txt || \
	    { echo "protocol-ooc: reply buffer is not one DP16KD"; exit 1; }; done
	@echo "protocol-ooc: placed and routed at $(PROTOCOL_OOC_FREQ) MHz, seeds $(PROTOCOL_OOC_SEEDS)"
