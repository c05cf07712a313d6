# Reference model and test cases

PYTHON ?= python3

# Regenerate every case in tests/cases
cases:
	$(PYTHON) gen_cases.py

# Find each estimate's least slack before its bracket decision, at every segment length
slack:
	$(PYTHON) estimate_slack.py --jobs 4
.PHONY: slack

# Check the model and the generator
test:
	$(PYTHON) test_model.py

.PHONY: cases test
