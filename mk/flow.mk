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

# A seed's stage key holds the netlist, the constraints, the scripts and the
# settings that scripts/pnr.sh reads from the environment.
PNR_INPUTS = $(NETLIST) $(LPF) constraints/clocks_routing.lpf scripts/pnr.sh scripts/pnr_settings.py scripts/floorplan.py
PNR_SETTINGS := PLACER,PLACE_TMDRIV,FLOORPLAN,ROUTER,ROUTE_TMDRIV
pnr_stage = $(PYTHON) scripts/stage.py $(1) --env $(PNR_SETTINGS) $(BUILD)/pnr/seed$(2)/stamp $(BUILD)/pnr/seed$(2)/pnr.log \
  $(PNR_INPUTS) -- scripts/pnr.sh $(NETLIST) $(BUILD)/pnr/seed$(2) $(2)

pnr: synth
	$(call pnr_stage,,$(SEED))

# A seed that misses timing still leaves its routed outputs, so every seed runs
# to the end and timing-all judges them together.
pnr-seeds: synth
	-$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEEDS))

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# The committed seed (the first of SEEDS) and at least one other must pass. A
# seed whose routed log does not come from the present netlist, constraints and
# settings fails.
timing-all:
	@status=0; passed=""; for seed in $(SEEDS); do \
	  echo "== seed $$seed"; \
	  if $(call pnr_stage,--check,$$seed) && \
	     $(PYTHON) scripts/timing_check.py $(BUILD)/pnr/seed$$seed/pnr.log --table constraints/timing_targets.txt; \
	  then passed="$$passed $$seed"; fi; done; \
	  echo "seeds meeting timing:$${passed:- none}"; \
	  case " $$passed " in *" $(firstword $(SEEDS)) "*) ;; *) status=1;; esac; \
	  test $$(echo $$passed | wc -w) -ge 2 || status=1; exit $$status

timing-check:
	$(call pnr_stage,--check,$(SEED))
	$(PYTHON) scripts/timing_check.py $(BUILD)/pnr/seed$(SEED)/pnr.log --table constraints/timing_targets.txt

timing-check-selftest:
	$(PYTHON) scripts/timing_check.py tests/cases/timing/good.log --table tests/cases/timing/table.txt
	! $(PYTHON) scripts/timing_check.py tests/cases/timing/slow.log --table tests/cases/timing/table.txt
	! $(PYTHON) scripts/timing_check.py tests/cases/timing/hold.log --table tests/cases/timing/table.txt
	! $(PYTHON) scripts/timing_check.py tests/cases/timing/unlisted.log --table tests/cases/timing/table.txt
	! $(PYTHON) scripts/timing_check.py tests/cases/timing/negedge.log --table tests/cases/timing/table.txt
	@echo "timing-check-selftest: good log passes, four bad logs fail"

# Only a seed that passes its timing check is packed
bitstream: timing-check
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/strip_trigger.config $(BUILD)/pnr/seed$(SEED)/strip_trigger.bit

# The stage check and the bitstream refuse a routed log of another netlist or
# settings, and the bitstream refuses a seed that misses timing
.PHONY: stage-selftest
TEST_TARGETS += stage-selftest
STAGE_TEST := $(BUILD)/stage_selftest

stage-selftest:
	@rm -rf $(STAGE_TEST) && mkdir -p $(STAGE_TEST)/pnr/seed1
	cp tests/cases/timing/good.log $(STAGE_TEST)/netlist.json
	$(PYTHON) scripts/stage.py --env PLACER $(STAGE_TEST)/stamp $(STAGE_TEST)/out.log $(STAGE_TEST)/netlist.json -- \
	  cp tests/cases/timing/good.log $(STAGE_TEST)/out.log
	$(PYTHON) scripts/stage.py --check --env PLACER $(STAGE_TEST)/stamp $(STAGE_TEST)/out.log $(STAGE_TEST)/netlist.json -- \
	  cp tests/cases/timing/good.log $(STAGE_TEST)/out.log
	! PLACER=heap $(PYTHON) scripts/stage.py --check --env PLACER $(STAGE_TEST)/stamp $(STAGE_TEST)/out.log $(STAGE_TEST)/netlist.json -- \
	  cp tests/cases/timing/good.log $(STAGE_TEST)/out.log
	echo changed >> $(STAGE_TEST)/netlist.json
	! $(PYTHON) scripts/stage.py --check --env PLACER $(STAGE_TEST)/stamp $(STAGE_TEST)/out.log $(STAGE_TEST)/netlist.json -- \
	  cp tests/cases/timing/good.log $(STAGE_TEST)/out.log
	! $(MAKE) --no-print-directory bitstream BUILD=$(STAGE_TEST) NETLIST=$(STAGE_TEST)/netlist.json > $(STAGE_TEST)/bitstream.log 2>&1
	test ! -e $(STAGE_TEST)/pnr/seed1/strip_trigger.bit
	@echo "stage-selftest: current output accepted; other settings, changed input and a bitstream without its timing check refused"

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
