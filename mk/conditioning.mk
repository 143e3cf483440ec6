# Strip conditioning unit
CONDITIONING_BUILD := $(BUILD)/conditioning
CONDITIONING_RTL := rtl/strip_conditioning.sv rtl/condition_board.sv rtl/condition_multiplier.sv
CONDITIONING_MODELS := sim/primitives/MULT18X18D.v
CONDITIONING_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
CONDITIONING_TB := tb/unit/strip_conditioning_tb.sv
CONDITIONING_VECTORS := $(CONDITIONING_BUILD)/vectors
CONDITIONING_ARGS := +stimulus=$(CONDITIONING_VECTORS)/stimulus.hex

.PHONY: conditioning-lint conditioning-test conditioning-ooc
TEST_TARGETS += conditioning-test

# The multipliers are ECP5 primitives, checked against the Yosys cell library
conditioning-lint:
	mkdir -p $(CONDITIONING_BUILD)
	printf '`verilator_config\nlint_off -file "*/cells_bb.v"\n' > $(CONDITIONING_BUILD)/lint.vlt
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module strip_conditioning \
	  $(CONDITIONING_BUILD)/lint.vlt $(CONDITIONING_RTL) $(CONDITIONING_CELLS)
	yosys -q -p "read_slang --empty-blackboxes -v $(CONDITIONING_CELLS) $(CONDITIONING_RTL) \
	  --top strip_conditioning; hierarchy -check"

# The testbench must first reject expectations with one flipped bit. The good
# run goes last, under Icarus and then Verilator.
conditioning-test: conditioning-lint
	mkdir -p $(CONDITIONING_BUILD)
	PYTHONPATH=model $(PYTHON) tb/unit/conditioning_vectors.py $(CONDITIONING_VECTORS)
	iverilog -g2012 -o $(CONDITIONING_BUILD)/tb.vvp $(CONDITIONING_TB) $(CONDITIONING_RTL) $(CONDITIONING_MODELS)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module strip_conditioning_tb \
	  --Mdir $(CONDITIONING_BUILD)/verilator -o strip_conditioning_tb $(CONDITIONING_TB) $(CONDITIONING_RTL) \
	  $(CONDITIONING_MODELS) \
	  > $(CONDITIONING_BUILD)/verilator_build.log 2>&1 || { tail -20 $(CONDITIONING_BUILD)/verilator_build.log; exit 1; }
	@if vvp -n $(CONDITIONING_BUILD)/tb.vvp $(CONDITIONING_ARGS) +expected=$(CONDITIONING_VECTORS)/expected_bad.hex \
	  > $(CONDITIONING_BUILD)/bad.log 2>&1; then \
	  echo "conditioning-test: testbench accepted a corrupted expectation"; exit 1; fi
	@grep -q "^[0-9]* passed, 1 failed$$" $(CONDITIONING_BUILD)/bad.log || \
	  { echo "conditioning-test: corrupted expectation not reported as one failure"; exit 1; }
	@echo "conditioning-test: corrupted expectation rejected"
	$(CONDITIONING_BUILD)/verilator/strip_conditioning_tb $(CONDITIONING_ARGS) \
	  +expected=$(CONDITIONING_VECTORS)/expected.hex > $(CONDITIONING_BUILD)/verilator.log 2>&1 || \
	  { tail -20 $(CONDITIONING_BUILD)/verilator.log; exit 1; }
	@grep "passed, 0 failed" $(CONDITIONING_BUILD)/verilator.log | sed 's/^/verilator: /'
	@if $(CONDITIONING_BUILD)/verilator/strip_conditioning_tb $(CONDITIONING_ARGS) +flip_flag \
	  +expected=$(CONDITIONING_VECTORS)/expected.hex > $(CONDITIONING_BUILD)/flag.log 2>&1; then \
	  echo "conditioning-test: testbench accepted a wrong hit flag"; exit 1; fi
	@grep -q "hit flags disagree" $(CONDITIONING_BUILD)/flag.log || \
	  { echo "conditioning-test: wrong hit flag not reported"; exit 1; }
	@echo "conditioning-test: wrong hit flag rejected"
	vvp -n $(CONDITIONING_BUILD)/tb.vvp $(CONDITIONING_ARGS) +expected=$(CONDITIONING_VECTORS)/expected.hex \
	  > $(CONDITIONING_BUILD)/icarus.log 2>&1 || { tail -20 $(CONDITIONING_BUILD)/icarus.log; exit 1; }
	@grep "^strip_conditioning_tb:" $(CONDITIONING_BUILD)/icarus.log
	@grep -E "^[0-9]+ passed, 0 failed$$" $(CONDITIONING_BUILD)/icarus.log

# Each clamp of the peak limit removed in turn must fail the limit case of
# the vectors under Icarus
CONDITIONING_CLAMPS := limit_low limit_high
.PHONY: conditioning-limit-check

conditioning-limit-check: conditioning-test
	@for clamp in $(CONDITIONING_CLAMPS); do \
	  mkdir -p $(CONDITIONING_BUILD)/no_$$clamp; \
	  sed "s/assign $$clamp *= .*/assign $$clamp = 1'b0;/" rtl/condition_board.sv \
	    > $(CONDITIONING_BUILD)/no_$$clamp/condition_board.sv; \
	  grep -q "assign $$clamp = 1'b0;" $(CONDITIONING_BUILD)/no_$$clamp/condition_board.sv || \
	    { echo "conditioning-limit-check: $$clamp not found"; exit 1; }; \
	  iverilog -g2012 -o $(CONDITIONING_BUILD)/no_$$clamp/tb.vvp $(CONDITIONING_TB) rtl/strip_conditioning.sv \
	    $(CONDITIONING_BUILD)/no_$$clamp/condition_board.sv rtl/condition_multiplier.sv $(CONDITIONING_MODELS) || exit 1; \
	  if vvp -n $(CONDITIONING_BUILD)/no_$$clamp/tb.vvp $(CONDITIONING_ARGS) +expected=$(CONDITIONING_VECTORS)/expected.hex \
	    > $(CONDITIONING_BUILD)/no_$$clamp/icarus.log 2>&1; then \
	    echo "conditioning-limit-check: passed without $$clamp"; exit 1; fi; \
	  grep -q "^[0-9]* passed, [1-9][0-9]* failed$$" $(CONDITIONING_BUILD)/no_$$clamp/icarus.log || \
	    { echo "conditioning-limit-check: no mismatch reported without $$clamp"; exit 1; }; \
	  echo "conditioning-limit-check: $$(grep -E "^[0-9]+ passed" $(CONDITIONING_BUILD)/no_$$clamp/icarus.log) without $$clamp"; \
	done

# Out of context at 160 MHz, one make job per seed (make -j2 runs two side by
# side), then the unit's own cell counts. Synthesis is scripts/synth.sh, as for
# the whole image, and scripts/conditioning_place.py fixes the multipliers on
# the sites of scripts/floorplan.py. A seed fails on a miss, on a log without
# nextpnr's closing line and on a log without the pre-place summary.
OOC_SEEDS ?= 1 2 3
CONDITIONING_SEEDS ?= $(OOC_SEEDS)
CONDITIONING_OOC := $(CONDITIONING_BUILD)/ooc
CONDITIONING_OOC_LOGS := $(foreach seed,$(CONDITIONING_SEEDS),$(CONDITIONING_OOC)/pnr_seed$(seed).log)
CONDITIONING_NETLIST := $(CONDITIONING_OOC)/strip_conditioning_ooc.json
CONDITIONING_PLACE := scripts/conditioning_place.py scripts/floorplan.py
CONDITIONING_SYNTH := scripts/synth.sh scripts/carry_map.v scripts/carry_trim.py
CONDITIONING_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 \
  --placer static --threads 1 --pre-place scripts/conditioning_place.py

.PHONY: conditioning-place-check

$(CONDITIONING_NETLIST): $(CONDITIONING_RTL) tb/ooc/strip_conditioning_ooc.sv $(CONDITIONING_SYNTH)
	mkdir -p $(CONDITIONING_OOC)
	printf '%s\n' tb/ooc/strip_conditioning_ooc.sv $(CONDITIONING_RTL) > $(CONDITIONING_OOC)/files.f
	scripts/synth.sh $(CONDITIONING_OOC)/files.f strip_conditioning_ooc $(CONDITIONING_OOC)

$(CONDITIONING_OOC)/pnr_seed%.log: $(CONDITIONING_NETLIST) $(CONDITIONING_PLACE)
	-$(CONDITIONING_PNR) --seed $* --json $< --report $(CONDITIONING_OOC)/report_seed$*.json -l $@ --quiet \
	  > $(CONDITIONING_OOC)/place_seed$*.txt 2>&1

# The pre-place script must stop on a floorplan that leaves board 0 loose
conditioning-place-check: $(CONDITIONING_NETLIST) $(CONDITIONING_PLACE)
	sed 's/g_board\[{board}\]/g_board[{board + 1}]/' scripts/floorplan.py > $(CONDITIONING_OOC)/floorplan_shifted.py
	grep -q 'g_board\[{board + 1}\]' $(CONDITIONING_OOC)/floorplan_shifted.py
	@if CONDITIONING_FLOORPLAN=$(CONDITIONING_OOC)/floorplan_shifted.py $(CONDITIONING_PNR) --seed 1 \
	  --json $< --no-route --quiet > $(CONDITIONING_OOC)/place_check.txt 2>&1; then \
	  echo "conditioning-place-check: shifted floorplan accepted"; exit 1; fi
	@grep -q "conditioning_place: 18 of 72 multipliers not fixed" $(CONDITIONING_OOC)/place_check.txt || \
	  { echo "conditioning-place-check: loose board not reported"; exit 1; }
	@echo "conditioning-place-check: shifted floorplan rejected"

conditioning-ooc: $(CONDITIONING_OOC_LOGS) conditioning-place-check
	@status=0; for seed in $(CONDITIONING_SEEDS); do \
	  log=$(CONDITIONING_OOC)/pnr_seed$$seed.log; \
	  line=$$(grep "Max frequency for clock" $$log | tail -1); \
	  if ! grep -q "Program finished normally" $$log || [ -z "$$line" ]; then \
	    echo "$$log: unfinished, no routed Fmax"; status=1; continue; fi; \
	  if ! grep -q "conditioning_place: 72 multipliers fixed" $(CONDITIONING_OOC)/place_seed$$seed.txt; then \
	    echo "$$log: multipliers not fixed"; status=1; continue; fi; \
	  echo "$$log: $$line"; echo "$$line" | grep -q "PASS at" || status=1; \
	done; \
	printf '%s\n' $(CONDITIONING_RTL) > $(CONDITIONING_OOC)/unit_files.f; \
	scripts/synth.sh $(CONDITIONING_OOC)/unit_files.f strip_conditioning $(CONDITIONING_BUILD)/unit || status=1; \
	grep -q "MULT18X18D" $(CONDITIONING_BUILD)/unit/stat.txt || status=1; \
	exit $$status
