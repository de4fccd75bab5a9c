SIGNOFF ?= signoff
PYTHON ?= python3
HSE_CORES ?= 8

.PHONY: ci model cases cases-check bench place early floorplan-check

ci: model cases-check bench place early floorplan-check

# MODEL AND CASES
model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

# FUNCTION
bench:
	$(SIGNOFF) run signoff/hse_top.toml --only lock,design,bench,mutants --out build/signoff/hse_top.function
	$(SIGNOFF) run signoff/hse_lane.toml --only lock,design --out build/signoff/hse_lane.function

# FLOW THROUGH PLACEMENT
place:
	$(MAKE) -f flow/flow.mk lane-place HSE_CORES=$(HSE_CORES)
	$(MAKE) -f flow/flow.mk top-netlist HSE_CORES=$(HSE_CORES)

early: place
	$(SIGNOFF) run signoff/hse_lane.toml --early build/lane/placed.odb
	$(SIGNOFF) run signoff/hse_top.toml --early build/top/results/asap7/hse_top/base/1_2_yosys.v

floorplan-check: place
	$(MAKE) -f flow/flow.mk lane-check
