export PLATFORM = asap7
export DESIGN_NAME = hse_lane
export DESIGN_NICKNAME = hse_lane

export VERILOG_FILES = $(HSE_LANE_RTL)
export SDC_FILE = $(HSE_FLOW_SDC)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943
# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# CORNERS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Outline at 54% with macros, from the trial placement: 13,270 um2 of cells, 4,245 taps and 6,224 um2 of
# macros filled 50.8% of a 124.2 x 311.0 um core. The same total over 54% gives 120.4 x 301.3 um at
# 1:2.5. The plan's 87 x 218 um assumed 4,000 um2 of cells.
export DIE_AREA = 0 0 122.58 303.48
export CORE_AREA = 1.08 1.08 121.50 302.40
export FOOTPRINT_TCL = $(HSE_FLOW_DIR)/lane/pins.tcl
export POST_FLOORPLAN_TCL = $(HSE_FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(HSE_FLOW_DIR)/lane/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(HSE_FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(HSE_FLOW_DIR)/lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60
# Chains are stitched by location after a coarse placement, so the real placement sees the chain nets.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HSE_FLOW_DIR)/scripts/scan_stitch.tcl
# Setup is repaired before legalization, with long nets buffered every 100 um as at the top (see
# flow/top/config.mk for the spacing).
export POST_RESIZE_TCL = $(HSE_FLOW_DIR)/scripts/place_repair.tcl
export HSE_MAX_WIRE_LENGTH = 100

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HSE_FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
