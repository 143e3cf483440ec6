# Whole-design synthesis, pack, place and route

TOP := strip_trigger_top
RTL_FILES = $(shell sed -e 's/#.*//' rtl/files.f 2>/dev/null)
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).json
LPF := constraints/pins.lpf constraints/clocks.lpf
SEED ?= 1
SEEDS ?= 1 2 3 4

.PHONY: synth pack pnr pnr-seeds timing-check timing-all timing-check-selftest bitstream placement-png area-report wire-report critical-paths
FULL_TARGETS += pnr-seeds placement-png wire-report critical-paths bitstream timing-all
TEST_TARGETS += timing-check-selftest synth pack area-report

synth:
	@test -s rtl/files.f || { echo "rtl/files.f is missing"; exit 1; }
	$(PYTHON) scripts/stage.py $(SYNTH_DIR)/stamp $(NETLIST) rtl/files.f $(RTL_FILES) scripts/synth.sh scripts/carry_map.v scripts/carry_trim.py -- \
	  scripts/synth.sh rtl/files.f $(TOP) $(SYNTH_DIR)

pack: synth
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/pins.lpf --lpf constraints/clocks.lpf \
	  --json $(NETLIST) --pack-only -l $(BUILD)/pack/pack.log --quiet
	grep -E "Device utilisation" -A 40 $(BUILD)/pack/pack.log | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|IOLOGIC|TRELLIS_IO|DCSC|ECLK|CLKDIV" || true

pnr: synth
	$(PYTHON) scripts/stage.py $(BUILD)/pnr/seed$(SEED)/stamp $(BUILD)/pnr/seed$(SEED)/pnr.log $(NETLIST) $(LPF) constraints/clocks_routing.lpf scripts/pnr.sh scripts/pnr_settings.py scripts/floorplan.py -- \
	  scripts/pnr.sh $(NETLIST) $(BUILD)/pnr/seed$(SEED) $(SEED)

# A seed that misses timing still leaves its routed outputs, so every seed runs
# to the end and timing-all judges them together.
pnr-seeds: synth
	-$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEEDS))

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# The committed seed (the first of SEEDS) and at least one other must pass.
timing-all:
	@status=0; passed=""; for seed in $(SEEDS); do \
	  echo "== seed $$seed"; \
	  if $(PYTHON) scripts/timing_check.py $(BUILD)/pnr/seed$$seed/pnr.log --table constraints/timing_targets.txt; \
	  then passed="$$passed $$seed"; fi; done; \
	  echo "seeds meeting timing:$${passed:- none}"; \
	  case " $$passed " in *" $(firstword $(SEEDS)) "*) ;; *) status=1;; esac; \
	  test $$(echo $$passed | wc -w) -ge 2 || status=1; exit $$status

timing-check:
	$(PYTHON) scripts/timing_check.py $(BUILD)/pnr/seed$(SEED)/pnr.log --table constraints/timing_targets.txt

timing-check-selftest:
	$(PYTHON) scripts/timing_check.py tests/cases/timing/good.log --table tests/cases/timing/table.txt
	! $(PYTHON) scripts/timing_check.py tests/cases/timing/slow.log --table tests/cases/timing/table.txt
	! $(PYTHON) scripts/timing_check.py tests/cases/timing/hold.log --table tests/cases/timing/table.txt
	! $(PYTHON) scripts/timing_check.py tests/cases/timing/unlisted.log --table tests/cases/timing/table.txt
	@echo "timing-check-selftest: good log passes, three bad logs fail"

bitstream:
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/strip_trigger.config $(BUILD)/pnr/seed$(SEED)/strip_trigger.bit

# Resources by unit against the estimates, and wire length and long arcs by unit
area-report: synth
	$(PYTHON) scripts/net_report.py area $(NETLIST)

wire-report:
	$(PYTHON) scripts/net_report.py wires $(BUILD)/pnr/seed$(SEED)/routed.json

critical-paths:
	$(PYTHON) scripts/critical_paths.py --same-clock $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/report.json)

placement-png:
	$(PYTHON) scripts/placement_png.py $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/pnr/seed$(SEED)/placement.png

# Carry chains without feed cells
.PHONY: carry-check
TEST_TARGETS += carry-check

carry-check:
	$(PYTHON) scripts/carry_check.py scripts/carry_map.v $(BUILD)/carry_check

.PHONY: clocks-check
TEST_TARGETS += clocks-check

clocks-check:
	$(PYTHON) scripts/clocks_check.py constraints/clocks.lpf constraints/timing_targets.txt
	$(PYTHON) scripts/clocks_check.py constraints/clocks_routing.lpf constraints/timing_targets.txt
	! $(PYTHON) scripts/clocks_check.py tests/cases/timing/bad_clocks.lpf constraints/timing_targets.txt
	@echo "clocks-check: both constraint files match their targets, and a constraint 20 % low fails"
