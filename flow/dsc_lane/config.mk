export LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME = dsc_lane
export DESIGN_NICKNAME = dsc_lane
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(LANE_NETLIST)
export SDC_FILE = $(LANE_FLOW_DIR)/../constraints/dsc_lane_flow.sdc

# LIBRARIES
# Low Vt first: it gives the flops, clock buffers, ties, taps and fill.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export DIE_AREA = $(LANE_DIE_AREA)
export CORE_AREA = $(LANE_CORE_AREA)
export FOOTPRINT_TCL = $(LANE_FLOW_DIR)/scripts/lane_pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/scripts/lane_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/scripts/lane_macros.tcl
export POST_MACRO_PLACE_TCL = $(LANE_FLOW_DIR)/scripts/lane_regions.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LANE_FLOW_DIR)/scripts/lane_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/scripts/lane_eco_reserve.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/scripts/lane_global_place_post.tcl

# CLOCK TREE
# Timing repair after the tree runs in the POST_CTS hook, once the
# constraints have been read again against the built tree.
export LANE_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/scripts/lane_pre_cts.tcl
export POST_CTS_TCL = $(LANE_FLOW_DIR)/scripts/lane_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired to 10 ps, because flat timing of the whole core reads hold
# inside a lane a few picoseconds worse than the lane alone.
export HOLD_SLACK_MARGIN = 10

# FINAL
# The SRAM model has no layout, so the merged GDS holds it as an empty cell.
export GDS_ALLOW_EMPTY = fakeram_256x64
