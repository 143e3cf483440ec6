# Top-level testbench against the reference model
TB_BUILD := $(BUILD)/tb
TB_SOURCES := tb/top/tb_pkg.sv tb/top/tb_lane_driver.sv tb/top/tb_trigger_receiver.sv \
  tb/top/tb_scoreboard.sv tb/top/tb_ethernet_host.sv tb/top/tb_readout_scoreboard.sv tb/top/tb_front_end.sv \
  tb/top/tb_top.sv
TB_INCLUDES := tb/top/tb_protocol_sequences.sv tb/top/tb_monitor_checks.sv tb/top/tb_lane_sequences.sv \
  tb/top/tb_mark_checks.sv
TB_RTL = $(shell sed -e 's/#.*//' rtl/files.f 2>/dev/null)
TB_PRIMITIVES := $(sort $(wildcard sim/primitives/*.v))
TB_BINARY := $(TB_BUILD)/verilator/Vtb_top
TB_MODEL := $(sort $(wildcard model/stripmodel/*.py))
TB_TIMEOUT ?= 1200

TB_SMOKE_CASES := tb_smoke tb_orbit_wrap tb_latency_skew tb_timing_errors tb_crc_errors \
  tb_reset_pipeline tb_reset_left tb_reset_right tb_relock \
  tb_readout_overlap tb_readout_full tb_readout_select tb_pause tb_protocol \
  tb_reset_ethernet tb_rate_short tb_secded tb_readout_reset_pipeline \
  tb_phase_step tb_ref_offset tb_reference_early \
  tb_mark_learn tb_mark_control tb_reset_pipeline_phase \
  tb_crossing_skew_late tb_crossing_skew_early tb_crossing_skew_step \
  tb_mark_write_pair tb_reference_early_phase tb_force_crystal \
  tb_phase_step_sweep tb_phase_step_sweep_timing \
  tb_ref_offset_accepts tb_mark_learn_crystal tb_pass_readout tb_pass_words
TB_LONG_CASES := tb_long tb_lost_clock tb_lost_clock_relock mixed long tb_rate tb_overrate tb_long_latency

.PHONY: tb-build tb-smoke tb-negative tb-icarus tb-long tb-force
TEST_TARGETS += tb-smoke tb-negative tb-icarus

# Verilator warnings are left to the lint target. Only errors stop this build.
tb-build: $(TB_BINARY)

$(TB_BINARY): $(TB_SOURCES) $(TB_INCLUDES) $(TB_PRIMITIVES) rtl/files.f $(TB_RTL)
	@test -s rtl/files.f || { echo "tb: rtl/files.f is missing"; exit 1; }
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  +incdir+tb/top \
	  --top-module tb_top -Mdir $(TB_BUILD)/verilator -o Vtb_top \
	  $(TB_PRIMITIVES) $(TB_RTL) $(TB_SOURCES) > $(TB_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(TB_BUILD)/verilator.log; exit 1; }

# One case: stimulus from the model, then the simulation. The log always ends
# in a PASS or FAIL line, so a crash or a time-out counts as a failure. The
# first of two equal plusargs wins, so TB_ARGS go ahead of the case's own.
$(TB_BUILD)/cases/%/sim.log: tests/cases/%.json $(TB_BINARY) $(TB_MODEL) tb-force
	@rm -rf $(TB_BUILD)/cases/$*
	@mkdir -p $(TB_BUILD)/cases/$*
	@PYTHONPATH=model $(PYTHON) -m stripmodel.generate $< $(TB_BUILD)/cases/$* > $(TB_BUILD)/cases/$*/generate.log 2>&1 \
	  || echo "tb_top: FAIL $* (generator)" >> $(TB_BUILD)/cases/$*/generate.log
	@if grep -q FAIL $(TB_BUILD)/cases/$*/generate.log; then cp $(TB_BUILD)/cases/$*/generate.log $@; else \
	  timeout $(TB_TIMEOUT) $(TB_BINARY) $(TB_ARGS) +case_dir=$(TB_BUILD)/cases/$* $$(cat $(TB_BUILD)/cases/$*/tb.args) \
	    > $@.run 2>&1; status=$$?; \
	  grep -q "^tb_top: \(PASS\|FAIL\)" $@.run || echo "tb_top: FAIL $* (simulation ended with status $$status)" >> $@.run; \
	  mv $@.run $@; fi
	@grep "^tb_top:" $@

tb-force:

# A case listed in tests/known_failures.txt must fail, and any other must pass.
tb-smoke: $(foreach c,$(TB_SMOKE_CASES),$(TB_BUILD)/cases/$(c)/sim.log)
	@$(PYTHON) scripts/known_failures.py tests/known_failures.txt tb-smoke $^

# tb_rate simulates 10 ms
tb-long: TB_TIMEOUT = 14400
tb-long: $(foreach c,$(TB_LONG_CASES),$(TB_BUILD)/cases/$(c)/sim.log)
	@$(PYTHON) scripts/known_failures.py tests/known_failures.txt tb-long $^

# The smoke case with one expected word flipped, and again with a latency limit
# of 16 crossings. Each run must fail for its own reason.
tb-negative: $(TB_BINARY)
	@rm -rf $(TB_BUILD)/negative && mkdir -p $(TB_BUILD)/negative
	PYTHONPATH=model $(PYTHON) -m stripmodel.generate tests/cases/tb_smoke.json $(TB_BUILD)/negative
	-timeout $(TB_TIMEOUT) $(TB_BINARY) +corrupt_expected=150 +case_dir=$(TB_BUILD)/negative \
	  $$(cat $(TB_BUILD)/negative/tb.args) > $(TB_BUILD)/negative/expected.log 2>&1
	-timeout $(TB_TIMEOUT) $(TB_BINARY) +max_latency_ps=399200 +case_dir=$(TB_BUILD)/negative \
	  $$(cat $(TB_BUILD)/negative/tb.args) > $(TB_BUILD)/negative/latency.log 2>&1
	@grep -q "^tb_top: FAIL" $(TB_BUILD)/negative/expected.log && grep -q "ERROR crossing 150: got" $(TB_BUILD)/negative/expected.log \
	  || { echo "tb-negative: a wrong expected word was not caught"; exit 1; }
	@grep -q "^tb_top: FAIL" $(TB_BUILD)/negative/latency.log && grep -q "above the limit" $(TB_BUILD)/negative/latency.log \
	  || { echo "tb-negative: a latency above the limit was not caught"; exit 1; }
	@echo "tb-negative: wrong expected word and latency limit both caught"
	-timeout $(TB_TIMEOUT) $(TB_BINARY) +check_read_labels=1 +corrupt_read_label=300 \
	  +half_latency_ps=425933.8,424151.7 +case_dir=$(TB_BUILD)/negative \
	  $$(cat $(TB_BUILD)/negative/tb.args) > $(TB_BUILD)/negative/labels.log 2>&1
	@grep -q "^tb_top: FAIL" $(TB_BUILD)/negative/labels.log && grep -q "not the next one" $(TB_BUILD)/negative/labels.log \
	  || { echo "tb-negative: a skipped read label was not caught"; exit 1; }
	@grep -q "right half .* from the grid, expected" $(TB_BUILD)/negative/labels.log \
	  || { echo "tb-negative: a half off its expected latency was not caught"; exit 1; }
	@echo "tb-negative: skipped read label and half latency both caught"
	PYTHONPATH=model $(PYTHON) -m stripmodel.generate tests/cases/tb_readout_overlap.json $(TB_BUILD)/negative/readout
	-timeout $(TB_TIMEOUT) $(TB_BINARY) +corrupt_record=3 +case_dir=$(TB_BUILD)/negative/readout \
	  $$(cat $(TB_BUILD)/negative/readout/tb.args) > $(TB_BUILD)/negative/readout.log 2>&1
	@grep -q "^tb_top: FAIL" $(TB_BUILD)/negative/readout.log && grep -q "readout record 3 " $(TB_BUILD)/negative/readout.log \
	  || { echo "tb-negative: a wrong expected readout record was not caught"; exit 1; }
	@echo "tb-negative: wrong expected readout record caught"

# Four-state start-up check with Icarus
tb-icarus: rtl/files.f
	@mkdir -p $(TB_BUILD)/icarus
	iverilog -g2012 -o $(TB_BUILD)/icarus/fourstate.vvp -s tb_fourstate $(TB_PRIMITIVES) $(TB_RTL) tb/top/tb_fourstate.sv
	timeout $(TB_TIMEOUT) vvp -n $(TB_BUILD)/icarus/fourstate.vvp +pll_lock_us=5 > $(TB_BUILD)/icarus/fourstate.log 2>&1; \
	  status=$$?; tail -5 $(TB_BUILD)/icarus/fourstate.log; test $$status -eq 0 && grep -q "^tb_fourstate: PASS" $(TB_BUILD)/icarus/fourstate.log

# Ethernet host model against a behavioural board, with six board faults it
# must flag
TB_HOST_UNIT := $(TB_BUILD)/host_unit/Vethernet_host_tb
.PHONY: tb-host-unit
TEST_TARGETS += tb-host-unit

$(TB_HOST_UNIT): tb/top/tb_pkg.sv tb/top/tb_ethernet_host.sv tb/unit/ethernet_host_tb.sv
	@mkdir -p $(TB_BUILD)/host_unit
	verilator --binary --timing -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module ethernet_host_tb -Mdir $(TB_BUILD)/host_unit -o Vethernet_host_tb $^ \
	  > $(TB_BUILD)/host_unit/verilator.log 2>&1 || { tail -30 $(TB_BUILD)/host_unit/verilator.log; exit 1; }

tb-host-unit: $(TB_HOST_UNIT)
	@timeout 300 $(TB_HOST_UNIT) > $(TB_BUILD)/host_unit/sim.log 2>&1; status=$$?; \
	  grep -E "caught|PASS|FAIL" $(TB_BUILD)/host_unit/sim.log; \
	  test $$status -eq 0 && grep -q "^ethernet_host_tb: PASS" $(TB_BUILD)/host_unit/sim.log

# Readout scoreboard fed with the model's records of two cases, then with
# six broken inputs it must refuse
TB_READOUT_UNIT := $(TB_BUILD)/readout_unit/Vreadout_scoreboard_tb
.PHONY: tb-readout-unit
TEST_TARGETS += tb-readout-unit

$(TB_READOUT_UNIT): tb/top/tb_pkg.sv tb/top/tb_ethernet_host.sv tb/top/tb_readout_scoreboard.sv \
  tb/unit/readout_scoreboard_tb.sv
	@mkdir -p $(TB_BUILD)/readout_unit
	verilator --binary --timing -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module readout_scoreboard_tb -Mdir $(TB_BUILD)/readout_unit -o Vreadout_scoreboard_tb $^ \
	  > $(TB_BUILD)/readout_unit/verilator.log 2>&1 || { tail -30 $(TB_BUILD)/readout_unit/verilator.log; exit 1; }

tb-readout-unit: $(TB_READOUT_UNIT) $(TB_MODEL)
	@for c in tb_readout_overlap tb_pause; do \
	  PYTHONPATH=model $(PYTHON) -m stripmodel.generate tests/cases/$$c.json $(TB_BUILD)/readout_unit/$$c > /dev/null || exit 1; done
	@timeout 300 $(TB_READOUT_UNIT) +exact_dir=$(TB_BUILD)/readout_unit/tb_readout_overlap \
	  +loose_dir=$(TB_BUILD)/readout_unit/tb_pause > $(TB_BUILD)/readout_unit/sim.log 2>&1; status=$$?; \
	  grep -E "caught|accepted|PASS|FAIL" $(TB_BUILD)/readout_unit/sim.log; \
	  test $$status -eq 0 && grep -q "^readout_scoreboard_tb: PASS" $(TB_BUILD)/readout_unit/sim.log

# The judge passes a listed failure, and fails a stale entry or an unlisted failure
.PHONY: known-failures-selftest
TEST_TARGETS += known-failures-selftest
known-failures-selftest:
	$(PYTHON) scripts/known_failures.py tests/cases/known_failures/list.txt selftest \
	  tests/cases/known_failures/case_a/sim.log tests/cases/known_failures/case_b/sim.log
	! $(PYTHON) scripts/known_failures.py tests/cases/known_failures/stale.txt selftest \
	  tests/cases/known_failures/case_c/sim.log
	! $(PYTHON) scripts/known_failures.py tests/cases/known_failures/stale.txt selftest \
	  tests/cases/known_failures/case_b/sim.log
	@echo "known-failures-selftest: listed failure accepted, stale entry and unlisted failure refused"
