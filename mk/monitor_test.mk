# Top-level cases of monitoring, supervision, timing counters and front-end control
MONITOR_TOP_CASES := tb_monitor_histograms tb_monitor_i2c tb_monitor_relock
MONITOR_TOP_LONG_CASES := tb_monitor_frequency
MONITOR_TOP_LOGS = $(foreach c,$(1),$(BUILD)/tb/cases/$(c)/sim.log)

.PHONY: monitor-top-test monitor-top-negative monitor-top-long
TEST_TARGETS += monitor-top-test monitor-top-negative

# The front-end board model and the included sequences join the top-level
# testbench build. Its rules live in mk/tb.mk, which is read after this file,
# so the model is added as a target-specific source of the binary.
$(BUILD)/tb/verilator/Vtb_top: TB_SOURCES += tb/top/tb_front_end.sv
$(BUILD)/tb/verilator/Vtb_top: tb/top/tb_front_end.sv tb/top/tb_monitor_checks.sv

# A case listed in tests/known_failures.txt must fail, and any other must pass.
monitor-top-test: $(call MONITOR_TOP_LOGS,$(MONITOR_TOP_CASES))
	@$(PYTHON) scripts/known_failures.py tests/known_failures.txt monitor-top-test $^

# The histogram case with one cluster too many in the model must fail on the
# multiplicity histogram.
MONITOR_NEGATIVE := $(BUILD)/tb/monitor_negative

monitor-top-negative: $(BUILD)/tb/verilator/Vtb_top
	@rm -rf $(MONITOR_NEGATIVE) && mkdir -p $(MONITOR_NEGATIVE)
	PYTHONPATH=model $(PYTHON) -m stripmodel.generate tests/cases/tb_monitor_histograms.json $(MONITOR_NEGATIVE)
	-timeout $(TB_TIMEOUT) $< +monitor_corrupt=1 +case_dir=$(MONITOR_NEGATIVE) $$(cat $(MONITOR_NEGATIVE)/tb.args) \
	  > $(MONITOR_NEGATIVE)/sim.log 2>&1
	@grep -q "^tb_top: FAIL" $(MONITOR_NEGATIVE)/sim.log && grep -q "ERROR multiplicity bin" $(MONITOR_NEGATIVE)/sim.log \
	  || { echo "monitor-top-negative: a wrong cluster total was not caught"; exit 1; }
	@echo "monitor-top-negative: wrong cluster total caught ($$(grep -m1 'ERROR multiplicity bin' $(MONITOR_NEGATIVE)/sim.log | sed 's/^ *[0-9.]* ns ERROR //'))"

# Two 16 ms frequency gates take about 40 minutes of simulation.
monitor-top-long: TB_TIMEOUT = 5400
monitor-top-long: $(call MONITOR_TOP_LOGS,$(MONITOR_TOP_LONG_CASES))
	@$(PYTHON) scripts/known_failures.py tests/known_failures.txt monitor-top-long $^
