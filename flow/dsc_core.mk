# TOP SOURCES
# The lane stays a black box at the top, so its RTL only gives the ports.
CORE_RTL = $(sort $(wildcard rtl/*/*_pkg.sv)) \
  $(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv) $(LANE_RTL) $(wildcard rtl/spine/*.sv)))
CORE_FUNC_SDC = constraints/dsc_core_func.sdc
CORE_SHIFT_SDC = constraints/dsc_core_shift.sdc

# LANE ABSTRACT
CORE_LANE_ABSTRACT ?= $(LANE_BUILD)/abstract
CORE_LANE_LEF = $(CURDIR)/$(CORE_LANE_ABSTRACT)/dsc_lane.lef
CORE_LANE_LIB_SLOW = $(CURDIR)/$(CORE_LANE_ABSTRACT)/dsc_lane_slow.lib
CORE_LANE_LIB_FAST = $(CURDIR)/$(CORE_LANE_ABSTRACT)/dsc_lane_fast.lib

# OUTLINE
# Two lanes and the spine across, two lanes and the channel up, inside a margin for the pins. The lane size
# comes from the abstract that the top reads. The spine is 816 sites and the channel 44 rows; the floorplan
# notes derive both.
CORE_LANE_SIZE = $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(CORE_LANE_LEF) 2> /dev/null)
CORE_SPINE = 44.064
CORE_CHANNEL = 11.88
CORE_MARGIN_X = 4.104
CORE_MARGIN_Y = 2.16
CORE_CORE_WIDTH = $(shell echo '2 * $(word 1,$(CORE_LANE_SIZE)) + $(CORE_SPINE)' | bc)
CORE_CORE_HEIGHT = $(shell echo '2 * $(word 2,$(CORE_LANE_SIZE)) + $(CORE_CHANNEL)' | bc)
CORE_DIE_AREA = 0 0 $(shell echo '$(CORE_CORE_WIDTH) + 2 * $(CORE_MARGIN_X)' | bc) \
  $(shell echo '$(CORE_CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)' | bc)
CORE_CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo '$(CORE_CORE_WIDTH) + $(CORE_MARGIN_X)' | bc) \
  $(shell echo '$(CORE_CORE_HEIGHT) + $(CORE_MARGIN_Y)' | bc)

# LIBRARIES
# The same cells and Vt weight as the lane, with the lane's slow view and the SRAM last.
CORE_MACRO_LIBS = $(CORE_LANE_LIB_SLOW) $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
CORE_DONT_USE = $(LANE_DONT_USE)
CORE_LEAK_PRICE ?= $(LANE_LEAK_PRICE)

# BUILD FOLDERS
CORE_BUILD = build/dsc_core
CORE_STAMPS = $(CORE_BUILD)/stamps
CORE_SYNTH = $(CORE_BUILD)/synth
CORE_NETLIST = $(CURDIR)/$(CORE_SYNTH)/dsc_core.v
CORE_WORK = $(CURDIR)/$(CORE_BUILD)/flow
CORE_RESULTS = $(CORE_WORK)/results/asap7/dsc_core/base
CORE_LOGS = $(CORE_WORK)/logs/asap7/dsc_core/base
CORE_PLACED = $(CORE_BUILD)/place
CORE_PICTURES = $(CORE_BUILD)/pictures
CORE_CONFIG = $(CURDIR)/flow/dsc_core/config.mk

CORE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CORE_CONFIG) WORK_HOME=$(CORE_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(CORE_DONT_USE)' CORE_NETLIST=$(CORE_NETLIST) \
  CORE_LANE_LEF=$(CORE_LANE_LEF) CORE_LANE_LIB_SLOW=$(CORE_LANE_LIB_SLOW) CORE_LANE_LIB_FAST=$(CORE_LANE_LIB_FAST) \
  CORE_DIE_AREA='$(CORE_DIE_AREA)' CORE_CORE_AREA='$(CORE_CORE_AREA)'

# STAGE KEYS
CORE_LANE_VIEWS = $(CORE_LANE_LEF) $(CORE_LANE_LIB_SLOW) $(CORE_LANE_LIB_FAST)
CORE_KEY_SYNTH := $(call stage_key,core-synth,$(CORE_RTL) $(CORE_FUNC_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
  $(wildcard $(CORE_LANE_VIEWS)),$(CORE_DONT_USE) $(CORE_LEAK_PRICE) $(ASAP7_SS_LIBS) $(CORE_MACRO_LIBS))
CORE_KEY_FLOORPLAN := $(call stage_key,$(CORE_KEY_SYNTH),$(CORE_CONFIG) flow/dsc_core.mk flow/dsc_core/pixel_pins.txt \
  flow/scripts/core_floorplan.tcl flow/scripts/core_macros.tcl flow/scripts/core_pins.tcl flow/scripts/core_pdn.tcl,$(CORE_DIE_AREA))
CORE_KEY_PLACE := $(call stage_key,$(CORE_KEY_FLOORPLAN),flow/scripts/core_place.tcl flow/scripts/core_report.tcl,)

CORE_STAMP_SYNTH = $(CORE_STAMPS)/synth.$(CORE_KEY_SYNTH)
CORE_STAMP_FLOORPLAN = $(CORE_STAMPS)/floorplan.$(CORE_KEY_FLOORPLAN)
CORE_STAMP_PLACE = $(CORE_STAMPS)/place.$(CORE_KEY_PLACE)

define core_stage_begin
	@mkdir -p $(CORE_STAMPS)
	@rm -f $(CORE_STAMPS)/$(1).*
endef

.PHONY: core-synth core-floorplan core-place core-picture core-check core-pin-order core-congestion core-sources core-early core-clean

# LANE VIEWS
$(CURDIR)/$(LANE_BUILD)/abstract/%:
	$(MAKE) --no-print-directory lane-abstract

# SYNTHESIS
core-synth: $(CORE_STAMP_SYNTH)

$(CORE_STAMP_SYNTH): | $(CORE_LANE_VIEWS)
	$(call core_stage_begin,synth)
	rm -rf $(CORE_SYNTH) && mkdir -p $(CORE_SYNTH)
	SYNTH_TOP=dsc_core SYNTH_FILES='$(CORE_RTL)' SYNTH_BLACKBOXES=dsc_lane \
	SYNTH_SDC=$(CORE_FUNC_SDC) SYNTH_LIBS='$(ASAP7_SS_LIBS) $(CORE_MACRO_LIBS)' \
	SYNTH_DONT_USE='$(CORE_DONT_USE)' SYNTH_LEAK_PRICE=$(CORE_LEAK_PRICE) \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_OUT=$(CORE_SYNTH) \
	$(SYNTH_RUN) > $(CORE_SYNTH)/synth.log 2>&1 || { tail -20 $(CORE_SYNTH)/synth.log; exit 1; }
	$(call synth_log_check,$(CORE_SYNTH)/synth.log)
	touch $@

# FLOORPLAN
# Outline check, lanes and sequencer store, pins, taps and the power grid.
core-floorplan: $(CORE_STAMP_FLOORPLAN)

$(CORE_STAMP_FLOORPLAN): | $(CORE_STAMP_SYNTH)
	$(call core_stage_begin,floorplan)
	$(call core_stage_begin,place)
	rm -rf $(CORE_WORK) && mkdir -p $(CORE_RESULTS)
	cp $(CORE_NETLIST) $(CORE_RESULTS)/1_2_yosys.v
	cp $(CORE_FUNC_SDC) $(CORE_RESULTS)/1_2_yosys.sdc
	$(CORE_FLOW) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

# PLACEMENT
# Fences for the lane port registers and the pixel stages, global placement, repair and legal placement,
# then the placed DEF and the timing at both corners.
core-place: $(CORE_STAMP_PLACE)
	@$(call pnr_log_check,$(CORE_LOGS)/[123]_*.log) \
	  || { echo 'core-place: a constraint matched nothing, or a step failed'; exit 1; }

$(CORE_STAMP_PLACE): | $(CORE_STAMP_FLOORPLAN)
	$(call core_stage_begin,place)
	$(CORE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	rm -rf $(CORE_PLACED) && mkdir -p $(CORE_PLACED)
	LAYOUT_ODB=$(CORE_RESULTS)/3_place.odb LAYOUT_DEF=$(CURDIR)/$(CORE_PLACED)/dsc_core.def \
	  $(PNR_RUN) flow/scripts/core_def.tcl > $(CORE_PLACED)/def.log 2>&1 || { tail -20 $(CORE_PLACED)/def.log; exit 1; }
	REPORT_STAGE=3_place $(CORE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/core_report.tcl \
	  > $(CORE_PLACED)/timing.txt 2>&1 || { tail -30 $(CORE_PLACED)/timing.txt; exit 1; }
	grep -E '^(worst slack|tns|cells)' $(CORE_PLACED)/timing.txt
	touch $@

# PICTURE
# The same picture tool as the lane's.
core-picture: $(CORE_STAMP_PLACE)
	mkdir -p $(CORE_PICTURES)
	LAYOUT_LEFS='$(CORE_LEFS)' LAYOUT_DEF=$(CORE_PLACED)/dsc_core.def LAYOUT_PNG=$(CURDIR)/$(CORE_PICTURES)/dsc_core_placed.png \
	  $(LANE_IMAGE_RUN) flow/scripts/core_image.tcl > $(CORE_PICTURES)/image.log 2>&1 || { tail -20 $(CORE_PICTURES)/image.log; exit 1; }
	test -s $(CORE_PICTURES)/dsc_core_placed.png

CORE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(CORE_LANE_LEF)

# FLOORPLAN CHECK
# Lane corners and orientations, the channel, the sequencer store and the pin edges of the placed top.
core-check: $(CORE_STAMP_PLACE)
	tclsh flow/scripts/core_check.tcl $(CORE_PLACED)/dsc_core.def $(CORE_LANE_LEF) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

# PIXEL PIN ORDER
# The placed pins of the pixel-tile bus against the committed order.
core-pin-order: $(CORE_STAMP_PLACE)
	tclsh flow/scripts/core_pin_order.tcl $(CORE_PLACED)/dsc_core.def flow/dsc_core/pixel_pins.txt

# CONGESTION
# A trial global route of the placed top, for its congestion report.
core-congestion: $(CORE_STAMP_PLACE)
	CONGESTION_REPORT=$(CURDIR)/$(CORE_PLACED)/congestion.rpt $(CORE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/core_congestion.tcl \
	  > $(CORE_PLACED)/congestion.log 2>&1 || { tail -20 $(CORE_PLACED)/congestion.log; exit 1; }
	grep -E 'GRT-(0096|9010|9011)|^Total' $(CORE_PLACED)/congestion.log

# BUMP SOURCES
# Feed points for the static IR analysis: every M9 strap under each bump of the assumed array.
core-sources: $(CORE_STAMP_PLACE)
	LAYOUT_ODB=$(CORE_RESULTS)/3_place.odb SOURCES_TOML=$(CURDIR)/$(CORE_PLACED)/power_sources.toml \
	  $(PNR_RUN) flow/scripts/core_sources.tcl > $(CORE_PLACED)/sources.log 2>&1 || { tail -20 $(CORE_PLACED)/sources.log; exit 1; }
	tail -3 $(CORE_PLACED)/sources.log

# EARLY SIGN-OFF
core-early: $(CORE_STAMP_SYNTH)
	signoff run signoff/dsc_core.toml --early $(CORE_SYNTH)/dsc_core.v --out $(CORE_BUILD)/early -j $(FLOW_THREADS)

core-clean:
	rm -rf $(CORE_STAMPS) $(CORE_SYNTH) $(CORE_WORK) $(CORE_PLACED) $(CORE_PICTURES) $(CORE_BUILD)/early
