# Top-level cases of monitoring, supervision, timing counters and front-end control
MONITOR_TOP_CASES := tb_monitor_histograms tb_monitor_i2c
MONITOR_TOP_LONG_CASES := tb_monitor_frequency
MONITOR_TOP_LOGS = $(foreach c,$(1),$(BUILD)/tb/cases/$(c)/sim.log)

.PHONY: monitor-top-test monitor-top-long
TEST_TARGETS += monitor-top-test

# The front-end board model and the included sequences join the top-level
# testbench build. Its rules live in mk/tb.mk, which is read after this file,
# so the model is added as a target-specific source of the binary.
$(BUILD)/tb/verilator/Vtb_top: TB_SOURCES += tb/top/tb_front_end.sv
$(BUILD)/tb/verilator/Vtb_top: tb/top/tb_front_end.sv tb/top/tb_monitor_checks.sv

# A case listed in tests/known_failures.txt must fail, and any other must pass.
monitor-top-test: $(call MONITOR_TOP_LOGS,$(MONITOR_TOP_CASES))
	@$(PYTHON) scripts/known_failures.py tests/known_failures.txt monitor-top-test $^

# Two 16 ms frequency gates take about 40 minutes of simulation.
monitor-top-long: TB_TIMEOUT = 5400
monitor-top-long: $(call MONITOR_TOP_LOGS,$(MONITOR_TOP_LONG_CASES))
	@$(PYTHON) scripts/known_failures.py tests/known_failures.txt monitor-top-long $^
