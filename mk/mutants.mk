# Planted faults: every row of the table must be caught by its check

.PHONY: mutants
TEST_TARGETS += mutants

mutants:
	$(PYTHON) scripts/mutate.py run --table tests/mutations/table.csv --work $(BUILD)/mutants --timeout 3000
