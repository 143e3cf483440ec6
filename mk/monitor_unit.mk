# Unit testbenches of the monitoring histograms, front-end control and frequency counters
MONITOR_UNIT_BUILD := $(BUILD)/monitor_unit
MONITOR_UNIT_HISTOGRAM_RTL := rtl/monitor_bins.sv rtl/monitor_rates.sv rtl/monitor_lanes.sv \
                              rtl/monitor_amplitude.sv rtl/monitor_clusters.sv rtl/monitor_histograms.sv
MONITOR_UNIT_FRONTEND_RTL := rtl/clock_frequency.sv rtl/frontend_i2c.sv rtl/frontend_control.sv rtl/register_oscillator.sv
MONITOR_UNIT_VERILATOR := verilator --binary --timing -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style

# The histogram testbench runs for seconds only, so its C++ is compiled
# without optimization, which saves 40 s of build
MONITOR_UNIT_QUICK := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"
MONITOR_UNIT_FRONTEND_TESTS := i2c led frequency oscillator

.PHONY: monitor-unit-test monitor-unit-test-negative
TEST_TARGETS += monitor-unit-test monitor-unit-test-negative

$(MONITOR_UNIT_BUILD)/histograms/sim: $(MONITOR_UNIT_HISTOGRAM_RTL) tb/unit/monitor_unit_tb.sv
	@mkdir -p $(MONITOR_UNIT_BUILD)
	$(MONITOR_UNIT_VERILATOR) $(MONITOR_UNIT_QUICK) --top-module monitor_unit_tb -Mdir $(@D) -o sim $^ > $(MONITOR_UNIT_BUILD)/histograms.log 2>&1 \
	  || { tail -20 $(MONITOR_UNIT_BUILD)/histograms.log; exit 1; }

$(MONITOR_UNIT_BUILD)/frontend/sim: $(MONITOR_UNIT_FRONTEND_RTL) tb/unit/frontend_unit_tb.sv
	@mkdir -p $(MONITOR_UNIT_BUILD)
	$(MONITOR_UNIT_VERILATOR) --top-module frontend_unit_tb -Mdir $(@D) -o sim $^ > $(MONITOR_UNIT_BUILD)/frontend.log 2>&1 \
	  || { tail -20 $(MONITOR_UNIT_BUILD)/frontend.log; exit 1; }

# A run passes only with a zero exit and its PASS line
$(MONITOR_UNIT_BUILD)/run_histograms.log: $(MONITOR_UNIT_BUILD)/histograms/sim
	$< +seed=1 +strict_reset > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@grep -q "monitor_unit_tb: PASS" $@.tmp || { cat $@.tmp; echo "no PASS line"; exit 1; }
	@mv $@.tmp $@

$(MONITOR_UNIT_BUILD)/run_%.log: $(MONITOR_UNIT_BUILD)/frontend/sim
	$< +test=$* +strict_status > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@grep -q "frontend_unit_tb $*: PASS" $@.tmp || { cat $@.tmp; echo "no PASS line"; exit 1; }
	@mv $@.tmp $@

monitor-unit-test: $(MONITOR_UNIT_BUILD)/run_histograms.log \
                   $(addprefix $(MONITOR_UNIT_BUILD)/run_,$(addsuffix .log,$(MONITOR_UNIT_FRONTEND_TESTS)))
	@grep -h -E "segment|PASS|kHz|Hz|SCL|START" $^
	@echo "monitor-unit-test: histograms, I2C, LEDs and frequency counters pass"

# Planted faults in copies of the RTL, each of which a testbench must report:
# the lane-error skip of the amplitude histograms removed, and a quarter of
# 56 cycles in the I2C master (SCL still meets standard mode, but not the bit
# of the document). The charge clamp plant costs another build and runs only
# with MONITOR_UNIT_PLANTS="amplitude_skip charge_clamp quarter".
MONITOR_UNIT_PLANTS ?= amplitude_skip quarter

$(MONITOR_UNIT_BUILD)/plant_%/result: $(MONITOR_UNIT_HISTOGRAM_RTL) $(MONITOR_UNIT_FRONTEND_RTL) \
                                     tb/unit/monitor_unit_tb.sv tb/unit/frontend_unit_tb.sv
	@rm -rf $(@D); mkdir -p $(@D)/rtl
	@case $* in \
	  amplitude_skip) file=rtl/monitor_amplitude.sv; edit="s/ \&\& !lane_error\[{2'(b), step\[3:1\]}\]//";; \
	  charge_clamp)   file=rtl/monitor_clusters.sv; edit="s/sampled\[14\] ? 8'hFF : sampled\[13:6\]/sampled[13:6]/";; \
	  quarter)        file=rtl/frontend_i2c.sv; edit="s/QUARTER_CYCLES = 63/QUARTER_CYCLES = 56/";; \
	  *) echo "plant $*: not defined"; exit 1;; \
	esac; \
	sed -e "$$edit" $$file > $(@D)/$$file; \
	if cmp -s $$file $(@D)/$$file; then echo "plant $*: the edit no longer applies to $$file"; exit 1; fi; \
	case $$file in \
	  rtl/monitor_*) top=monitor_unit_tb; list="$(MONITOR_UNIT_HISTOGRAM_RTL)"; arguments=+seed=1;; \
	  *)             top=frontend_unit_tb; list="$(MONITOR_UNIT_FRONTEND_RTL)"; arguments=+test=i2c;; \
	esac; \
	files=""; for f in $$list; do \
	  if [ -f $(@D)/$$f ]; then files="$$files $(@D)/$$f"; else files="$$files $$f"; fi; done; \
	$(MONITOR_UNIT_VERILATOR) $(MONITOR_UNIT_QUICK) --top-module $$top -Mdir $(@D)/obj -o sim $$files tb/unit/$$top.sv \
	  > $(@D)/build.log 2>&1 || { tail $(@D)/build.log; exit 1; }; \
	if $(@D)/obj/sim $$arguments > $(@D)/run.log 2>&1; then echo "plant $*: NOT caught"; tail -5 $(@D)/run.log; exit 1; fi; \
	grep -q "FAIL at cycle" $(@D)/run.log || { echo "plant $*: run failed without a check failing"; \
	  tail -5 $(@D)/run.log; exit 1; }; \
	grep -m 2 "FAIL at cycle" $(@D)/run.log | sed "s/^/plant $*:/" > $@; cat $@

monitor-unit-test-negative: $(addprefix $(MONITOR_UNIT_BUILD)/plant_,$(addsuffix /result,$(MONITOR_UNIT_PLANTS)))
	@echo "monitor-unit-test-negative: every plant caught ($(MONITOR_UNIT_PLANTS))"
