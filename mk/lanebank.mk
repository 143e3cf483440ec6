# Shared-aligner lane bank: unit tests and out-of-context timing
LANEBANK_BUILD      := $(BUILD)/lanebank
LANEBANK_RTL        := rtl/lane_pkg.sv rtl/lane_aligner.sv rtl/lane_tracker.sv rtl/lane_bank.sv
LANEBANK_TB_RTL     := $(LANEBANK_RTL) rtl/lane_side_control.sv rtl/lane_receiver.sv \
                       sim/primitives/DELAYF.v sim/primitives/CLKDIVF.v sim/primitives/IDDR71B.v \
                       tb/unit/lane_bank_tb.sv
LANEBANK_TESTS      := lock errors sweep sweep_reference retrain realign
LANEBANK_VERILATOR  := verilator --binary --timing --timescale 1ps/1fs -O2 -j 2 \
                       -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module lane_bank_tb

.PHONY: lanebank-test lanebank-ooc
TEST_TARGETS += lanebank-test

$(LANEBANK_BUILD)/tb4/Vlane_bank_tb: $(LANEBANK_TB_RTL)
	mkdir -p $(LANEBANK_BUILD)
	$(LANEBANK_VERILATOR) -GLANES=4 --Mdir $(abspath $(LANEBANK_BUILD)/tb4) $(abspath $(LANEBANK_TB_RTL)) \
	  > $(LANEBANK_BUILD)/tb4.log 2>&1 || { tail -20 $(LANEBANK_BUILD)/tb4.log; exit 1; }

$(LANEBANK_BUILD)/tb16/Vlane_bank_tb: $(LANEBANK_TB_RTL)
	mkdir -p $(LANEBANK_BUILD)
	$(LANEBANK_VERILATOR) -GLANES=16 --Mdir $(abspath $(LANEBANK_BUILD)/tb16) $(abspath $(LANEBANK_TB_RTL)) \
	  > $(LANEBANK_BUILD)/tb16.log 2>&1 || { tail -20 $(LANEBANK_BUILD)/tb16.log; exit 1; }

# Four lanes run every test and the full bank of 16 runs the lock test. The lock
# test with flipped data expectations must fail, or the checks are not checking.
lanebank-test: $(LANEBANK_BUILD)/tb4/Vlane_bank_tb $(LANEBANK_BUILD)/tb16/Vlane_bank_tb
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lane_bank $(LANEBANK_RTL)
	iverilog -g2012 -o $(LANEBANK_BUILD)/rtl.vvp $(LANEBANK_RTL)
	@passed=0; failed=0; \
	run() { \
	  if timeout 900 $(LANEBANK_BUILD)/$$1/Vlane_bank_tb +test=$$2 > $(LANEBANK_BUILD)/$$1_$$2.log 2>&1 && \
	     grep -q "lane_bank_tb $$2: PASS" $(LANEBANK_BUILD)/$$1_$$2.log; then \
	    passed=$$((passed + 1)); echo "lanebank-test $$1 $$2: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "lanebank-test $$1 $$2: FAILED"; \
	    grep -E "FAIL|Error" $(LANEBANK_BUILD)/$$1_$$2.log | head -5; \
	  fi; \
	}; \
	for test in $(LANEBANK_TESTS); do run tb4 $$test; done; \
	run tb16 lock; \
	if timeout 300 $(LANEBANK_BUILD)/tb4/Vlane_bank_tb +test=lock +plant=1 > $(LANEBANK_BUILD)/planted.log 2>&1; \
	   grep -q "lane_bank_tb lock: FAIL" $(LANEBANK_BUILD)/planted.log; then \
	  passed=$$((passed + 1)); echo "lanebank-test planted fault: caught"; \
	else \
	  failed=$$((failed + 1)); echo "lanebank-test planted fault: NOT caught"; \
	fi; \
	echo "lanebank-test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Word clock a third above 80.16 MHz, full bank of 16 lanes, one make job per
# seed and the same report as lane-ooc
LANEBANK_OOC_SEEDS ?= 1 2 3
LANEBANK_OOC_RUNS  := $(foreach seed,$(LANEBANK_OOC_SEEDS),$(LANEBANK_BUILD)/ooc_s$(seed)/done)

$(LANEBANK_BUILD)/ooc_s%/done: $(LANEBANK_RTL) tb/ooc/lane_bank_ooc.sv
	mkdir -p $(@D)
	-scripts/ooc.sh lane_bank_ooc $(@D) 107 $* $^ > $(@D)/ooc.out 2>&1
	touch $@

lanebank-ooc: $(LANEBANK_OOC_RUNS)
	@$(call lane_ooc_report,$(LANEBANK_OOC_RUNS))
