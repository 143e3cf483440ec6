# Coincident edges of the EHXPLLL model under Verilator and Icarus
PLL_MODEL_BUILD := $(BUILD)/pll_model
PLL_MODEL_SOURCES := sim/primitives/DCCA.v tb/unit/pll_model_tb.sv
PLL_MODEL_VERILATOR := verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module pll_model_tb -o Vpll_model_tb

.PHONY: pll-model-test pll-model-negative
TEST_TARGETS += pll-model-test pll-model-negative

$(PLL_MODEL_BUILD)/verilator/Vpll_model_tb: sim/primitives/EHXPLLL.v $(PLL_MODEL_SOURCES)
	@mkdir -p $(PLL_MODEL_BUILD)
	$(PLL_MODEL_VERILATOR) -Mdir $(PLL_MODEL_BUILD)/verilator $^ > $(PLL_MODEL_BUILD)/verilator.log 2>&1 \
	  || { tail -20 $(PLL_MODEL_BUILD)/verilator.log; exit 1; }

$(PLL_MODEL_BUILD)/separate/Vpll_model_tb: tests/cases/pll_model/EHXPLLL_separate_edges.v $(PLL_MODEL_SOURCES)
	@mkdir -p $(PLL_MODEL_BUILD)
	$(PLL_MODEL_VERILATOR) -Mdir $(PLL_MODEL_BUILD)/separate $^ > $(PLL_MODEL_BUILD)/separate.log 2>&1 \
	  || { tail -20 $(PLL_MODEL_BUILD)/separate.log; exit 1; }

# 40 ms of steady reference, then a step of -4.4 ns that the PLL pulls in at
# 10 ps per edge. Icarus runs the step alone, because it is slow.
pll-model-test: $(PLL_MODEL_BUILD)/verilator/Vpll_model_tb
	@rm -f $(PLL_MODEL_BUILD)/*.run.log
	timeout 300 $< +pll_lock_us=5 +run_us=40000 +step_us=40000 > $(PLL_MODEL_BUILD)/steady.run.log 2>&1; \
	  grep "^pll_model_tb:" $(PLL_MODEL_BUILD)/steady.run.log; grep -q "^pll_model_tb: PASS" $(PLL_MODEL_BUILD)/steady.run.log
	timeout 300 $< +pll_lock_us=5 +run_us=1200 +step_us=1000 +step_ns=-4.4 > $(PLL_MODEL_BUILD)/step.run.log 2>&1; \
	  grep "^pll_model_tb:" $(PLL_MODEL_BUILD)/step.run.log; grep -q "^pll_model_tb: PASS" $(PLL_MODEL_BUILD)/step.run.log
	iverilog -g2012 -o $(PLL_MODEL_BUILD)/icarus.vvp -s pll_model_tb sim/primitives/EHXPLLL.v $(PLL_MODEL_SOURCES)
	timeout 300 vvp -n $(PLL_MODEL_BUILD)/icarus.vvp +pll_lock_us=5 +run_us=300 +step_us=200 +step_ns=-4.4 \
	  > $(PLL_MODEL_BUILD)/icarus.run.log 2>&1; \
	  grep "^pll_model_tb:" $(PLL_MODEL_BUILD)/icarus.run.log; grep -q "^pll_model_tb: PASS" $(PLL_MODEL_BUILD)/icarus.run.log

# The former model must fail both runs: a 1 fs split at 2.80 ms of steady
# reference, and up to 14 ps while it pulls in
pll-model-negative: $(PLL_MODEL_BUILD)/separate/Vpll_model_tb
	-timeout 300 $< +pll_lock_us=5 +run_us=3000 +step_us=3000 > $(PLL_MODEL_BUILD)/separate_steady.log 2>&1
	-timeout 300 $< +pll_lock_us=5 +run_us=1200 +step_us=1000 +step_ns=-4.4 > $(PLL_MODEL_BUILD)/separate_step.log 2>&1
	@for run in steady step; do \
	  grep -q "^pll_model_tb: FAIL" $(PLL_MODEL_BUILD)/separate_$$run.log && grep -q "ERROR crossing edge" $(PLL_MODEL_BUILD)/separate_$$run.log \
	    || { echo "pll-model-negative: split edges of the former model not caught ($$run)"; exit 1; }; \
	  echo "pll-model-negative: former model caught ($$run, $$(grep -c 'ERROR crossing edge' $(PLL_MODEL_BUILD)/separate_$$run.log) edges shown)"; \
	done
