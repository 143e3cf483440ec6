# Cluster finder unit test and out-of-context timing
CLUSTER_BUILD := $(BUILD)/cluster
CLUSTER_RTL := rtl/cluster_prefix.sv rtl/cluster_compress.sv rtl/cluster_multiply.sv rtl/cluster_finder.sv
CLUSTER_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
CLUSTER_VECTORS := PYTHONPATH=model $(PYTHON) tb/unit/cluster_vectors.py
OOC_SEEDS ?= 1 2 3
CLUSTER_SEEDS ?= $(OOC_SEEDS)

.PHONY: cluster-test cluster-ooc
TEST_TARGETS += cluster-test

# The multipliers are ECP5 primitives in synthesis, checked against the Yosys
# cell library, and behavioural in simulation. The planted vector set
# corrupts one expected charge and must make the testbench fail, or the
# target fails. The run with +early_change must fail on the finder's input
# hold check.
cluster-test:
	mkdir -p $(CLUSTER_BUILD)
	verilator --lint-only -Wall --top-module cluster_finder $(CLUSTER_RTL)
	iverilog -g2012 -o $(CLUSTER_BUILD)/rtl.vvp $(CLUSTER_RTL)
	yosys -q -p "read_slang --empty-blackboxes -v $(CLUSTER_CELLS) $(CLUSTER_RTL) --top cluster_finder; hierarchy -check"
	$(CLUSTER_VECTORS) $(CLUSTER_BUILD)/vectors
	$(CLUSTER_VECTORS) $(CLUSTER_BUILD)/planted --random 200 --plant
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module cluster_finder_tb \
	  -Mdir $(CLUSTER_BUILD)/verilator -o tb $(CLUSTER_RTL) tb/unit/cluster_finder_tb.sv > $(CLUSTER_BUILD)/verilator.log 2>&1
	@$(CLUSTER_BUILD)/verilator/tb +vectors=$(CLUSTER_BUILD)/vectors > $(CLUSTER_BUILD)/test.log 2>&1; \
	  status=$$?; grep -v '^- ' $(CLUSTER_BUILD)/test.log; exit $$status
	@if $(CLUSTER_BUILD)/verilator/tb +vectors=$(CLUSTER_BUILD)/planted > $(CLUSTER_BUILD)/planted.log 2>&1; then \
	  echo "cluster-test: planted mismatch was not caught"; exit 1; fi
	@echo "cluster-test: planted mismatch caught ($$(grep -c '^FAIL' $(CLUSTER_BUILD)/planted.log) failure)"
	@if $(CLUSTER_BUILD)/verilator/tb +vectors=$(CLUSTER_BUILD)/vectors +early_change > $(CLUSTER_BUILD)/early.log 2>&1 \
	  || ! grep -q "inputs changed 1 cycles after the strobe" $(CLUSTER_BUILD)/early.log; then \
	  echo "cluster-test: input change inside a crossing was not caught"; exit 1; fi
	@echo "cluster-test: input change inside a crossing caught"

# Every seed is placed and routed in its own make job, so make -j3 runs the
# three seeds side by side. The target fails if any seed misses 160 MHz or
# has no routed Fmax. scripts/ooc.sh is not used because it reads the RTL
# without the ECP5 cell library, so the multiplier primitives would not
# elaborate. Carry chains are mapped as in scripts/synth.sh, so the cell
# counts compare with the whole design's.
CLUSTER_OOC := $(CLUSTER_BUILD)/ooc
CLUSTER_OOC_LOGS := $(foreach seed,$(CLUSTER_SEEDS),$(CLUSTER_OOC)/pnr_seed$(seed).log)

$(CLUSTER_OOC)/netlist.json: $(CLUSTER_RTL) tb/ooc/cluster_finder_ooc.sv scripts/carry_map.v scripts/carry_trim.py
	mkdir -p $(CLUSTER_OOC)
	yosys -q -l $(CLUSTER_OOC)/synth.log -p "read_slang --empty-blackboxes -v $(CLUSTER_CELLS) \
	  $(CLUSTER_RTL) tb/ooc/cluster_finder_ooc.sv --top cluster_finder_ooc; \
	  hierarchy -top cluster_finder_ooc; \
	  synth_ecp5 -top cluster_finder_ooc -nowidelut -run begin:map_gates; \
	  techmap -map scripts/carry_map.v; \
	  synth_ecp5 -top cluster_finder_ooc -nowidelut -run map_gates: -json $(CLUSTER_OOC)/mapped.json; \
	  tee -o $(CLUSTER_OOC)/stat.txt stat"
	$(PYTHON) scripts/carry_trim.py $(CLUSTER_OOC)/mapped.json $@ cluster_finder_ooc

# A seed that misses still leaves its log for the judgement below. A log
# without nextpnr's closing line is judged unfinished.
$(CLUSTER_OOC)/pnr_seed%.log: $(CLUSTER_OOC)/netlist.json
	-nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 --placer static \
	  --seed $* --json $< --report $(CLUSTER_OOC)/report_seed$*.json -l $@ --quiet

cluster-ooc: $(CLUSTER_OOC_LOGS)
	@status=0; for log in $(CLUSTER_OOC_LOGS); do \
	  line=$$(grep "Max frequency for clock" $$log | tail -1); \
	  if ! grep -q "Program finished normally" $$log || [ -z "$$line" ]; then \
	    echo "$$log: unfinished, no routed Fmax"; status=1; continue; fi; \
	  echo "$$log: $$line"; echo "$$line" | grep -q "PASS at" || status=1; \
	done; \
	grep -E "^\s+[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|MULT18X18D)$$" $(CLUSTER_OOC)/stat.txt || status=1; \
	exit $$status

# Cells of each part of the finder, synthesized with its hierarchy kept. The
# totals differ a little from the flat synthesis, which optimizes across the
# parts. Not a check, so not in TEST_TARGETS.
.PHONY: cluster-area
cluster-area:
	mkdir -p $(CLUSTER_BUILD)/area
	yosys -q -l $(CLUSTER_BUILD)/area/synth.log -p "read_slang --empty-blackboxes -v $(CLUSTER_CELLS) \
	  $(CLUSTER_RTL) --top cluster_finder --keep-hierarchy; \
	  hierarchy -top cluster_finder; \
	  synth_ecp5 -top cluster_finder -nowidelut -noflatten -run begin:map_gates; \
	  techmap -map scripts/carry_map.v; \
	  synth_ecp5 -top cluster_finder -nowidelut -noflatten -run map_gates:; \
	  tee -q -o $(CLUSTER_BUILD)/area/stat.txt stat"
	@grep -E "^=== |^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF)$$" $(CLUSTER_BUILD)/area/stat.txt | grep -v multiply
