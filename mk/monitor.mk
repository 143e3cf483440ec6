# Clock supervision counters, monitoring histograms and front-end slow control
MONITOR_BUILD := $(BUILD)/monitor
MONITOR_RUN   := runs/2026-12-20-monitor-out-of-context
MONITOR_RTL   := rtl/monitor_bins.sv rtl/monitor_rates.sv rtl/monitor_lanes.sv rtl/monitor_amplitude.sv \
                 rtl/monitor_clusters.sv rtl/monitor_histograms.sv
OSCILLATOR_RTL := rtl/clock_frequency.sv rtl/register_oscillator.sv rtl/frontend_i2c.sv rtl/frontend_control.sv
MONITOR_SEEDS ?= 1 2 3

.PHONY: monitor-lint monitor-ooc
TEST_TARGETS += monitor-lint

# Each unit alone under Verilator -Wall and read_slang. A copy of the lane
# counters with a truncating assignment must be refused, or the lint is not
# looking at these files.
monitor-lint:
	@mkdir -p $(MONITOR_BUILD)/lint
	verilator --lint-only -Wall --top-module monitor_histograms $(MONITOR_RTL)
	verilator --lint-only -Wall --top-module clock_frequency rtl/clock_frequency.sv
	verilator --lint-only -Wall --top-module register_oscillator rtl/register_oscillator.sv
	verilator --lint-only -Wall --top-module frontend_control rtl/frontend_i2c.sv rtl/frontend_control.sv
	yosys -q -l $(MONITOR_BUILD)/lint/elaborate.log -p "read_slang $(MONITOR_RTL) $(OSCILLATOR_RTL) \
	  --top monitor_histograms --top clock_frequency --top register_oscillator --top frontend_control; \
	  hierarchy -check"
	@if grep -E "warning:" $(MONITOR_BUILD)/lint/elaborate.log; then echo "monitor-lint: read_slang warned"; exit 1; fi
	@sed -e "s/pending\[l\] <= 4'(error_flag\[l\]);/pending[l] <= error_flag[l];/" rtl/monitor_lanes.sv \
	  > $(MONITOR_BUILD)/lint/monitor_lanes_planted.sv
	@if cmp -s rtl/monitor_lanes.sv $(MONITOR_BUILD)/lint/monitor_lanes_planted.sv; then \
	  echo "monitor-lint: the planted fault no longer applies"; exit 1; fi
	@if verilator --lint-only -Wall --top-module monitor_lanes $(MONITOR_BUILD)/lint/monitor_lanes_planted.sv \
	  > $(MONITOR_BUILD)/lint/planted.log 2>&1; then \
	  echo "monitor-lint: the planted fault was NOT caught"; exit 1; fi
	@grep -q "WIDTH" $(MONITOR_BUILD)/lint/planted.log || { echo "monitor-lint: planted fault refused for another reason"; \
	  cat $(MONITOR_BUILD)/lint/planted.log; exit 1; }
	@echo "monitor-lint: monitoring, supervision and front-end units are clean, the planted fault is caught"

# Histograms at 160 MHz, a third above the pipeline clock. The oscillator
# domain at 33.3 MHz, and each measured clock a third above its own
# frequency through the pre-pack script. Every seed runs even if one misses.
monitor-ooc:
	@mkdir -p $(MONITOR_BUILD)/ooc
	@status=0; for seed in $(MONITOR_SEEDS); do \
	  echo "monitor_histograms seed $$seed:"; \
	  scripts/ooc.sh monitor_histograms_ooc $(MONITOR_BUILD)/ooc/histograms_s$$seed 160 $$seed \
	    $(MONITOR_RTL) $(MONITOR_RUN)/monitor_histograms_ooc.sv || status=1; \
	done; \
	out=$(MONITOR_BUILD)/ooc/oscillator; mkdir -p $$out; \
	yosys -q -l $$out/synth.log -p "read_slang $(OSCILLATOR_RTL) $(MONITOR_RUN)/monitor_oscillator_ooc.sv \
	  --top monitor_oscillator_ooc; synth_ecp5 -top monitor_oscillator_ooc -nowidelut \
	  -json $$out/monitor_oscillator_ooc.json; tee -o $$out/stat.txt stat" || status=1; \
	for seed in $(MONITOR_SEEDS); do \
	  echo "monitor_oscillator seed $$seed:"; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 33.34 \
	    --pre-pack $(MONITOR_RUN)/oscillator_clocks.py --placer static --seed $$seed \
	    --json $$out/monitor_oscillator_ooc.json -l $$out/pnr_s$$seed.log --quiet || status=1; \
	  grep -E "Max frequency for clock" $$out/pnr_s$$seed.log | tail -9; \
	done; \
	grep -E "^\s+(LUT4|CCU2C|TRELLIS_FF|DP16KD)\b" $$out/stat.txt; \
	exit $$status
