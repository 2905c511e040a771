# Testbench vectors

PYTHON ?= python3
CASES_DIR := tests/cases
CASES_CHECK_DIR := build/verif/cases-check

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)

cases-check:
	rm -rf $(CASES_CHECK_DIR)
	$(PYTHON) model/gen_cases.py --out $(CASES_CHECK_DIR)
	diff -r $(CASES_DIR) $(CASES_CHECK_DIR)
	@echo "cases match the reference model"

model-test:
	$(PYTHON) -m pytest -q tests/unit
