CORE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CORE_SCRIPTS = $(CORE_ROOT)/flow/scripts

# DESIGN
export DESIGN_NAME = dsc_core
export DESIGN_NICKNAME = dsc_core
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(CORE_NETLIST)
export VERILOG_FILES = $(CORE_NETLIST)
export SDC_FILE = $(CORE_ROOT)/constraints/dsc_core_flow.sdc

# LIBRARIES
# The lane is a hardened macro with one view a corner. The sequencer store has a typical view only,
# which serves both corners.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(CORE_LANE_LEF) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(CORE_LANE_LIB_SLOW) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CORE_LANE_LIB_SLOW) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CORE_LANE_LIB_FAST) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# FLOORPLAN
# Four lanes in two rows around the spine, with one channel of at most 12 um between the rows. The make
# fragment derives the outline from the lane's.
export DIE_AREA = $(CORE_DIE_AREA)
export CORE_AREA = $(CORE_CORE_AREA)
export POST_FLOORPLAN_TCL = $(CORE_SCRIPTS)/core_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CORE_SCRIPTS)/core_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# POWER GRID AND PINS
# Pins go in after the grid, so that none starts against a strap of its own layer.
export PDN_TCL = $(CORE_SCRIPTS)/core_pdn.tcl
export POST_PDN_TCL = $(CORE_SCRIPTS)/core_pins.tcl
export PIXEL_PIN_ORDER = $(CORE_ROOT)/flow/dsc_core/pixel_pins.txt

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(CORE_SCRIPTS)/core_place.tcl
export POST_GLOBAL_PLACE_TCL = $(CORE_SCRIPTS)/core_scan_stitch.tcl
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement keeps none of its own repairs; placement repair and the later stages add what the
# limits and paths need (run core-route-4).
export GPL_KEEP_OVERFLOW = 0
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The tree balances the lanes' clock pins by the insertion delay of their views, so the spine's registers
# beside each lane are clocked with the lane's own port registers. Timing repair after the tree runs in the
# POST_CTS hook, once the constraints have been read again against the built tree.
export CORE_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(CORE_SCRIPTS)/core_pre_cts.tcl
export POST_CTS_TCL = $(CORE_SCRIPTS)/core_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CORE_INPUT_AHEAD ?= 36
export CORE_INPUT_AHEAD_MOST ?= 46
export CORE_INPUT_SETUP_KEEP ?= 180
# An input register group takes a tap of its branch only while the tap's driver stands no more than this
# (um) further from the group's leaf buffer than the leaf's own parent does: about the spine's width, so
# groups in the spine may take any tap of the spine's tree and the pixel mouth's groups taps at the mouth
# (run core-route-6).
export CORE_INPUT_TAP_REACH ?= 50
export CORE_LANE_LATE ?= 18

# Hold is repaired to 5 ps after the tree. The placement estimate reads the deep leaves later than the
# extracted top, and the routed ECO closes what is left.
export HOLD_SLACK_MARGIN = 5

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(CORE_SCRIPTS)/core_global_route.tcl

# ROUTING LAYERS
# Signals and the clock stay on M7 and below. M8 and M9 carry only the power mesh.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# FINAL
# The lanes' GDS comes from the final lane. Neither SRAM model has a layout, so both stay empty cells.
export ADDITIONAL_GDS = $(CORE_LANE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(CORE_SCRIPTS)/core_power_rc.tcl
