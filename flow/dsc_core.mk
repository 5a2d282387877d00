# TOP SOURCES
# The lane stays a black box at the top, so its RTL only gives the ports.
CORE_RTL = $(sort $(wildcard rtl/*/*_pkg.sv)) \
  $(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv) $(LANE_RTL) $(wildcard rtl/spine/*.sv)))
CORE_FUNC_SDC = constraints/dsc_core_func.sdc
CORE_SHIFT_SDC = constraints/dsc_core_shift.sdc
CORE_FLOW_SDC = constraints/dsc_core_flow.sdc

# LANE ABSTRACT
CORE_LANE_ABSTRACT ?= $(LANE_BUILD)/abstract
CORE_LANE_LEF = $(CURDIR)/$(CORE_LANE_ABSTRACT)/dsc_lane.lef
CORE_LANE_LIB_SLOW = $(CURDIR)/$(CORE_LANE_ABSTRACT)/dsc_lane_slow.lib
CORE_LANE_LIB_FAST = $(CURDIR)/$(CORE_LANE_ABSTRACT)/dsc_lane_fast.lib
CORE_LANE_GDS = $(CURDIR)/$(LANE_BUILD)/final/dsc_lane.gds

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
  CORE_LANE_GDS=$(CORE_LANE_GDS) \
  CORE_DIE_AREA='$(CORE_DIE_AREA)' CORE_CORE_AREA='$(CORE_CORE_AREA)' \
  LAYOUT_TOOL_SETTINGS=$(LAYOUT_TOOL_SETTINGS)

# STAGE KEYS
CORE_LANE_VIEWS = $(CORE_LANE_LEF) $(CORE_LANE_LIB_SLOW) $(CORE_LANE_LIB_FAST)
CORE_KEY_SYNTH := $(call stage_key,core-synth,$(CORE_RTL) $(CORE_FUNC_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
  $(wildcard $(CORE_LANE_VIEWS)),$(CORE_DONT_USE) $(CORE_LEAK_PRICE) $(ASAP7_SS_LIBS) $(CORE_MACRO_LIBS))
CORE_KEY_FLOORPLAN := $(call stage_key,$(CORE_KEY_SYNTH),$(CORE_CONFIG) $(CORE_FLOW_SDC) flow/dsc_core/pixel_pins.txt \
  flow/scripts/core_floorplan.tcl flow/scripts/core_scan_swap.tcl flow/scripts/core_macros.tcl flow/scripts/core_pins.tcl \
  flow/scripts/core_pdn.tcl,$(CORE_DIE_AREA))
CORE_KEY_PLACE := $(call stage_key,$(CORE_KEY_FLOORPLAN),flow/scripts/core_place.tcl flow/scripts/core_scan_stitch.tcl \
  flow/scripts/core_report.tcl $(LAYOUT_TOOL_SETTINGS),)

CORE_STAMP_SYNTH = $(CORE_STAMPS)/synth.$(CORE_KEY_SYNTH)
CORE_STAMP_FLOORPLAN = $(CORE_STAMPS)/floorplan.$(CORE_KEY_FLOORPLAN)
CORE_STAMP_PLACE = $(CORE_STAMPS)/place.$(CORE_KEY_PLACE)

# A stage that runs clears its own stamps and those of every later stage.
CORE_STAGES = synth floorplan place cts route final

define core_stage_begin
	@mkdir -p $(CORE_STAMPS)
	@later=0; for stage in $(CORE_STAGES); do \
	  if [ $$stage = $(1) ]; then later=1; fi; \
	  if [ $$later = 1 ]; then rm -f $(CORE_STAMPS)/$$stage.*; fi; \
	done
endef

.PHONY: core-synth core-floorplan core-place core-cts core-route core-final core-picture core-check core-pin-order \
  core-congestion core-sources core-sources-check core-early core-flat-timing core-flat-timing-fault core-clean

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
	rm -rf $(CORE_WORK) && mkdir -p $(CORE_RESULTS)
	cp $(CORE_NETLIST) $(CORE_RESULTS)/1_2_yosys.v
	cp $(CORE_FLOW_SDC) $(CORE_RESULTS)/1_2_yosys.sdc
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

# CLOCK TREE
# The same buffers as the lane's tree. The skew bound keeps the port registers near the mean arrival.
CORE_CLOCK_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
CORE_CLOCK_SKEW ?= 30
CORE_TREE_FLOW = $(CORE_FLOW) CTS_ARGS='$(call pnr_cts_args,$(CORE_CLOCK_BUFFERS),$(CORE_CLOCK_SKEW))'

CORE_KEY_CTS := $(call stage_key,$(CORE_KEY_PLACE),flow/scripts/core_pre_cts.tcl flow/scripts/core_post_cts.tcl \
  flow/scripts/core_port_clock.tcl flow/scripts/core_scan_stitch.tcl,$(CORE_CLOCK_BUFFERS) \
  $(CORE_CLOCK_SKEW) $(call pnr_cts_args,,))
CORE_STAMP_CTS = $(CORE_STAMPS)/cts.$(CORE_KEY_CTS)

core-cts: $(CORE_STAMP_CTS)

$(CORE_STAMP_CTS): | $(CORE_STAMP_PLACE)
	$(call core_stage_begin,cts)
	$(CORE_TREE_FLOW) do-4_1_cts do-4_cts
	touch $@

# ROUTING
# Global route with repair, detailed route with antenna repair, a hold ECO on the routed top, then fill cells
# in every row. The global-route estimate of the clock wires reads the leaves 10 to 20 ps later than the
# extracted top, so hold repair at global route takes only gross misses, and the ECO mends the rest on
# extracted parasitics (run core-route-4). A second repair then takes the paths from lane outputs to
# CORE_LANE_HOLD_EXTRA more, since the lane's fast view reads those paths about 12 ps longer than the
# flat timing of both levels does (run core-route-5); the other paths into the same registers keep the
# usual margin (run core-route-6).
CORE_ROUTE_HOLD_MARGIN ?= -30
CORE_ECO_HOLD_MARGIN ?= 6
CORE_LANE_HOLD_EXTRA ?= 12
CORE_KEY_ROUTE := $(call stage_key,$(CORE_KEY_CTS),flow/scripts/core_global_route.tcl $(TOOLS_DIR)/route_hold_eco.tcl \
  flow/scripts/core_lane_hold.tcl,$(CORE_ROUTE_HOLD_MARGIN) $(CORE_ECO_HOLD_MARGIN) $(CORE_LANE_HOLD_EXTRA))
CORE_STAMP_ROUTE = $(CORE_STAMPS)/route.$(CORE_KEY_ROUTE)

core-route: $(CORE_STAMP_ROUTE)

$(CORE_STAMP_ROUTE): | $(CORE_STAMP_CTS)
	$(call core_stage_begin,route)
	$(CORE_FLOW) HOLD_SLACK_MARGIN=$(CORE_ROUTE_HOLD_MARGIN) do-5_1_grt do-5_2_route
	CORE_ECO_HOLD_MARGIN=$(CORE_ECO_HOLD_MARGIN) CORE_ECO_CONSTRAINTS=$(CURDIR)/flow/scripts/core_lane_hold.tcl \
	  CORE_LANE_HOLD_EXTRA=$(CORE_LANE_HOLD_EXTRA) $(CORE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(TOOLS_DIR)/route_hold_eco.tcl \
	  > $(CORE_LOGS)/5_2_hold_eco.log 2>&1 || { tail -20 $(CORE_LOGS)/5_2_hold_eco.log; exit 1; }
	grep -E '^worst slack|RCX-0911' $(CORE_LOGS)/5_2_hold_eco.log
	$(CORE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# FINAL TOP
# The final database, DEF, netlist, merged GDS and extracted parasitics go to build/dsc_core/final, where
# sign-off reads them, with timing at both corners and the clock tree's skew and latency. The scan shift
# check reads the final netlist from the placement folder.
CORE_FINAL = $(CORE_BUILD)/final
CORE_KEY_FINAL := $(call stage_key,$(CORE_KEY_ROUTE),flow/scripts/core_export.tcl,)
CORE_STAMP_FINAL = $(CORE_STAMPS)/final.$(CORE_KEY_FINAL)

$(CORE_STAMP_FINAL): | $(CORE_STAMP_ROUTE)
	$(call core_stage_begin,final)
	$(CORE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	rm -rf $(CORE_FINAL) && mkdir -p $(CORE_FINAL)
	for view in odb def v gds sdc; do cp $(CORE_RESULTS)/6_final.$$view $(CORE_FINAL)/dsc_core.$$view; done
	CORE_EXPORT=$(CURDIR)/$(CORE_FINAL) $(CORE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/core_export.tcl \
	  > $(CORE_FINAL)/export.log 2>&1 || { tail -30 $(CORE_FINAL)/export.log; exit 1; }
	mkdir -p $(CORE_PLACED) && cp $(CORE_FINAL)/dsc_core.v $(CORE_PLACED)/dsc_core.v
	cat $(CORE_FINAL)/timing.txt
	touch $@

$(CORE_PICTURES)/final.png: $(CORE_STAMP_FINAL) flow/scripts/core_image.tcl
	mkdir -p $(CORE_PICTURES)
	LAYOUT_LEFS='$(CORE_LEFS)' LAYOUT_DEF=$(CORE_FINAL)/dsc_core.def LAYOUT_PNG=$(CURDIR)/$@ \
	  $(LANE_IMAGE_RUN) flow/scripts/core_image.tcl > $(CORE_PICTURES)/final.log 2>&1 \
	  || { tail -20 $(CORE_PICTURES)/final.log; exit 1; }
	test -s $@

core-final: $(CORE_STAMP_FINAL) $(CORE_PICTURES)/final.png
	@$(call pnr_log_check,$(CORE_LOGS)/[456]_*.log $(CORE_FINAL)/export.log) \
	  || { echo 'core-final: a constraint matched nothing, or a step failed'; exit 1; }
	@test -s $(CORE_FINAL)/dsc_core.gds || { echo 'core-final: no merged GDS'; exit 1; }
	@test -f $(CORE_FINAL)/untimed.txt && ! grep -H . $(CORE_FINAL)/untimed.txt \
	  || { echo 'core-final: the constraints leave paths or ports untimed'; exit 1; }

# FLAT TIMING
# Both levels' final netlists as sign-off exported them, the lane's under each lane instance, on sign-off's
# extracted parasitics, in both modes at both corners, one OpenSTA session each (the layout tool, with one
# corner loaded, reads the lane's adder chains slower than sign-off: tools/README.rst). Any negative slack,
# missing file, unannotated net or unconstrained endpoint fails it.
FLAT_BUILD = $(CORE_BUILD)/flat
FLAT_LANE_RUN ?= build/signoff/dsc_lane
FLAT_CORE_RUN ?= build/signoff/dsc_core
FLAT_LANE_NETLIST ?= $(FLAT_LANE_RUN)/layout/final.v
FLAT_CORE_NETLIST ?= $(FLAT_CORE_RUN)/layout/final.v
FLAT_RUN ?= sta -no_init -no_splash -threads $(FLOW_THREADS) -exit
ASAP7_FF_LIBS = $(subst _SS_,_FF_,$(ASAP7_SS_LIBS))
FLAT_SRAM_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
# The clock gate's combinational arcs carry a 'when' condition, with which OpenSTA passes no clock edge
# through a gate whose enable or test enable is held at 1, as scan_en is in shift mode. Sign-off times
# gated registers with that condition left out of those arcs; the flat timing reads build copies of the
# sequential libraries without it, and the other libraries as they are.
FLAT_LIBERTY = $(FLAT_BUILD)/liberty
flat_seq = $(FLAT_LIBERTY)/$(notdir $(1))
flat_lib_list = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(call flat_seq,$(lib)),$(lib)))
flat_libs = $(call flat_lib_list,$(if $(filter slow,$(1)),$(ASAP7_SS_LIBS),$(ASAP7_FF_LIBS))) $(FLAT_SRAM_LIBS)
define flat_liberty
	mkdir -p $(FLAT_LIBERTY)
	for lib in $(foreach lib,$(ASAP7_SS_LIBS) $(ASAP7_FF_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))); do \
	  awk '{ if ($$0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && prev ~ /timing_type : combinational/) sub(/when : .*/, ""); print; prev = $$0 }' \
	    $$lib > $(FLAT_LIBERTY)/$$(basename $$lib); \
	  test $$(grep -c 'when : "(ENA)' $(FLAT_LIBERTY)/$$(basename $$lib)) -lt $$(grep -c 'when : "(ENA)' $$lib) \
	    || { echo "core-flat-timing: no clock-gate arc condition removed in $$lib"; exit 1; }; \
	done
endef

core-flat-timing:
	rm -rf $(FLAT_BUILD) && mkdir -p $(FLAT_BUILD)
	$(flat_liberty)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  rc=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
	  libs=$$(if [ $$corner = slow ]; then echo '$(call flat_libs,slow)'; else echo '$(call flat_libs,fast)'; fi); \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/dsc_core_$$mode.sdc FLAT_LIBS="$$libs" \
	  FLAT_CORE_NETLIST=$(FLAT_CORE_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  FLAT_CORE_SPEF=$(FLAT_CORE_RUN)/parasitics/$$rc.spef FLAT_LANE_SPEF=$(FLAT_LANE_RUN)/parasitics/$$rc.spef \
	    $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h -E '^FLAT (TIMING|CLOCK)' $(FLAT_BUILD)/$${mode}_$$corner.log || { tail -5 $(FLAT_BUILD)/$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status

# The same script on one corner with a port-register limit of 1 ps, which it must fail.
core-flat-timing-fault:
	mkdir -p $(FLAT_BUILD)
	$(flat_liberty)
	@if FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$(CORE_FUNC_SDC) FLAT_LIBS='$(call flat_libs,slow)' FLAT_PORT_SKEW_LIMIT=1 \
	  FLAT_CORE_NETLIST=$(FLAT_CORE_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  FLAT_CORE_SPEF=$(FLAT_CORE_RUN)/parasitics/SS.spef FLAT_LANE_SPEF=$(FLAT_LANE_RUN)/parasitics/SS.spef \
	  $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_BUILD)/fault.log 2>&1; then \
	  grep -h '^FLAT' $(FLAT_BUILD)/fault.log; echo 'core-flat-timing-fault: a 1 ps limit passed'; exit 1; \
	elif ! grep -q 'FLAT TIMING FAIL func slow: a port register of the lane boundary' $(FLAT_BUILD)/fault.log; then \
	  tail -5 $(FLAT_BUILD)/fault.log; echo 'core-flat-timing-fault: failed, but not on the port registers'; exit 1; \
	else grep -h '^FLAT TIMING FAIL' $(FLAT_BUILD)/fault.log; echo 'core-flat-timing-fault: failed, as it must'; fi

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
# Feed points for the static IR analysis: every M9 strap under each bump of the assumed array. The result is
# committed as signoff/dsc_core.sources.toml, which the sign-off configuration includes.
core-sources: $(CORE_STAMP_PLACE)
	LAYOUT_ODB=$(CORE_RESULTS)/3_place.odb SOURCES_TOML=$(CURDIR)/$(CORE_PLACED)/power_sources.toml \
	  $(PNR_RUN) flow/scripts/core_sources.tcl > $(CORE_PLACED)/sources.log 2>&1 || { tail -20 $(CORE_PLACED)/sources.log; exit 1; }
	tail -3 $(CORE_PLACED)/sources.log
	{ echo '# Generated by make core-sources from the placed top; edit the bump array in flow/scripts/core_sources.tcl.'; \
	  cat $(CORE_PLACED)/power_sources.toml; } > signoff/dsc_core.sources.toml

# The committed source points must match the placed top: a new outline moves the straps.
CORE_SOURCES_FILE ?= signoff/dsc_core.sources.toml
core-sources-check: $(CORE_STAMP_PLACE)
	LAYOUT_ODB=$(CORE_RESULTS)/3_place.odb SOURCES_TOML=$(CURDIR)/$(CORE_PLACED)/power_sources.toml \
	  $(PNR_RUN) flow/scripts/core_sources.tcl > $(CORE_PLACED)/sources.log 2>&1 || { tail -20 $(CORE_PLACED)/sources.log; exit 1; }
	test -s $(CORE_SOURCES_FILE) || { echo 'core-sources-check: no file $(CORE_SOURCES_FILE)'; exit 1; }
	tail -n +2 $(CORE_SOURCES_FILE) | cmp -s - $(CORE_PLACED)/power_sources.toml \
	  || { echo 'core-sources-check: $(CORE_SOURCES_FILE) is out of date; run make core-sources and commit it'; exit 1; }

# EARLY SIGN-OFF
core-early: $(CORE_STAMP_SYNTH)
	signoff run signoff/dsc_core.toml --early $(CORE_SYNTH)/dsc_core.v --out $(CORE_BUILD)/early -j $(FLOW_THREADS)

core-clean:
	rm -rf $(CORE_STAMPS) $(CORE_SYNTH) $(CORE_WORK) $(CORE_PLACED) $(CORE_PICTURES) $(CORE_BUILD)/early
