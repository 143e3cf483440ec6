# Readout unit testbench against the readout model
READOUT_TEST_BUILD := $(BUILD)/readout_test
READOUT_TEST_RTL = sim/primitives/DP16KD.v $(wildcard rtl/readout_pkg.sv) \
  $(filter-out rtl/readout_pkg.sv,$(sort $(wildcard rtl/readout_*.sv)))
READOUT_TEST_TB := tb/unit/readout_unit_tb.sv
READOUT_TEST_BINARY := $(READOUT_TEST_BUILD)/verilator/readout_unit_tb
READOUT_TEST_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/readout_*.json))))
READOUT_TEST_MODEL := $(sort $(wildcard model/stripmodel/*.py)) tb/unit/readout_vectors.py
READOUT_TEST_TIMEOUT ?= 300
READOUT_TEST_RUN = timeout $(READOUT_TEST_TIMEOUT) $(READOUT_TEST_BINARY)

.PHONY: readout-unit-test readout-unit-negative
TEST_TARGETS += readout-unit-test

# The block RAM model goes first, so that Verilator keeps it over the port
# list in readout_pipeline.sv, and the package next. Modules the unit takes
# from elsewhere in rtl/ are found by file name (-y).
$(READOUT_TEST_BINARY): $(READOUT_TEST_TB) $(READOUT_TEST_RTL)
	@test -f rtl/readout_unit.sv || { echo "readout-unit-test: rtl/readout_unit.sv is missing"; exit 1; }
	@mkdir -p $(READOUT_TEST_BUILD)
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module readout_unit_tb -Mdir $(READOUT_TEST_BUILD)/verilator -o readout_unit_tb -y rtl \
	  $(READOUT_TEST_TB) $(READOUT_TEST_RTL) > $(READOUT_TEST_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(READOUT_TEST_BUILD)/verilator.log; exit 1; }

# One case. The log ends in the testbench's count line, or in a FAIL line
# when the vectors or the simulation broke off.
$(READOUT_TEST_BUILD)/%/sim.log: tests/cases/%.json $(READOUT_TEST_BINARY) $(READOUT_TEST_MODEL)
	@rm -rf $(READOUT_TEST_BUILD)/$* && mkdir -p $(READOUT_TEST_BUILD)/$*
	@dir=$(READOUT_TEST_BUILD)/$*; \
	  if PYTHONPATH=model $(PYTHON) tb/unit/readout_vectors.py $< $$dir --corrupt > $$dir/vectors.log 2>&1; then \
	    $(READOUT_TEST_RUN) +crossings=$$dir/crossings.hex +expected=$$dir/expected.txt +actions=$$dir/actions.txt \
	      $$(cat $$dir/tb.args) > $@.run 2>&1; status=$$?; \
	    grep -q "^[0-9]* passed, [0-9]* failed$$" $@.run || echo "FAIL $* (simulation ended with status $$status)" >> $@.run; \
	  else cp $$dir/vectors.log $@.run; echo "FAIL $* (vectors)" >> $@.run; fi; \
	  mv $@.run $@
	@echo "$*: $$(grep -E '^(readout_unit_tb: [0-9]+ records|[0-9]+ passed|FAIL)' $@ | tr '\n' ' ')"

# A case listed in tests/known_failures.txt must fail, and any other must pass.
readout-unit-test: $(foreach c,$(READOUT_TEST_CASES),$(READOUT_TEST_BUILD)/$(c)/sim.log) readout-unit-negative
	@failed=0; for log in $(filter %.log,$^); do \
	  case=$$(basename $$(dirname $$log)); \
	  reason=$$(sed -n "s/^$$case  *//p" tests/known_failures.txt); \
	  if grep -q "^[0-9]* passed, 0 failed$$" $$log; then \
	    if [ -n "$$reason" ]; then failed=1; echo "readout-unit-test: $$case passes but is listed as a known failure"; fi; \
	  elif [ -n "$$reason" ]; then echo "readout-unit-test: known failure $$case: $$reason"; \
	  else failed=1; echo "readout-unit-test: FAIL $$log"; fi; done; \
	  test $$failed -eq 0 && echo "readout-unit-test: $(words $(READOUT_TEST_CASES)) cases judged"

# The overlapping-window case with one bit of one expected record flipped
# must fail on exactly that record.
readout-unit-negative: $(READOUT_TEST_BUILD)/readout_overlap/sim.log
	@dir=$(READOUT_TEST_BUILD)/readout_overlap; record=$$(cat $$dir/corrupted_record.txt); \
	  $(READOUT_TEST_RUN) +crossings=$$dir/crossings.hex +expected=$$dir/expected_bad.txt \
	    +actions=$$dir/actions.txt $$(cat $$dir/tb.args) > $$dir/negative.log 2>&1; \
	  grep -q "^FAIL record $$record does not match" $$dir/negative.log \
	  || { echo "readout-unit-negative: the corrupted record $$record was not caught"; tail -5 $$dir/negative.log; exit 1; }; \
	  echo "readout-unit-negative: corrupted record $$record caught"

# SECDED functions of the package against the plain definition of the code.
# The same testbench with one check bit of its reference flipped must fail.
# Verilator 5.046 with its wide-expression expansion gets the reduction XOR of
# the reference's 72-bit word wrong for 24 of the random words, against the
# package functions of the grouped syndrome, so the expansion is turned off
# here (-O0 agrees, and so does Icarus).
READOUT_SECDED_BINARY := $(READOUT_TEST_BUILD)/secded/readout_secded_tb

.PHONY: readout-secded-check
TEST_TARGETS += readout-secded-check

$(READOUT_SECDED_BINARY): tb/unit/readout_secded_tb.sv rtl/readout_pkg.sv mk/readout_test.mk
	@mkdir -p $(@D)
	verilator --binary -O1 -fno-expand -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module readout_secded_tb -Mdir $(@D) \
	  -o readout_secded_tb rtl/readout_pkg.sv tb/unit/readout_secded_tb.sv > $(@D)/verilator.log 2>&1 \
	  || { tail -20 $(@D)/verilator.log; exit 1; }

readout-secded-check: $(READOUT_SECDED_BINARY)
	@timeout 120 $< > $(<D)/good.log 2>&1; grep -q "^[0-9]* passed, 0 failed$$" $(<D)/good.log \
	  || { echo "readout-secded-check: FAIL"; tail -8 $(<D)/good.log; exit 1; }
	@timeout 120 $< +plant > $(<D)/planted.log 2>&1; grep -q "^[0-9]* passed, [1-9][0-9]* failed$$" $(<D)/planted.log \
	  || { echo "readout-secded-check: the planted reference error was not caught"; exit 1; }
	@echo "readout-secded-check: $$(grep passed $(<D)/good.log), planted reference error caught ($$(grep passed $(<D)/planted.log))"
