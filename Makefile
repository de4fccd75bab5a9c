SIGNOFF ?= signoff
PYTHON ?= python3
HSE_CORES ?= 8

.PHONY: ci model cases cases-check formal formal-egress bench place early floorplan-check

ci: model cases-check formal bench place early floorplan-check

# MODEL AND CASES
model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

# PROOFS
formal:
	yosys -q -s formal/recirc_grant.ys

# The egress merge's side ring against the shifting queue it replaced (7d87ec5), cycle by cycle. Not in
# CI: induction does not finish, and the bounded task (7 steps from reset) takes about 20 minutes.
formal-egress:
	mkdir -p build/formal
	git show 7d87ec5:rtl/hse_egress_merge.sv > build/formal/hse_egress_merge_base.sv
	cd formal/egress_queue && sby -f -d ../../build/formal/egress_queue_deep egress_queue.sby deep

# FUNCTION
bench:
	$(SIGNOFF) run signoff/hse_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/hse_top.function
	$(SIGNOFF) run signoff/hse_lane.toml --only lock,design --out build/signoff/hse_lane.function

# FLOW THROUGH PLACEMENT
place:
	$(MAKE) -j1 -f flow/flow.mk lane-place HSE_CORES=$(HSE_CORES)
	$(MAKE) -j1 -f flow/flow.mk top-netlist HSE_CORES=$(HSE_CORES)

early: place
	$(SIGNOFF) run signoff/hse_lane.toml --early build/lane/placed.odb
	$(SIGNOFF) run signoff/hse_top.toml --early build/top/results/asap7/hse_top/base/1_2_yosys.v

floorplan-check: place
	$(MAKE) -j1 -f flow/flow.mk lane-check
	$(MAKE) -j1 -f flow/flow.mk lane-chains LANE_VIEW_SOURCE=3_place LANE_VIEW_AFTER=place HSE_CORES=$(HSE_CORES)

# FULL REBUILD AND SIGN-OFF
# Every level from a clean checkout to GDS, then the command and the project's own checks. Each
# step runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_STEPS = lane-layout signoff-lane top-layout signoff-top own-checks
LANE_OUT = build/signoff/hse_lane
TOP_OUT = build/signoff/hse_top
LANE_RESULTS = build/lane/results/asap7/hse_lane/base
TOP_RESULTS = build/top/results/asap7/hse_top/base

.PHONY: signoff $(SIGNOFF_STEPS) handoff

signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "make signoff: failed steps:$$failed"; exit 1; fi

lane-layout:
	$(MAKE) -f flow/flow.mk lane-final lane-views lane-chains HSE_CORES=$(HSE_CORES)

signoff-lane:
	$(SIGNOFF) run signoff/hse_lane.toml --out $(LANE_OUT)

top-layout:
	$(MAKE) -f flow/flow.mk top-final top-chains HSE_CORES=$(HSE_CORES)

signoff-top:
	$(SIGNOFF) run signoff/hse_top.toml --out $(TOP_OUT)

own-checks:
	@failed=""; \
	$(PYTHON) scripts/check_slvt.py $(LANE_OUT)/layout/final.v --top hse_lane || failed="$$failed slvt_lane"; \
	$(PYTHON) scripts/check_slvt.py $(TOP_OUT)/layout/final.v --top hse_top --skip hse_lane || failed="$$failed slvt_top"; \
	$(PYTHON) scripts/check_floorplan.py lane --odb $(LANE_RESULTS)/6_final.odb --config flow/lane/config.mk \
	  --limits signoff/hse_lane.limits.toml || failed="$$failed floorplan_lane"; \
	$(PYTHON) scripts/check_floorplan.py top --odb $(TOP_RESULTS)/6_final.odb --config flow/top/config.mk \
	  --limits signoff/hse_top.limits.toml || failed="$$failed floorplan_top"; \
	$(PYTHON) scripts/flat_timing.py --top-dir $(TOP_OUT) --lane-dir $(LANE_OUT) --out build/signoff/flat \
	  || failed="$$failed flat_timing"; \
	$(PYTHON) scripts/chain_sim.py --level lane --netlist $(LANE_OUT)/layout/final.v \
	  --chains $(LANE_RESULTS)/hse_lane_chains.json || failed="$$failed chain_lane"; \
	$(PYTHON) scripts/chain_sim.py --level top --netlist $(TOP_OUT)/layout/final.v --lane-netlist $(LANE_OUT)/layout/final.v \
	  --chains $(TOP_RESULTS)/hse_top_chains.json --lane-chains $(LANE_RESULTS)/hse_lane_chains.json \
	  || failed="$$failed chain_top"; \
	$(PYTHON) scripts/bist_sim.py --level top --netlist $(TOP_OUT)/layout/final.v \
	  --lane-netlist $(LANE_OUT)/layout/final.v || failed="$$failed bist"; \
	$(PYTHON) scripts/reset_sim.py --level lane --netlist $(LANE_OUT)/layout/final.v \
	  || failed="$$failed four_state_lane"; \
	$(PYTHON) scripts/reset_sim.py --level top --netlist $(TOP_OUT)/layout/final.v \
	  --lane-netlist $(LANE_OUT)/layout/final.v || failed="$$failed four_state"; \
	$(PYTHON) scripts/shift_drop.py --config signoff/hse_lane.toml --odb $(LANE_RESULTS)/6_final.odb \
	  --feed pins --out build/signoff/shift_drop/hse_lane || failed="$$failed shift_drop_lane"; \
	$(PYTHON) scripts/shift_drop.py --config signoff/hse_top.toml --odb $(TOP_RESULTS)/6_final.odb \
	  --feed bumps --lib $(LANE_RESULTS)/hse_lane_slow.lib \
	  --block-power hse_lane=build/signoff/shift_drop/hse_lane/shift_drop.json --out build/signoff/shift_drop/hse_top \
	  || failed="$$failed shift_drop_top"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, from the sign-off runs' own netlists and
# parasitics. The SDC is each sign-off mode written flat for the slow and fast corner, with the port
# delays as numbers. The flow's own constraints stay out of the hand-off.
HANDOFF_SDC = $(foreach mode,func shift capture bist,$(foreach corner,SS FF,$(1)_$(mode)_$(corner).sdc))

handoff:
	$(MAKE) -f flow/flow.mk lane-flat-sdc top-views top-flat-sdc HSE_CORES=$(HSE_CORES) \
	  LANE_FLAT_SDC_PARASITICS=$(abspath $(LANE_OUT))/parasitics TOP_FLAT_SDC_PARASITICS=$(abspath $(TOP_OUT))/parasitics \
	  TOP_VIEW_PARASITICS=$(abspath $(TOP_OUT))/parasitics
	rm -rf build/handoff/hse_lane build/handoff/hse_top
	mkdir -p build/handoff/hse_lane build/handoff/hse_top
	cp $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/hse_lane.lef $(LANE_RESULTS)/hse_lane_slow.lib \
	  $(LANE_RESULTS)/hse_lane_fast.lib $(LANE_RESULTS)/hse_lane_chains.json build/handoff/hse_lane/
	cp $(LANE_OUT)/layout/final.v build/handoff/hse_lane/hse_lane.v
	for corner in SS FF TT; do cp $(LANE_OUT)/parasitics/$$corner.spef build/handoff/hse_lane/hse_lane_$$corner.spef; done
	cp $(call HANDOFF_SDC,$(LANE_RESULTS)/hse_lane) build/handoff/hse_lane/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/hse_top.lef $(TOP_RESULTS)/hse_top_slow.lib \
	  $(TOP_RESULTS)/hse_top_fast.lib $(TOP_RESULTS)/hse_top_chains.json build/handoff/hse_top/
	cp $(TOP_OUT)/layout/final.v build/handoff/hse_top/hse_top.v
	for corner in SS FF TT; do cp $(TOP_OUT)/parasitics/$$corner.spef build/handoff/hse_top/hse_top_$$corner.spef; done
	cp $(call HANDOFF_SDC,$(TOP_RESULTS)/hse_top) build/handoff/hse_top/
