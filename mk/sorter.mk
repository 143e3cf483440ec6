# Cluster sorter and trigger framer: unit testbenches and out-of-context timing
SORTER_BUILD := $(BUILD)/sorter
SORTER_RTL := rtl/trigger_pkg.sv rtl/centroid_divider.sv rtl/cluster_sorter.sv
FRAMER_RTL := rtl/trigger_pkg.sv rtl/trigger_framer.sv
SORTER_CASES := tests/cases/sorter/directed.json
SORTER_SEEDS ?= $(OOC_SEEDS)

.PHONY: sorter-lint sorter-test sorter-divider sorter-ooc
TEST_TARGETS += sorter-test

sorter-lint:
	verilator --lint-only -Wall --top-module cluster_sorter $(SORTER_RTL)
	verilator --lint-only -Wall --top-module trigger_framer $(FRAMER_RTL)
	mkdir -p $(SORTER_BUILD)
	iverilog -g2012 -o $(SORTER_BUILD)/sorter_lint.vvp $(SORTER_RTL)
	iverilog -g2012 -o $(SORTER_BUILD)/framer_lint.vvp $(FRAMER_RTL)
	yosys -q -p "read_slang $(SORTER_RTL) --top cluster_sorter; hierarchy -check -top cluster_sorter"
	yosys -q -p "read_slang $(FRAMER_RTL) --top trigger_framer; hierarchy -check -top trigger_framer"

$(SORTER_BUILD)/vl_sorter/sim: $(SORTER_RTL) tb/unit/cluster_sorter_tb.sv
	@mkdir -p $(SORTER_BUILD)
	verilator --binary --top-module cluster_sorter_tb -Mdir $(SORTER_BUILD)/vl_sorter -o sim $^ >$(SORTER_BUILD)/vl_sorter.log

$(SORTER_BUILD)/vl_framer/sim: $(FRAMER_RTL) tb/unit/trigger_framer_tb.sv
	@mkdir -p $(SORTER_BUILD)
	verilator --binary --top-module trigger_framer_tb -Mdir $(SORTER_BUILD)/vl_framer -o sim $^ >$(SORTER_BUILD)/vl_framer.log

$(SORTER_BUILD)/iv_sorter.vvp: $(SORTER_RTL) tb/unit/cluster_sorter_tb.sv
	@mkdir -p $(SORTER_BUILD)
	iverilog -g2012 -o $@ $^

$(SORTER_BUILD)/iv_framer.vvp: $(FRAMER_RTL) tb/unit/trigger_framer_tb.sv
	@mkdir -p $(SORTER_BUILD)
	iverilog -g2012 -o $@ $^

# The divider alone against the centroid formula, on the RTL and on its
# synthesized netlist with the Yosys ECP5 cell models. Only the netlist has
# the hand-made carry chains, so it must contain them, and a planted wrong
# expected value must make it fail.
SORTER_CELLS := $(shell yosys-config --datdir)/ecp5

$(SORTER_BUILD)/divider_netlist.v: rtl/centroid_divider.sv
	mkdir -p $(@D)
	yosys -q -l $(SORTER_BUILD)/divider_synth.log -p "read_slang $< --top centroid_divider; \
	  synth_ecp5 -top centroid_divider -nowidelut; write_verilog -noattr $@"

$(SORTER_BUILD)/iv_divider.vvp: rtl/centroid_divider.sv tb/unit/sorter_divider_tb.sv
	mkdir -p $(@D)
	iverilog -g2012 -o $@ $^

$(SORTER_BUILD)/iv_divider_netlist.vvp: $(SORTER_BUILD)/divider_netlist.v tb/unit/sorter_divider_tb.sv
	iverilog -g2012 -DNO_INCLUDES -I$(SORTER_CELLS) -o $@ $< $(SORTER_CELLS)/cells_sim.v \
	  tb/unit/sorter_divider_tb.sv

sorter-divider: $(SORTER_BUILD)/iv_divider.vvp $(SORTER_BUILD)/iv_divider_netlist.vvp
	@chains=$$(grep -c "16'h69aa" $(SORTER_BUILD)/divider_netlist.v); \
	if [ "$$chains" -eq 0 ]; then echo "sorter-divider: netlist without the CCU2C steps"; exit 1; fi; \
	status=0; \
	for run in rtl netlist planted; do \
	  log=$(SORTER_BUILD)/divider-$$run.log; \
	  case $$run in \
	    rtl) vvp -n $(SORTER_BUILD)/iv_divider.vvp +divisions=20000 >$$log 2>&1 ;; \
	    netlist) vvp -n $(SORTER_BUILD)/iv_divider_netlist.vvp +divisions=3000 +seed=2 >$$log 2>&1 ;; \
	    planted) vvp -n $(SORTER_BUILD)/iv_divider_netlist.vvp +divisions=100 +corrupt=7 >$$log 2>&1 ;; \
	  esac; \
	  result=$$(grep -E "^sorter_divider_tb: [0-9]+ passed, [0-9]+ failed$$" $$log); \
	  if [ -z "$$result" ]; then echo "sorter_divider_tb ($$run): no result line, see $$log"; status=1; continue; fi; \
	  echo "$$result ($$run)"; \
	  set -- $$result; \
	  if [ $$run = planted ]; then [ $$4 -gt 0 ] || status=1; else [ $$4 -eq 0 ] || status=1; fi; \
	done; \
	exit $$status

# Each testbench runs under Verilator and under Icarus, and then once more
# with a planted wrong expected value, which it must report. A run without
# its result line fails.
sorter-test: sorter-lint sorter-divider $(SORTER_BUILD)/vl_sorter/sim $(SORTER_BUILD)/vl_framer/sim \
             $(SORTER_BUILD)/iv_sorter.vvp $(SORTER_BUILD)/iv_framer.vvp
	PYTHONPATH=model $(PYTHON) tb/unit/sorter_vectors.py $(SORTER_CASES) $(SORTER_BUILD)
	@passed=0; failed=0; \
	for pair in sorter:cluster_sorter_tb framer:trigger_framer_tb; do \
	  unit=$${pair%%:*}; tb=$${pair#*:}; \
	  vectors=+vectors=$(SORTER_BUILD)/$${unit}_vectors.txt; \
	  for run in verilator icarus planted; do \
	    log=$(SORTER_BUILD)/$$unit-$$run.log; \
	    case $$run in \
	      verilator) $(SORTER_BUILD)/vl_$$unit/sim $$vectors >$$log 2>&1 ;; \
	      icarus) vvp -n $(SORTER_BUILD)/iv_$$unit.vvp $$vectors >$$log 2>&1 ;; \
	      planted) $(SORTER_BUILD)/vl_$$unit/sim $$vectors +corrupt=7 >$$log 2>&1 ;; \
	    esac; \
	    result=$$(grep -E "^$${tb}: [0-9]+ passed, [0-9]+ failed$$" $$log); \
	    if [ -z "$$result" ]; then \
	      echo "$$tb ($$run): no result line, see $$log"; failed=$$((failed + 1)); continue; \
	    fi; \
	    echo "$$result ($$run)"; \
	    set -- $$result; \
	    if [ $$run = planted ]; then \
	      if [ $$4 -gt 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    else \
	      passed=$$((passed + $$2)); failed=$$((failed + $$4)); \
	    fi; \
	  done; \
	done; \
	echo "sorter-test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Out of context at 160 MHz, one make job per unit and seed, so make -j3 runs
# three side by side. A run fails on a miss and on a log without nextpnr's
# closing line.
OOC_SEEDS ?= 1 2 3
SORTER_OOC_RUNS := $(foreach seed,$(SORTER_SEEDS),$(foreach unit,sorter framer,$(SORTER_BUILD)/ooc_$(unit)_s$(seed)/done))

$(SORTER_BUILD)/ooc_sorter_s%/done: $(SORTER_RTL) tb/ooc/cluster_sorter_ooc.sv
	mkdir -p $(@D)
	-scripts/ooc.sh cluster_sorter_ooc $(@D) 160 $* $^ > $(@D)/ooc.out 2>&1
	touch $@

$(SORTER_BUILD)/ooc_framer_s%/done: $(FRAMER_RTL) tb/ooc/trigger_framer_ooc.sv
	mkdir -p $(@D)
	-scripts/ooc.sh trigger_framer_ooc $(@D) 160 $* $^ > $(@D)/ooc.out 2>&1
	touch $@

sorter-ooc: $(SORTER_OOC_RUNS)
	@status=0; for run in $(SORTER_OOC_RUNS); do \
	  log=$$(dirname $$run)/pnr.log; \
	  line=$$(grep "Max frequency for clock" $$log 2>/dev/null | tail -1); \
	  if ! grep -q "Program finished normally" $$log 2>/dev/null || [ -z "$$line" ]; then \
	    echo "$$log: unfinished, no routed Fmax"; status=1; continue; fi; \
	  echo "$$log: $$line"; echo "$$line" | grep -q "PASS at" || status=1; \
	  grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|MULT18X18D|DP16KD)$$" $$(dirname $$run)/stat.txt || status=1; \
	done; \
	exit $$status
