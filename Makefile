SIGNOFF ?= signoff
PYTHON ?= python3
LEVELS := hse_lane hse_top

.PHONY: ci model cases-check bench mutants place early floorplan-check signoff clean

ci: model cases-check bench place early floorplan-check

# MODEL AND CASES
model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases-check:
	$(PYTHON) model/make_cases.py --check

cases:
	$(PYTHON) model/make_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run signoff/hse_top.toml --only lock,design,bench,mutants
	$(SIGNOFF) run signoff/hse_lane.toml --only lock,design,bench

-include flow/flow.mk
