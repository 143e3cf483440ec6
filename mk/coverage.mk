# Line coverage of rtl/ by the top-level and unit testbenches, outside CI
COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_MINIMUM ?= 90
COVERAGE_TIMEOUT ?= 1800
COVERAGE_JOBS ?= 3
COVERAGE_FLAGS := --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD
COVERAGE_DEPENDS := rtl/files.f $(wildcard rtl/*.sv sim/primitives/*.v tb/top/*.sv tb/unit/*.sv)

.PHONY: coverage coverage-data coverage-units coverage-selftest

# The top-level binary is built alone with three compile jobs. Everything
# after it runs as make -j3 (COVERAGE_JOBS), so the unit builds get one job each.
coverage: coverage-selftest $(COVERAGE_BUILD)/tb/Vtb_top
	$(MAKE) -j$(COVERAGE_JOBS) coverage-data
	verilator_coverage -write $(COVERAGE_BUILD)/merged.dat $(COVERAGE_DATA)
	verilator_coverage -write-info $(COVERAGE_BUILD)/merged.info $(COVERAGE_BUILD)/merged.dat
	rm -rf $(COVERAGE_BUILD)/annotated
	verilator_coverage -annotate $(COVERAGE_BUILD)/annotated -annotate-min 1 $(COVERAGE_BUILD)/merged.dat
	@status=0; \
	$(PYTHON) scripts/coverage_summary.py $(COVERAGE_BUILD)/merged.info --minimum $(COVERAGE_MINIMUM) \
	  --output $(COVERAGE_BUILD)/summary.txt $(wildcard rtl/*.sv) || status=1; \
	$(PYTHON) scripts/known_failures.py tests/known_failures.txt coverage \
	  $(foreach c,$(TB_SMOKE_CASES),$(COVERAGE_BUILD)/cases/$(c)/sim.log) || status=1; \
	for verdict in $(COVERAGE_UNIT_DATA:.dat=.verdict); do \
	  grep -qx PASS $$verdict 2>/dev/null || { echo "coverage: $$verdict: $$(cat $$verdict 2>&1)"; status=1; }; done; \
	exit $$status

# Summary check on made-up data: a good set passes, and a low total, a file
# missing from the data and an unreadable line each fail.
COVERAGE_FIXTURES := tests/cases/coverage
COVERAGE_FIXTURE_SOURCES := $(COVERAGE_FIXTURES)/first.sv $(COVERAGE_FIXTURES)/second.sv

coverage-selftest:
	@mkdir -p $(COVERAGE_BUILD)/selftest
	$(PYTHON) scripts/coverage_summary.py $(COVERAGE_FIXTURES)/good.info --minimum 90 \
	  --output $(COVERAGE_BUILD)/selftest/good.txt $(COVERAGE_FIXTURE_SOURCES)
	! $(PYTHON) scripts/coverage_summary.py $(COVERAGE_FIXTURES)/low.info --minimum 90 \
	  --output $(COVERAGE_BUILD)/selftest/low.txt $(COVERAGE_FIXTURE_SOURCES)
	! $(PYTHON) scripts/coverage_summary.py $(COVERAGE_FIXTURES)/missing.info --minimum 90 \
	  --output $(COVERAGE_BUILD)/selftest/missing.txt $(COVERAGE_FIXTURE_SOURCES)
	! $(PYTHON) scripts/coverage_summary.py $(COVERAGE_FIXTURES)/garbled.info --minimum 90 \
	  --output $(COVERAGE_BUILD)/selftest/garbled.txt $(COVERAGE_FIXTURE_SOURCES)
	@echo "coverage-selftest: good data passes, a low total, a missing file and a garbled line fail"

# Top-level testbench on the smoke cases
$(COVERAGE_BUILD)/tb/Vtb_top: $(COVERAGE_DEPENDS)
	@mkdir -p $(@D)
	verilator $(COVERAGE_FLAGS) -O2 -j 3 +incdir+tb/top --top-module tb_top -Mdir $(@D) -o Vtb_top \
	  $(TB_PRIMITIVES) $(TB_RTL) $(TB_SOURCES) > $(@D)/verilator.log 2>&1 \
	  || { tail -30 $(@D)/verilator.log; exit 1; }

# A failing case still leaves its data. The known-failure list judges the
# logs afterwards, as in tb-smoke.
$(COVERAGE_BUILD)/cases/%/coverage.dat: tests/cases/%.json $(COVERAGE_BUILD)/tb/Vtb_top
	@rm -rf $(@D) && mkdir -p $(@D)
	PYTHONPATH=model $(PYTHON) -m stripmodel.generate $< $(@D) > $(@D)/generate.log 2>&1 \
	  || { tail -5 $(@D)/generate.log; exit 1; }
	-timeout $(TB_TIMEOUT) $(COVERAGE_BUILD)/tb/Vtb_top +case_dir=$(@D) $$(cat $(@D)/tb.args) \
	  +verilator+coverage+file+$@ > $(@D)/sim.log 2>&1
	@grep "^tb_top:" $(@D)/sim.log || echo "tb_top: FAIL $* (no verdict)" | tee -a $(@D)/sim.log
	@test -s $@ || { echo "coverage: $* wrote no coverage data"; exit 1; }

COVERAGE_DATA = $(foreach c,$(TB_SMOKE_CASES),$(COVERAGE_BUILD)/cases/$(c)/coverage.dat) $(COVERAGE_UNIT_DATA)

# Unit testbenches, each built once with coverage and run as in its own target
# $(call coverage_build,top,sources,extra options)
# Verilator leaves the binary alone when its own sources are unchanged, so
# the target is touched to stay newer than its prerequisites.
coverage_build = mkdir -p $(@D) && verilator $(COVERAGE_FLAGS) -O1 -j 1 $(3) --top-module $(1) -Mdir $(@D) -o sim \
  $(2) > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; exit 1; }; touch $@

# $(call coverage_run,command,pattern that marks a pass)
# The data of a failing run is kept as well, and its verdict file fails the
# coverage target once the summary is written.
coverage_run = @rm -f $@ $@.part; timeout $(COVERAGE_TIMEOUT) $(1) +verilator+coverage+file+$@.part > $(@:.dat=.log) 2>&1; \
  status=$$?; if [ $$status -eq 0 ] && grep -q -E '$(2)' $(@:.dat=.log); then echo PASS > $(@:.dat=.verdict); \
  else echo "FAIL $(@:.dat=.log) (status $$status)" | tee $(@:.dat=.verdict); fi; \
  test -s $@.part || { echo "coverage: $(@:.dat=.log) wrote no coverage data"; exit 1; }; mv $@.part $@

COVERAGE_UNITS := $(COVERAGE_BUILD)/units

# Readout unit
$(COVERAGE_UNITS)/readout/sim: $(COVERAGE_DEPENDS)
	$(call coverage_build,readout_unit_tb,$(READOUT_TEST_TB) $(READOUT_TEST_RTL),-y rtl)

$(COVERAGE_UNITS)/readout/%.dat: tests/cases/%.json $(COVERAGE_UNITS)/readout/sim
	@rm -rf $(@D)/$* && mkdir -p $(@D)/$*
	PYTHONPATH=model $(PYTHON) tb/unit/readout_vectors.py $< $(@D)/$* > $(@D)/$*/vectors.log 2>&1 \
	  || { tail -5 $(@D)/$*/vectors.log; exit 1; }
	$(call coverage_run,$(@D)/sim +crossings=$(@D)/$*/crossings.hex +expected=$(@D)/$*/expected.txt \
	  +actions=$(@D)/$*/actions.txt $$(cat $(@D)/$*/tb.args),^[0-9]+ passed. 0 failed$$)

# Ethernet MAC, protocol engine and hub
$(COVERAGE_UNITS)/ethernet/sim: $(COVERAGE_DEPENDS)
	$(call coverage_build,ethernet_unit_tb,$(ETHERNET_TEST_SOURCES),+incdir+tb/unit -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")

$(COVERAGE_UNITS)/ethernet/run.dat: $(COVERAGE_UNITS)/ethernet/sim
	$(call coverage_run,$<,^ethernet_unit_tb: PASS)

# Monitoring histograms and front-end control
$(COVERAGE_UNITS)/histograms/sim: $(COVERAGE_DEPENDS)
	$(call coverage_build,monitor_unit_tb,$(MONITOR_UNIT_HISTOGRAM_RTL) tb/unit/monitor_unit_tb.sv,-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0")

$(COVERAGE_UNITS)/histograms/run.dat: $(COVERAGE_UNITS)/histograms/sim
	$(call coverage_run,$< +seed=1 +strict_reset,monitor_unit_tb: PASS)

$(COVERAGE_UNITS)/frontend/sim: $(COVERAGE_DEPENDS)
	$(call coverage_build,frontend_unit_tb,$(MONITOR_UNIT_FRONTEND_RTL) tb/unit/frontend_unit_tb.sv)

$(COVERAGE_UNITS)/frontend/%.dat: $(COVERAGE_UNITS)/frontend/sim
	$(call coverage_run,$< +test=$* +strict_status,frontend_unit_tb $*: PASS)

# Cluster finder
$(COVERAGE_UNITS)/cluster/sim: $(COVERAGE_DEPENDS)
	$(call coverage_build,cluster_finder_tb,$(CLUSTER_RTL) tb/unit/cluster_finder_tb.sv)

$(COVERAGE_UNITS)/cluster/run.dat: $(COVERAGE_UNITS)/cluster/sim
	$(CLUSTER_VECTORS) $(@D)/vectors > $(@D)/vectors.log 2>&1 || { tail -5 $(@D)/vectors.log; exit 1; }
	$(call coverage_run,$< +vectors=$(@D)/vectors,passed. 0 failed)

# Sorter and framer
$(COVERAGE_UNITS)/sorter/sim: $(COVERAGE_DEPENDS)
	$(call coverage_build,cluster_sorter_tb,$(SORTER_RTL) tb/unit/cluster_sorter_tb.sv)

$(COVERAGE_UNITS)/framer/sim: $(COVERAGE_DEPENDS)
	$(call coverage_build,trigger_framer_tb,$(FRAMER_RTL) tb/unit/trigger_framer_tb.sv)

$(COVERAGE_UNITS)/sorter_vectors/stamp: $(SORTER_CASES) tb/unit/sorter_vectors.py
	@mkdir -p $(@D)
	PYTHONPATH=model $(PYTHON) tb/unit/sorter_vectors.py $(SORTER_CASES) $(@D) > $(@D)/vectors.log 2>&1 \
	  || { tail -5 $(@D)/vectors.log; exit 1; }
	touch $@

$(COVERAGE_UNITS)/sorter/run.dat: $(COVERAGE_UNITS)/sorter/sim $(COVERAGE_UNITS)/sorter_vectors/stamp
	$(call coverage_run,$< +vectors=$(COVERAGE_UNITS)/sorter_vectors/sorter_vectors.txt,^cluster_sorter_tb: [0-9]+ passed. 0 failed$$)

$(COVERAGE_UNITS)/framer/run.dat: $(COVERAGE_UNITS)/framer/sim $(COVERAGE_UNITS)/sorter_vectors/stamp
	$(call coverage_run,$< +vectors=$(COVERAGE_UNITS)/sorter_vectors/framer_vectors.txt,^trigger_framer_tb: [0-9]+ passed. 0 failed$$)

# Strip conditioning
$(COVERAGE_UNITS)/conditioning/sim: $(COVERAGE_DEPENDS)
	$(call coverage_build,strip_conditioning_tb,$(CONDITIONING_TB) $(CONDITIONING_RTL) $(CONDITIONING_MODELS))

$(COVERAGE_UNITS)/conditioning/run.dat: $(COVERAGE_UNITS)/conditioning/sim
	PYTHONPATH=model $(PYTHON) tb/unit/conditioning_vectors.py $(@D)/vectors > $(@D)/vectors.log 2>&1 \
	  || { tail -5 $(@D)/vectors.log; exit 1; }
	$(call coverage_run,$< +stimulus=$(@D)/vectors/stimulus.hex +expected=$(@D)/vectors/expected.hex,^[0-9]+ passed. 0 failed$$)

# Lane receiver, lane bank and crossing control
$(COVERAGE_UNITS)/lane/sim: $(COVERAGE_DEPENDS)
	$(call coverage_build,lane_receiver_tb,$(LANE_RTL) $(LANE_PRIMITIVES) tb/unit/lane_receiver_tb.sv,--timescale 1ps/1fs -Wno-ZERODLY)

$(COVERAGE_UNITS)/lane/%.dat: $(COVERAGE_UNITS)/lane/sim
	$(call coverage_run,$< +test=$*,lane_receiver_tb $*: PASS)

$(COVERAGE_UNITS)/lanebank%/sim: $(COVERAGE_DEPENDS)
	$(call coverage_build,lane_bank_tb,$(LANEBANK_TB_RTL),--timescale 1ps/1fs -Wno-ZERODLY -GLANES=$*)

$(COVERAGE_UNITS)/lanebank4/%.dat: $(COVERAGE_UNITS)/lanebank4/sim
	$(call coverage_run,$< +test=$*,lane_bank_tb $*: PASS)

$(COVERAGE_UNITS)/lanebank16/%.dat: $(COVERAGE_UNITS)/lanebank16/sim
	$(call coverage_run,$< +test=$*,lane_bank_tb $*: PASS)

$(COVERAGE_UNITS)/crossing/sim: $(COVERAGE_DEPENDS)
	$(call coverage_build,lane_crossing_tb,$(LANE_CROSSING_RTL))

$(COVERAGE_UNITS)/crossing/run.dat: $(COVERAGE_UNITS)/crossing/sim
	$(call coverage_run,$<,lane_crossing_tb: PASS)

COVERAGE_UNIT_DATA = $(addprefix $(COVERAGE_UNITS)/readout/,$(addsuffix .dat,$(READOUT_TEST_CASES))) \
  $(COVERAGE_UNITS)/ethernet/run.dat $(COVERAGE_UNITS)/histograms/run.dat \
  $(addprefix $(COVERAGE_UNITS)/frontend/,$(addsuffix .dat,$(MONITOR_UNIT_FRONTEND_TESTS))) \
  $(COVERAGE_UNITS)/cluster/run.dat $(COVERAGE_UNITS)/sorter/run.dat $(COVERAGE_UNITS)/framer/run.dat \
  $(COVERAGE_UNITS)/conditioning/run.dat \
  $(addprefix $(COVERAGE_UNITS)/lane/,$(addsuffix .dat,$(LANE_TESTS))) \
  $(addprefix $(COVERAGE_UNITS)/lanebank4/,$(addsuffix .dat,$(LANEBANK_TESTS))) \
  $(COVERAGE_UNITS)/lanebank16/lock.dat $(COVERAGE_UNITS)/crossing/run.dat

# The case lists come from files read after this one, so the lists are
# expanded a second time when the targets are built.
.SECONDEXPANSION:
coverage-data: $$(COVERAGE_DATA)
coverage-units: $$(COVERAGE_UNIT_DATA)

# Netlist smoke test: the top-level testbench on the synthesized netlist, with
# the ECP5 simulation cells of Yosys and the models in sim/primitives. Both
# define DP16KD, the Yosys one as an empty box, and Verilator keeps the first
# definition it reads, so sim/primitives goes first on the command line.
# NO_INCLUDES leaves out the Yosys flip-flop and I/O wrappers, which the
# netlist does not use and which Verilator reports as declared twice. The
# netlist gives about 280 MB of C++, so the files are compiled one by one
# (--output-groups 0) and not as three concatenated units.
NETLIST_SMOKE_BUILD := $(BUILD)/netlist_smoke
NETLIST_SMOKE_CELLS := $(shell yosys-config --datdir)/ecp5/cells_sim.v $(shell yosys-config --datdir)/simcells.v
NETLIST_SMOKE_CASE ?= tb_smoke
NETLIST_SMOKE_TIMEOUT ?= 3600

.PHONY: netlist-smoke netlist-smoke-build
netlist-smoke-build: $(NETLIST_SMOKE_BUILD)/verilator/Vtb_top

# The netlist before scripts/carry_trim.py, because Yosys will not read an
# output port tied to x. The trim only opens carry ports that nothing reads.
$(NETLIST_SMOKE_BUILD)/strip_trigger_top.v: $(BUILD)/synth/strip_trigger_top.json
	@mkdir -p $(@D)
	yosys -q -p "read_json $(BUILD)/synth/strip_trigger_top_mapped.json; hierarchy -top strip_trigger_top; \
	  write_verilog -noattr $@"

$(NETLIST_SMOKE_BUILD)/verilator/Vtb_top: $(NETLIST_SMOKE_BUILD)/strip_trigger_top.v $(wildcard sim/primitives/*.v tb/top/*.sv)
	@mkdir -p $(@D)
	verilator --binary --timing -O2 -j 3 --output-groups 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD +incdir+tb/top \
	  +incdir+$(shell yosys-config --datdir)/ecp5 -DNO_INCLUDES -DNETLIST_SMOKE -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  --top-module tb_top -Mdir $(@D) -o Vtb_top $(TB_PRIMITIVES) $(NETLIST_SMOKE_CELLS) $< \
	  $(TB_SOURCES) \
	  > $(NETLIST_SMOKE_BUILD)/verilator.log 2>&1 || { tail -30 $(NETLIST_SMOKE_BUILD)/verilator.log; exit 1; }
	@grep -A1 "MODDUP" $(NETLIST_SMOKE_BUILD)/verilator.log | grep -v "^--" > $(NETLIST_SMOKE_BUILD)/duplicates.txt || true
	@if grep "Duplicate declaration" $(NETLIST_SMOKE_BUILD)/duplicates.txt | grep -v "cells_sim.v:.*'DP16KD'"; then \
	  echo "netlist-smoke: a primitive model is defined twice"; rm -f $@; exit 1; fi
	@grep -q "cells_sim.v:.*'DP16KD'" $(NETLIST_SMOKE_BUILD)/duplicates.txt \
	  || { echo "netlist-smoke: the DP16KD model was not the one kept"; rm -f $@; exit 1; }

netlist-smoke: $(NETLIST_SMOKE_BUILD)/verilator/Vtb_top
	@rm -rf $(NETLIST_SMOKE_BUILD)/$(NETLIST_SMOKE_CASE) && mkdir -p $(NETLIST_SMOKE_BUILD)/$(NETLIST_SMOKE_CASE)
	PYTHONPATH=model $(PYTHON) -m stripmodel.generate tests/cases/$(NETLIST_SMOKE_CASE).json \
	  $(NETLIST_SMOKE_BUILD)/$(NETLIST_SMOKE_CASE) > $(NETLIST_SMOKE_BUILD)/generate.log 2>&1
	@dir=$(NETLIST_SMOKE_BUILD)/$(NETLIST_SMOKE_CASE); start=$$(date +%s); \
	  timeout $(NETLIST_SMOKE_TIMEOUT) $< +case_dir=$$dir $$(cat $$dir/tb.args) > $$dir/sim.log 2>&1; status=$$?; \
	  echo "netlist-smoke: $(NETLIST_SMOKE_CASE) ran $$(( $$(date +%s) - start )) s, status $$status"; \
	  grep -q "^tb_top: \(PASS\|FAIL\)" $$dir/sim.log || echo "tb_top: FAIL $(NETLIST_SMOKE_CASE) (simulation ended with status $$status)" >> $$dir/sim.log; \
	  grep "^tb_top:" $$dir/sim.log; grep -q "^tb_top: PASS" $$dir/sim.log
