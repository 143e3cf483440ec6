# Unit testbench of the clock supervisor
SUPERVISOR_BUILD := $(BUILD)/supervisor_unit
SUPERVISOR_RTL := rtl/clock_supervisor.sv
SUPERVISOR_TB := tb/unit/clock_supervisor_tb.sv
SUPERVISOR_SEED ?= 1

# The run takes a few seconds, so the C++ is compiled without optimization
SUPERVISOR_VERILATOR := verilator --binary --timing -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style \
                        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

.PHONY: supervisor-unit-test supervisor-unit-test-negative
TEST_TARGETS += supervisor-unit-test supervisor-unit-test-negative

$(SUPERVISOR_BUILD)/obj/sim: $(SUPERVISOR_RTL) $(SUPERVISOR_TB)
	@mkdir -p $(SUPERVISOR_BUILD)
	$(SUPERVISOR_VERILATOR) --top-module clock_supervisor_tb -Mdir $(@D) -o sim $^ > $(SUPERVISOR_BUILD)/build.log 2>&1 \
	  || { tail -20 $(SUPERVISOR_BUILD)/build.log; exit 1; }

# A run passes only with a zero exit and its PASS line
$(SUPERVISOR_BUILD)/run.log: $(SUPERVISOR_BUILD)/obj/sim
	$< +seed=$(SUPERVISOR_SEED) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@grep -q "clock_supervisor_tb: PASS" $@.tmp || { cat $@.tmp; echo "no PASS line"; exit 1; }
	@mv $@.tmp $@

supervisor-unit-test: $(SUPERVISOR_BUILD)/run.log
	@cat $<

# Planted faults in copies of the supervisor, each of which the testbench
# must report: the microsecond count of RECOVERY_TIME running down, the
# reference settling that ends while a detector PLL relocks, and a
# qualification window that lets 40.00 MHz through. The last plant costs
# another build and runs only when named in SUPERVISOR_PLANTS.
SUPERVISOR_PLANTS ?= recovery_count settle_relock

$(SUPERVISOR_BUILD)/plant_%/result: $(SUPERVISOR_RTL) $(SUPERVISOR_TB)
	@rm -rf $(@D); mkdir -p $(@D)
	@case $* in \
	  recovery_count) edit="s/us_count <= us_count + 16'd1;/us_count <= us_count - 16'd1;/";; \
	  qualify_low)    edit="s/QUALIFY_LOW    = 4004;/QUALIFY_LOW    = 3996;/";; \
	  settle_relock)  edit="s/reference_settling \&\& !detector_locked \&\&/1'b0 \&\&/";; \
	  *) echo "plant $*: not defined"; exit 1;; \
	esac; \
	sed -e "$$edit" $(SUPERVISOR_RTL) > $(@D)/clock_supervisor.sv; \
	if cmp -s $(SUPERVISOR_RTL) $(@D)/clock_supervisor.sv; then echo "plant $*: the edit no longer applies"; exit 1; fi; \
	$(SUPERVISOR_VERILATOR) --top-module clock_supervisor_tb -Mdir $(@D)/obj -o sim $(@D)/clock_supervisor.sv $(SUPERVISOR_TB) \
	  > $(@D)/build.log 2>&1 || { tail $(@D)/build.log; exit 1; }; \
	if $(@D)/obj/sim +seed=$(SUPERVISOR_SEED) > $(@D)/run.log 2>&1; then echo "plant $*: NOT caught"; tail -5 $(@D)/run.log; exit 1; fi; \
	grep -q "FAIL at cycle" $(@D)/run.log || { echo "plant $*: run failed without a check failing"; \
	  tail -5 $(@D)/run.log; exit 1; }; \
	grep -m 2 "FAIL at cycle" $(@D)/run.log | sed "s/^/plant $*:/" > $@; cat $@

supervisor-unit-test-negative: $(addprefix $(SUPERVISOR_BUILD)/plant_,$(addsuffix /result,$(SUPERVISOR_PLANTS)))
	@echo "supervisor-unit-test-negative: every plant caught ($(SUPERVISOR_PLANTS))"
