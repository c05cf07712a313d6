# Reference model and test cases

PYTHON ?= python3

# Regenerate every case in tests/cases
cases:
	$(PYTHON) gen_cases.py

# Check the model and the generator
test:
	$(PYTHON) test_model.py

.PHONY: cases test
