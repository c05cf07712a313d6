# Reference model and test cases

PYTHON ?= python3

# Regenerate every case in tests/cases
cases:
	$(PYTHON) gen_cases.py

.PHONY: cases
