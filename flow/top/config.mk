export PLATFORM = asap7
export DESIGN_NAME = hse_top
export DESIGN_NICKNAME = hse_top

export VERILOG_FILES = $(HSE_TOP_RTL)
export SDC_FILE = $(HSE_FLOW_SDC)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# The lane is a hardened block: synthesis keeps it as a box with its ports, and its views give it
# a body from the floorplan on. Its RTL is read only for the ports, and that needs the SRAM's cell.
export SYNTH_BLACKBOXES = hse_lane

# CORNERS
# The lane's abstract and its timing views at both corners.
export ADDITIONAL_LEFS = $(if $(HSE_LANE_VIEWS),$(HSE_LANE_VIEWS)/hse_lane.lef)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(if $(HSE_LANE_VIEWS),$(HSE_LANE_VIEWS)/hse_lane_slow.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(if $(HSE_LANE_VIEWS),$(HSE_LANE_VIEWS)/hse_lane_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(if $(HSE_LANE_VIEWS),$(HSE_LANE_VIEWS)/hse_lane_fast.lib)

# FLOORPLAN
# A 3.5:1 strip of 425.52 um: a south band of 69.12 um, the lane row and a north band of 52.92 um.
# The south band is set by the egress merge's cell area rather than by the wires that cross it. The
# north band holds the ingress, dispatcher, broadcast and recirculation FIFO as well as the buses
# that cross it, and at 35.64 um it overflowed in global routing (run r15). The lane row is centred
# on the strip, and the west block takes what is left west of it.
export DIE_AREA = 0 0 1489.32 425.52
export CORE_AREA = 2.16 2.16 1487.16 423.36
export HSE_SOUTH_BAND = 69.12
export HSE_NORTH_BAND = 52.92
export FOOTPRINT_TCL = $(HSE_FLOW_DIR)/top/pins.tcl
export POST_FLOORPLAN_TCL = $(HSE_FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(HSE_FLOW_DIR)/top/lanes.tcl
export HSE_LANE_HALO = 2.16
export MACRO_ROWS_HALO_X = $(HSE_LANE_HALO)
export MACRO_ROWS_HALO_Y = $(HSE_LANE_HALO)
export TAPCELL_TCL = $(HSE_FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(HSE_FLOW_DIR)/top/pdn.tcl
export POST_PDN_TCL = $(HSE_FLOW_DIR)/top/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global routing gets M8 at no capacity, so that M7 over the lanes keeps its tracks (see the script).
export FASTROUTE_TCL = $(HSE_FLOW_DIR)/top/fastroute.tcl

# PLACEMENT
# The placer packs cells up to this density where their nets pull them together. At 0.60 the egress
# merge's root and the recirculation FIFO filled 53 to 72% of their bins after repair, and the
# detailed route did not converge on M2 to M4 there, while bins of at most 30% routed clean (run
# r37). The top's cells need 9% of the free area.
export PLACE_DENSITY = 0.35
# Timing-driven placement stops in its rebuffering of the scan_en port net (RSZ-2008, wire step
# options empty), whose 15,000 loads span the strip. The top is placed by wirelength, and the
# resizer step repairs the nets after it.
export GPL_TIMING_DRIVEN = 0
# The lanes block M1 to M6, and the placer's congestion estimate spreads every net that spans a lane
# over the lane's outline, where it reads as overflow whatever the placement. Its inflation rounds
# then never settle (seven rounds in 70 minutes), so the bands are judged by global routing.
export GPL_ROUTABILITY_DRIVEN = 0
# With the default step (1.05) the placer diverged near its overflow target (0.11 at iteration
# 340) and went back to iteration 88, whose cells still sat in heaps on the lanes' edges at 0.98
# overflow, and the legalizer then ran for hours. A smaller step converges, and a divergence now
# stops the run instead of handing on the early snapshot.
export MAX_PLACE_STEP_COEF = 1.02
export GLOBAL_PLACEMENT_ARGS = -disable_revert_if_diverge
# Cells that the placer or repair_design leaves inside a lane are moved out before legalization.
export PRE_DETAIL_PLACE_TCL = $(HSE_FLOW_DIR)/top/evict.tcl
# Port buffers return to their pins, and nets that span the strip with hundreds of loads (scan_en)
# get a buffer tree, before repair_design.
export PRE_RESIZE_TCL = $(HSE_FLOW_DIR)/top/resize.tcl
# Long nets are buffered again every 100 um and setup is repaired before legalization. With the
# estimate's wire (32.3 ohm and 0.173 fF a micron) and about 25 ps in a repeater besides its load, a
# segment's delay per micron is least near sqrt(2 x 25 / (32.3 x 0.173e-3)) = 95 um. On r29's placement
# 100 um and the setup repair gave -54.4 ps, 160 um gave -71.2 ps (runs/r30_top.rst).
export POST_RESIZE_TCL = $(HSE_FLOW_DIR)/scripts/place_repair.tcl
export HSE_MAX_WIRE_LENGTH = 100
# Chains are stitched by location after a coarse placement; each lane chain counts by the lane's own
# chain file.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HSE_FLOW_DIR)/scripts/scan_stitch.tcl
export HSE_LANE_CHAINS = $(HSE_LANE_VIEWS)/hse_lane_chains.json

# CLOCK TREE
# The core clock's trunk is laid by our own script, and the tree builder only joins each tap to its
# registers.
export PRE_CTS_TCL = $(HSE_FLOW_DIR)/top/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HSE_FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# The post-tree setup repair takes the worst tenth of the violating endpoints, skips the last pass
# over all of them and is capped by -max_iterations. Unbounded on r11's tree it took the recirculation
# FIFO from -604 to -332 ps in 850 moves and then held at -315 ps (the paths left are bound by wire,
# not by sizing); with the cap it ended at -314 ps after 1,600 moves in 12 minutes.
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP = 1
export HSE_SETUP_REPAIR_ARGS = -max_iterations 800
# Hold is not repaired at the top. In run r27 the repair after the tree put in 14,294 buffers and
# left -350.1 ps; setup stood at -514.8 ps (TNS -72.6 ns) after the setup repair and at -1,051.0 ps
# (TNS -1,169.2 ns) in the stage's final report, after the hold repair, the buffer moves and
# legalization. Which paths lost the setup was not analysed yet.
export HSE_HOLD_REPAIR = 0
# The repair's buffers that land in the channel rows restored for the tree are moved to the bands.
export HSE_POST_REPAIR_TCL = $(HSE_FLOW_DIR)/top/evict.tcl

# GLOBAL ROUTE
# The stock repair after global routing would repair hold as well (see HSE_HOLD_REPAIR), so it is
# off. The global route stage's own hook (given by flow/flow.mk) reports the global routes and
# repairs nothing.
export SKIP_INCREMENTAL_REPAIR = 1
# Layer assignment weighs each layer's resistance, so that long nets take the upper layers. On run
# r30's tree database the recirculation bus's crossing to its FIFO was a 119 fF net of 1.24 ns
# without it, and the global routes read -822.89 ps before repair; with it they read -547.89 ps.
export ENABLE_RESISTANCE_AWARE = 1

# FINISH
export PRE_FINAL_REPORT_TCL = $(HSE_FLOW_DIR)/top/final_report.tcl
# The lanes' layout is merged into the top's GDS.
export ADDITIONAL_GDS = $(if $(HSE_LANE_VIEWS),$(HSE_LANE_VIEWS)/6_final.gds)
