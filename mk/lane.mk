# Lane receivers, side control, frame stores and the primitive models
LANE_BUILD      := $(BUILD)/lane
LANE_RTL        := rtl/lane_pkg.sv rtl/lane_aligner.sv rtl/lane_tracker.sv rtl/lane_bank.sv \
                   rtl/lane_side_control.sv tb/unit/lane_unit.sv
LANE_PRIMITIVES := sim/primitives/DELAYF.v sim/primitives/CLKDIVF.v sim/primitives/IDDR71B.v
LANE_TESTS      := lock errors timing sweep_data sweep_reference retrain drift slip settling
LANE_VERILATOR  := verilator --binary --timing --timescale 1ps/1fs -O2 -j 2 \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

.PHONY: lane-test lane-ooc
TEST_TARGETS += lane-test

$(LANE_BUILD)/receiver_tb/Vlane_receiver_tb: $(LANE_RTL) $(LANE_PRIMITIVES) tb/unit/lane_receiver_tb.sv
	mkdir -p $(LANE_BUILD)
	$(LANE_VERILATOR) --top-module lane_receiver_tb --Mdir $(abspath $(LANE_BUILD)/receiver_tb) \
	  $(abspath $(LANE_RTL) $(LANE_PRIMITIVES) tb/unit/lane_receiver_tb.sv) > $(LANE_BUILD)/receiver_tb.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/receiver_tb.log; exit 1; }

# Every test runs in its own simulation. A planted fault (the testbench expects
# flipped data) must make the lock test fail, or the checks are not checking.
lane-test: $(LANE_BUILD)/receiver_tb/Vlane_receiver_tb
	@passed=0; failed=0; \
	for test in $(LANE_TESTS); do \
	  if timeout 900 $< +test=$$test > $(LANE_BUILD)/$$test.log 2>&1 && \
	     grep -q "lane_receiver_tb $$test: PASS" $(LANE_BUILD)/$$test.log; then \
	    passed=$$((passed + 1)); echo "lane-test $$test: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "lane-test $$test: FAILED"; grep -E "FAIL|Error" $(LANE_BUILD)/$$test.log | head -5; \
	  fi; \
	done; \
	if timeout 300 $< +test=lock +plant=1 > $(LANE_BUILD)/planted.log 2>&1; \
	   grep -q "lane_receiver_tb lock: FAIL" $(LANE_BUILD)/planted.log; then \
	  passed=$$((passed + 1)); echo "lane-test planted fault: caught"; \
	else \
	  failed=$$((failed + 1)); echo "lane-test planted fault: NOT caught"; \
	fi; \
	echo "lane-test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Register port of each side: LANE_TAP through the bank's RAM, the restore tap,
# the resets and the refused accesses. With +plant=1 the test expects a wrong
# LANE_TAP on the first lane, so it must fail.
LANE_SIDE_TB_RTL := rtl/lane_pkg.sv rtl/lane_aligner.sv rtl/lane_tracker.sv rtl/lane_bank.sv rtl/lane_side_control.sv \
                    rtl/frame_store.sv rtl/margin_monitor.sv rtl/lane_side.sv \
                    sim/primitives/DELAYF.v sim/primitives/IDDR71B.v sim/primitives/ODDR71B.v tb/unit/lane_side_tb.sv

.PHONY: lane-side-test
TEST_TARGETS += lane-side-test

LANE_SIDE_VERILATOR := verilator --binary --timing -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                       -Wno-TIMESCALEMOD

$(LANE_BUILD)/side_tb%/Vlane_side_tb: $(LANE_SIDE_TB_RTL)
	mkdir -p $(LANE_BUILD)
	$(LANE_SIDE_VERILATOR) --top-module lane_side_tb -GSIDE=$* --Mdir $(abspath $(LANE_BUILD)/side_tb$*) $(abspath $(LANE_SIDE_TB_RTL)) \
	  > $(LANE_BUILD)/side_tb$*.log 2>&1 || { tail -20 $(LANE_BUILD)/side_tb$*.log; exit 1; }

lane-side-test: $(LANE_BUILD)/side_tb0/Vlane_side_tb $(LANE_BUILD)/side_tb1/Vlane_side_tb
	@for side in 0 1; do \
	  timeout 300 $(LANE_BUILD)/side_tb$$side/Vlane_side_tb > $(LANE_BUILD)/side$$side.log 2>&1; \
	  grep -q "lane_side_tb SIDE=$$side: PASS" $(LANE_BUILD)/side$$side.log \
	    || { grep -E "FAIL|Error" $(LANE_BUILD)/side$$side.log | head -5; echo "lane-side-test: side $$side failed"; exit 1; }; \
	done
	-timeout 300 $(LANE_BUILD)/side_tb0/Vlane_side_tb +plant=1 > $(LANE_BUILD)/side_planted.log 2>&1
	@grep -q "lane_side_tb SIDE=0: FAIL" $(LANE_BUILD)/side_planted.log \
	  || { echo "lane-side-test: planted LANE_TAP not caught"; exit 1; }
	@echo "lane-side-test: both sides passed, planted LANE_TAP caught"

# Margin monitors against the safe distances, every pair of labels. With
# +plant=1 the test takes the read window to end at 11, so it must fail.
LANE_MARGIN_RTL := rtl/lane_pkg.sv rtl/margin_monitor.sv tb/unit/lane_margin_tb.sv

.PHONY: lane-margin-test
TEST_TARGETS += lane-margin-test

$(LANE_BUILD)/margin.vvp: $(LANE_MARGIN_RTL)
	mkdir -p $(LANE_BUILD)
	iverilog -g2012 -o $@ $(LANE_MARGIN_RTL)

lane-margin-test: $(LANE_BUILD)/margin.vvp
	timeout 60 vvp -n $< > $(LANE_BUILD)/margin.log 2>&1; grep -q "lane_margin_tb: PASS" $(LANE_BUILD)/margin.log \
	  || { grep FAIL $(LANE_BUILD)/margin.log | head -5; echo "lane-margin-test: failed"; exit 1; }
	-timeout 60 vvp -n $< +plant=1 > $(LANE_BUILD)/margin_planted.log 2>&1
	@grep -q "lane_margin_tb: FAIL" $(LANE_BUILD)/margin_planted.log \
	  || { echo "lane-margin-test: planted window not caught"; exit 1; }
	@echo "lane-margin-test: 144 label pairs passed, planted window caught"

# Out-of-context timing of the right side's lane bank with its timing lane (word
# clock, a third above 80.16 MHz) and of the pipeline-side read with its stores,
# plus synthesis of both sides. One make job per unit and seed, so make -j3
# runs three side by side. A run fails on a miss of any clock after routing and
# on a log without nextpnr's closing line.
LANE_OOC_SEEDS  ?= 1 2 3
LANE_READ_RTL   := rtl/lane_pkg.sv rtl/frame_store.sv rtl/margin_monitor.sv rtl/crossing_mark.sv \
                   rtl/frame_reader.sv rtl/error_handling.sv
LANE_SIDE_RTL   := rtl/lane_pkg.sv rtl/lane_aligner.sv rtl/lane_tracker.sv rtl/lane_bank.sv rtl/lane_side_control.sv rtl/frame_store.sv \
                   rtl/margin_monitor.sv rtl/lane_side.sv
ECP5_CELLS_BB   := $(shell yosys-config --datdir)/ecp5/cells_bb.v

LANE_OOC_RUNS   := $(foreach seed,$(LANE_OOC_SEEDS),$(LANE_BUILD)/ooc_bank_right_s$(seed)/done \
                     $(LANE_BUILD)/ooc_reader_s$(seed)/done)

lane_ooc_report = status=0; for run in $(1); do \
	  log=$$(dirname $$run)/pnr.log; \
	  if ! grep -q "Program finished normally" $$log 2>/dev/null; then \
	    echo "$$log: unfinished, no routed Fmax"; status=1; continue; fi; \
	  routed=$$(sed -n '/Routing complete/,$$p' $$log | grep "Max frequency for clock"); \
	  if [ -z "$$routed" ]; then echo "$$log: no routed Fmax"; status=1; continue; fi; \
	  echo "$$log:"; echo "$$routed"; echo "$$routed" | grep -q "FAIL at" && status=1; \
	  grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4)$$" $$(dirname $$run)/stat.txt || status=1; \
	done; test $$status -eq 0

$(LANE_BUILD)/ooc_bank_right_s%/done: rtl/lane_pkg.sv rtl/lane_aligner.sv rtl/lane_tracker.sv rtl/lane_bank.sv \
                                      tb/ooc/lane_bank_timing_ooc.sv
	mkdir -p $(@D)
	-scripts/ooc.sh lane_bank_timing_ooc $(@D) 107 $* $^ > $(@D)/ooc.out 2>&1
	touch $@

$(LANE_BUILD)/ooc_reader_s%/done: $(LANE_READ_RTL) tb/ooc/frame_reader_ooc.sv
	mkdir -p $(@D)
	-scripts/ooc.sh frame_reader_ooc $(@D) 160 $* $^ > $(@D)/ooc.out 2>&1
	touch $@

# The sides are synthesized with the whole design's carry map, so that their
# figures match the unit counts of the whole-design netlist.
lane_carry_synth = read_slang --empty-blackboxes -v $(ECP5_CELLS_BB) $(2) --top $(1) $(3); hierarchy -top $(1); \
	  synth_ecp5 -top $(1) -nowidelut $(4) -run begin:map_gates; techmap -map scripts/carry_map.v; \
	  synth_ecp5 -top $(1) -nowidelut $(4) -run map_gates:

lane-ooc: $(LANE_OOC_RUNS)
	@$(call lane_ooc_report,$(LANE_OOC_RUNS))
	for side in 0 1; do \
	  yosys -q -l $(LANE_BUILD)/side$$side.log \
	    -p "$(call lane_carry_synth,lane_side,$(LANE_SIDE_RTL),-G SIDE=$$side); tee -o $(LANE_BUILD)/side$$side.stat stat" \
	    || exit 1; \
	  echo "lane_side SIDE=$$side:"; \
	  grep -E "^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|MULT18X18D|DP16KD)\b" $(LANE_BUILD)/side$$side.stat; \
	done

# Cells per module of both sides, the frame reader and the error latches, each
# synthesized with its hierarchy kept. The instances of a module are added up.
LANE_AREA_UNITS := side0 side1 reader errors

.PHONY: lane-area

$(LANE_BUILD)/area_side%.stat: $(LANE_SIDE_RTL) scripts/carry_map.v
	mkdir -p $(LANE_BUILD)
	yosys -q -l $(LANE_BUILD)/area_side$*.log \
	  -p "$(call lane_carry_synth,lane_side,$(LANE_SIDE_RTL),--keep-hierarchy -G SIDE=$*,-noflatten); tee -q -o $@.new stat"
	mv $@.new $@

$(LANE_BUILD)/area_reader.stat: rtl/lane_pkg.sv rtl/margin_monitor.sv rtl/crossing_mark.sv rtl/frame_reader.sv \
                                scripts/carry_map.v
	mkdir -p $(LANE_BUILD)
	yosys -q -l $(LANE_BUILD)/area_reader.log -p "$(call lane_carry_synth,frame_reader,$(filter %.sv,$^),--keep-hierarchy,-noflatten); \
	  tee -q -o $@.new stat"
	mv $@.new $@

$(LANE_BUILD)/area_errors.stat: rtl/error_handling.sv scripts/carry_map.v
	mkdir -p $(LANE_BUILD)
	yosys -q -l $(LANE_BUILD)/area_errors.log -p "$(call lane_carry_synth,error_handling,rtl/error_handling.sv,--keep-hierarchy,-noflatten); \
	  tee -q -o $@.new stat"
	mv $@.new $@

lane-area: $(foreach unit,$(LANE_AREA_UNITS),$(LANE_BUILD)/area_$(unit).stat)
	$(PYTHON) tb/ooc/lane_area.py $^

# Crossing control and the timing counters: pull-in wait, mark-error recovery,
# orbit counter and BCR period check.
# With +plant=1 the test expects the crossing after the recovering BCR to stay
# invalid, so it must fail.
LANE_CROSSING_RTL := rtl/lane_pkg.sv rtl/crossing_control.sv rtl/register_pipeline.sv tb/unit/lane_crossing_tb.sv

.PHONY: lane-crossing-test
TEST_TARGETS += lane-crossing-test

$(LANE_BUILD)/crossing_tb/Vlane_crossing_tb: $(LANE_CROSSING_RTL)
	mkdir -p $(LANE_BUILD)
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module lane_crossing_tb \
	  --Mdir $(abspath $(LANE_BUILD)/crossing_tb) $(abspath $(LANE_CROSSING_RTL)) > $(LANE_BUILD)/crossing_tb.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/crossing_tb.log; exit 1; }

lane-crossing-test: $(LANE_BUILD)/crossing_tb/Vlane_crossing_tb
	timeout 300 $< > $(LANE_BUILD)/crossing.log 2>&1; grep -q "lane_crossing_tb: PASS" $(LANE_BUILD)/crossing.log \
	  || { grep -E "ERROR|FAIL" $(LANE_BUILD)/crossing.log; exit 1; }
	-timeout 300 $< +plant=1 > $(LANE_BUILD)/crossing_planted.log 2>&1
	@grep -q "lane_crossing_tb: FAIL" $(LANE_BUILD)/crossing_planted.log \
	  || { echo "lane-crossing-test: planted expectation not caught"; exit 1; }
	@echo "lane-crossing-test: passed, planted expectation caught"

# Frame reader with its crossing marker: read order, strobe spacing, passed
# labels, anchor moves and MARK_CYCLE learning. Every test runs in its own
# simulation, once for each seed. With +plant=1 the bench takes one read label
# as one further on, so the steady test must fail.
FRAME_READER_BUILD := $(BUILD)/frame_reader_unit
FRAME_READER_RTL   ?= rtl/lane_pkg.sv rtl/margin_monitor.sv rtl/crossing_mark.sv rtl/frame_reader.sv
FRAME_READER_TESTS := steady left_earlier left_earlier_l1a right_mark mark_cycle learn
FRAME_READER_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: frame-reader-unit-test
TEST_TARGETS += frame-reader-unit-test

$(FRAME_READER_BUILD)/obj/Vframe_reader_tb: $(FRAME_READER_RTL) tb/unit/frame_reader_tb.sv
	@mkdir -p $(FRAME_READER_BUILD)
	verilator --binary --timing -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	  --top-module frame_reader_tb -Mdir $(abspath $(FRAME_READER_BUILD)/obj) $(abspath $^) \
	  > $(FRAME_READER_BUILD)/build.log 2>&1 || { tail -20 $(FRAME_READER_BUILD)/build.log; exit 1; }

# A run passes only with a zero exit and its PASS line
frame-reader-unit-test: $(FRAME_READER_BUILD)/obj/Vframe_reader_tb
	@failed=0; \
	for test in $(FRAME_READER_TESTS); do \
	  failing=""; \
	  for seed in $(FRAME_READER_SEEDS); do \
	    log=$(FRAME_READER_BUILD)/$$test.$$seed.log; \
	    timeout 300 $< +test=$$test +seed=$$seed > $$log 2>&1 && grep -q "frame_reader_tb $$test: PASS" $$log \
	      || failing="$$failing $$seed"; \
	  done; \
	  if [ -z "$$failing" ]; then echo "frame-reader-unit-test $$test: passed, seeds $(FRAME_READER_SEEDS)"; \
	  else \
	    failed=$$((failed + 1)); echo "frame-reader-unit-test $$test: FAILED with seeds$$failing"; \
	    for seed in $$failing; do \
	      log=$(FRAME_READER_BUILD)/$$test.$$seed.log; \
	      { grep -m 1 "in the bring-up" $$log; grep "FAIL at" $$log | grep -v -m 1 "in the bring-up"; } | sed "s/^ */  seed $$seed: /"; \
	      grep -q "FAIL at" $$log || tail -2 $$log; \
	    done; \
	  fi; \
	done; \
	log=$(FRAME_READER_BUILD)/planted.log; \
	if timeout 300 $< +test=steady +seed=1 +plant=1 > $$log 2>&1; then \
	  failed=$$((failed + 1)); echo "frame-reader-unit-test planted label: NOT caught"; \
	elif grep -q "FAIL at cycle [0-9]*: read label" $$log && grep -q "frame_reader_tb steady: FAIL" $$log; then \
	  echo "frame-reader-unit-test planted label: caught"; \
	else \
	  failed=$$((failed + 1)); echo "frame-reader-unit-test planted label: run failed without the label check"; tail -3 $$log; \
	fi; \
	test $$failed -eq 0
