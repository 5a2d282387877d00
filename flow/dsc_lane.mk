# LANE SOURCES
LANE_RTL_DIR ?= rtl/lane
LANE_RTL = rtl/common/dsc_clock_gate.sv rtl/common/dsc_sync.sv rtl/common/dsc_sram_256x64.sv \
  $(sort $(wildcard $(LANE_RTL_DIR)/*_pkg.sv)) \
  $(sort $(filter-out %_pkg.sv,$(wildcard $(LANE_RTL_DIR)/*.sv)))
LANE_PARAMS ?= QUEUE_DEPTH=4
LANE_FUNC_SDC = constraints/dsc_lane_func.sdc
LANE_FLOW_SDC = constraints/dsc_lane_flow.sdc

# LANE OUTLINE
# Derived in the floorplan notes: about twice as wide as tall, and 53% used
# once routed. The core keeps 1.08 um (20 sites, 4 rows) from the west, east
# and south die edges. It reaches the north edge, where the SRAM row stands,
# so that no thin strip of tracks above the SRAMs invites routes that it
# cannot hold.
LANE_WIDTH ?= 172.8
LANE_HEIGHT ?= 88.56
LANE_MARGIN = 1.08
LANE_DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
LANE_CORE_AREA = $(LANE_MARGIN) $(LANE_MARGIN) $(shell echo '$(LANE_WIDTH) - $(LANE_MARGIN)' | bc) $(LANE_HEIGHT)

# LIBRARIES
# Setup is timed at SS; synthesis reads the LVT and SLVT SS views, cells
# first (they set the units), the SRAM last.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS = $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
LANE_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# DFFHQx4 has Q and no scan twin, and the set/reset flop has no scan twin
# either; every other flop must map to DFFHQN, which the floorplan swaps to
# SDFH.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# A leakage weight of 0.04 on the leakiest twin keeps SLVT under 5% of cells.
LANE_LEAK_PRICE ?= 0.04

# BUILD FOLDERS
LANE_BUILD = build/dsc_lane
LANE_STAMPS = $(LANE_BUILD)/stamps
LANE_SYNTH = $(LANE_BUILD)/synth
LANE_NETLIST = $(CURDIR)/$(LANE_SYNTH)/dsc_lane.v
LANE_WORK = $(CURDIR)/$(LANE_BUILD)/flow
LANE_RESULTS = $(LANE_WORK)/results/asap7/dsc_lane/base
LANE_LOGS = $(LANE_WORK)/logs/asap7/dsc_lane/base
LANE_PLACED = $(LANE_BUILD)/place
LANE_CONFIG = $(CURDIR)/flow/dsc_lane/config.mk

LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(LANE_DONT_USE)' \
  LANE_NETLIST=$(LANE_NETLIST) LANE_DIE_AREA='$(LANE_DIE_AREA)' LANE_CORE_AREA='$(LANE_CORE_AREA)'

# STAGE KEYS
# A stage is redone when the content of its inputs changes, not their dates:
# each key hashes the stage's own files and settings and the key of the stage
# before, and the stamp file carries the key in its name.
stage_key = $(firstword $(shell { echo '$(1)'; echo '$(3)'; cat $(2) /dev/null; } | sha256sum))

LANE_KEY_SYNTH := $(call stage_key,synth,$(LANE_RTL) $(LANE_FUNC_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(LANE_PARAMS) $(LANE_DONT_USE) $(LANE_LEAK_PRICE) $(ASAP7_SS_LIBS) $(LANE_MACRO_LIBS))
LANE_KEY_FLOORPLAN := $(call stage_key,$(LANE_KEY_SYNTH),$(LANE_FLOW_SDC) $(LANE_CONFIG) flow/scripts/lane_pins.tcl flow/scripts/lane_scan_swap.tcl,$(LANE_DIE_AREA) $(LANE_CORE_AREA))
LANE_KEY_MACROS := $(call stage_key,$(LANE_KEY_FLOORPLAN),flow/scripts/lane_macros.tcl flow/scripts/lane_regions.tcl,)
LANE_KEY_GRID := $(call stage_key,$(LANE_KEY_MACROS),flow/scripts/lane_pdn.tcl,)
LANE_KEY_PLACE := $(call stage_key,$(LANE_KEY_GRID),flow/scripts/lane_eco_reserve.tcl flow/scripts/lane_global_place_post.tcl flow/scripts/lane_port_buffers.tcl flow/scripts/lane_spares.tcl flow/scripts/lane_scan_stitch.tcl flow/scripts/lane_export.tcl,)

LANE_STAMP_SYNTH = $(LANE_STAMPS)/synth.$(LANE_KEY_SYNTH)
LANE_STAMP_FLOORPLAN = $(LANE_STAMPS)/floorplan.$(LANE_KEY_FLOORPLAN)
LANE_STAMP_MACROS = $(LANE_STAMPS)/macros.$(LANE_KEY_MACROS)
LANE_STAMP_GRID = $(LANE_STAMPS)/grid.$(LANE_KEY_GRID)
LANE_STAMP_PLACE = $(LANE_STAMPS)/place.$(LANE_KEY_PLACE)

# A stage that runs clears its own stamps and those of every later stage,
# whose results it is about to overwrite.
LANE_STAGES = synth floorplan macros grid place cts route final

define stage_begin
	@mkdir -p $(LANE_STAMPS)
	@later=0; for stage in $(LANE_STAGES); do \
	  if [ $$stage = $(1) ]; then later=1; fi; \
	  if [ $$later = 1 ]; then rm -f $(LANE_STAMPS)/$$stage.*; fi; \
	done
endef

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-check lane-equiv lane-early lane-abstract lane-ci lane-clean

# SYNTHESIS
# Synthesis reads a copy of the RTL, which the equivalence check takes as its
# reference too, so both see the same text.
LANE_RTL_SNAPSHOT = $(addprefix $(LANE_SYNTH)/rtl/,$(LANE_RTL))

lane-synth: $(LANE_STAMP_SYNTH)

$(LANE_STAMP_SYNTH):
	$(call stage_begin,synth)
	rm -rf $(LANE_SYNTH) && mkdir -p $(LANE_SYNTH)/rtl
	cp --parents $(LANE_RTL) $(LANE_SYNTH)/rtl
	SYNTH_TOP=dsc_lane SYNTH_FILES='$(LANE_RTL_SNAPSHOT)' SYNTH_PARAMS='$(LANE_PARAMS)' \
	SYNTH_SDC=$(LANE_FUNC_SDC) SYNTH_LIBS='$(ASAP7_SS_LIBS) $(LANE_MACRO_LIBS)' \
	SYNTH_DONT_USE='$(LANE_DONT_USE)' SYNTH_LEAK_PRICE=$(LANE_LEAK_PRICE) \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_OUT=$(LANE_SYNTH) \
	$(SYNTH_RUN) > $(LANE_SYNTH)/synth.log 2>&1 || { tail -20 $(LANE_SYNTH)/synth.log; exit 1; }
	$(call synth_log_check,$(LANE_SYNTH)/synth.log)
	touch $@

# FLOORPLAN
# Outline, pins and the scan flop swap.
$(LANE_STAMP_FLOORPLAN): | $(LANE_STAMP_SYNTH)
	$(call stage_begin,floorplan)
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_FLOW_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth do-2_1_floorplan
	touch $@

# SRAM row, keep-outs and unit regions, then taps.
$(LANE_STAMP_MACROS): | $(LANE_STAMP_FLOORPLAN)
	$(call stage_begin,macros)
	$(LANE_FLOW) do-2_2_floorplan_macro do-2_3_floorplan_tapcell
	touch $@

# Power grid.
$(LANE_STAMP_GRID): | $(LANE_STAMP_MACROS)
	$(call stage_begin,grid)
	$(LANE_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

lane-floorplan: $(LANE_STAMP_GRID)

# PLACEMENT
# Global placement with the ECO reserve, chain stitching, repair and legal
# placement, then a DEF and a netlist of the placed lane.
$(LANE_STAMP_PLACE): | $(LANE_STAMP_GRID)
	$(call stage_begin,place)
	$(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	rm -rf $(LANE_PLACED) && mkdir -p $(LANE_PLACED)
	LANE_EXPORT_STAGE=3_place LANE_EXPORT=$(LANE_PLACED) \
	  $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_export.tcl > $(LANE_PLACED)/export.log 2>&1 \
	  || { tail -30 $(LANE_PLACED)/export.log; exit 1; }
	test -s $(LANE_PLACED)/dsc_lane.def && test -s $(LANE_PLACED)/dsc_lane.v
	cat $(LANE_PLACED)/timing.txt
	touch $@

lane-place: $(LANE_STAMP_PLACE)
	@$(call pnr_log_check,$(LANE_LOGS)/[123]_*.log $(LANE_PLACED)/export.log) \
	  || { echo 'lane-place: a constraint matched nothing, or a step failed'; exit 1; }
	@! grep -H 'Warning' $(LANE_PLACED)/setup_check.txt \
	  || { echo 'lane-place: the constraints leave paths or ports untimed'; exit 1; }

# CLOCK TREE
# The tree is built from the buffers below with its skew bounded, because
# the tree builder otherwise trades skew for slack and the port registers
# must stay near the mean arrival.
LANE_CLOCK_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
LANE_CLOCK_SKEW ?= 40
LANE_TREE_FLOW = $(LANE_FLOW) CTS_ARGS='$(call pnr_cts_args,$(LANE_CLOCK_BUFFERS),$(LANE_CLOCK_SKEW))'

LANE_KEY_CTS := $(call stage_key,$(LANE_KEY_PLACE),flow/scripts/lane_pre_cts.tcl flow/scripts/lane_post_cts.tcl flow/scripts/lane_scan_stitch.tcl flow/scripts/lane_port_buffers.tcl,$(LANE_CLOCK_BUFFERS) $(LANE_CLOCK_SKEW) $(call pnr_cts_args,,))
LANE_STAMP_CTS = $(LANE_STAMPS)/cts.$(LANE_KEY_CTS)

$(LANE_STAMP_CTS): | $(LANE_STAMP_PLACE)
	$(call stage_begin,cts)
	$(LANE_TREE_FLOW) do-4_1_cts do-4_cts
	touch $@

lane-cts: $(LANE_STAMP_CTS)

# ROUTING
# Global route with repair, detailed route with antenna repair, then fill
# cells in every row. LANE_ROUTE_SLEW_REPAIR=1 (the late change's lane only)
# repairs the slew and load limits once more between global and detailed
# routing; left empty, it leaves the stage and its key as signed off.
LANE_ROUTE_SLEW_REPAIR ?=
LANE_ROUTE_HOOK = $(if $(LANE_ROUTE_SLEW_REPAIR),flow/scripts/lane_route_slew.tcl)
LANE_KEY_ROUTE := $(call stage_key,$(LANE_KEY_CTS),$(LANE_ROUTE_HOOK),)
LANE_STAMP_ROUTE = $(LANE_STAMPS)/route.$(LANE_KEY_ROUTE)

$(LANE_STAMP_ROUTE): | $(LANE_STAMP_CTS)
	$(call stage_begin,route)
	$(LANE_FLOW) $(if $(LANE_ROUTE_HOOK),PRE_DETAIL_ROUTE_TCL=$(CURDIR)/$(LANE_ROUTE_HOOK)) \
	  do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

lane-route: $(LANE_STAMP_ROUTE)

# FINAL LANE
# The final database, DEF, netlist and merged GDS go to build/dsc_lane/final,
# where sign-off reads them, with timing on extracted parasitics at every
# corner, the cell and Vt figures and the clock tree's skew and latency.
LANE_FINAL = $(LANE_BUILD)/final
LANE_PICTURES = $(LANE_BUILD)/pictures
LANE_IMAGE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
LANE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

LANE_KEY_FINAL := $(call stage_key,$(LANE_KEY_ROUTE),flow/scripts/lane_export.tcl,)
LANE_STAMP_FINAL = $(LANE_STAMPS)/final.$(LANE_KEY_FINAL)

$(LANE_STAMP_FINAL): | $(LANE_STAMP_ROUTE)
	$(call stage_begin,final)
	$(LANE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	rm -rf $(LANE_FINAL) && mkdir -p $(LANE_FINAL)
	for view in odb def v gds sdc; do cp $(LANE_RESULTS)/6_final.$$view $(LANE_FINAL)/dsc_lane.$$view; done
	LANE_EXPORT_STAGE=6_final LANE_EXPORT=$(CURDIR)/$(LANE_FINAL) \
	  $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_export.tcl > $(LANE_FINAL)/export.log 2>&1 \
	  || { tail -30 $(LANE_FINAL)/export.log; exit 1; }
	cat $(LANE_FINAL)/timing.txt $(LANE_FINAL)/stats.txt $(LANE_FINAL)/clock.txt
	touch $@

$(LANE_PICTURES)/final.png: $(LANE_STAMP_FINAL) flow/scripts/lane_image.tcl
	mkdir -p $(LANE_PICTURES)
	LAYOUT_LEFS='$(LANE_LEFS)' LAYOUT_DEF=$(LANE_FINAL)/dsc_lane.def LAYOUT_PNG=$(CURDIR)/$@ \
	  $(LANE_IMAGE_RUN) flow/scripts/lane_image.tcl > $(LANE_PICTURES)/final.log 2>&1 \
	  || { tail -20 $(LANE_PICTURES)/final.log; exit 1; }
	test -s $@

lane-final: $(LANE_STAMP_FINAL) $(LANE_PICTURES)/final.png
	@$(call pnr_log_check,$(LANE_LOGS)/[456]_*.log $(LANE_FINAL)/export.log) \
	  || { echo 'lane-final: a constraint matched nothing, or a step failed'; exit 1; }
	@test -s $(LANE_FINAL)/dsc_lane.gds || { echo 'lane-final: no merged GDS'; exit 1; }
	@! grep -H 'Warning' $(LANE_FINAL)/setup_check.txt \
	  || { echo 'lane-final: the constraints leave paths or ports untimed'; exit 1; }

# FLOORPLAN AND SCAN CHECK
lane-check: lane-place
	LANE_DEF=$(LANE_PLACED)/dsc_lane.def LANE_CONFIG=$(LANE_CONFIG) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) scripts/check_lane_floorplan.tcl

# EQUIVALENCE
# The placed netlist against the RTL in functional mode: scan_en held low and
# the scan outputs, which the RTL ties low, left out of both.
lane-equiv: lane-place
	$(call equiv_check,$(LANE_BUILD)/equiv,dsc_lane,$(LANE_RTL_SNAPSHOT),$(LANE_PARAMS),scan_out,$(LANE_PLACED)/dsc_lane_functional.v,$(ASAP7_SS_LIBS) $(LANE_MACRO_LIBS),$(LANE_SYNTH)/stages,scan_en: 0)

# ABSTRACT FOR THE TOP
# LEF and one Liberty view per corner, each corner in a session of its own.
# The placed lane (3_place) gives views with an ideal clock, 4_cts gives them
# with the lane's tree latency; both come from the layout tool on estimated
# wires. The final lane (6_final) gives them on its extracted parasitics: the
# layout tool writes the LEF, and OpenROAD writes the three Liberty views from
# the final DEF (flow/scripts/lane_views.tcl), since it times the lane as
# sign-off does.
LANE_ABSTRACT = $(LANE_BUILD)/abstract
LANE_ABSTRACT_STAGE ?= 3_place
LANE_ABSTRACT_NEEDS = $(or $(if $(filter 3_place,$(LANE_ABSTRACT_STAGE)),lane-place),$(if $(filter 4_cts,$(LANE_ABSTRACT_STAGE)),lane-cts),$(if $(filter 6_final,$(LANE_ABSTRACT_STAGE)),lane-final),$(error LANE_ABSTRACT_STAGE must be 3_place, 4_cts or 6_final))
LANE_VIEW_RUN ?= openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
LANE_VIEW_LIBS_slow = $(ASAP7_SS_LIBS) $(LANE_MACRO_LIBS)
LANE_VIEW_LIBS_typ = $(subst _SS_,_TT_,$(ASAP7_SS_LIBS)) $(LANE_MACRO_LIBS)
LANE_VIEW_LIBS_fast = $(subst _SS_,_FF_,$(ASAP7_SS_LIBS)) $(LANE_MACRO_LIBS)

lane-abstract: $(LANE_ABSTRACT_NEEDS)
	rm -rf $(LANE_ABSTRACT) && mkdir -p $(LANE_ABSTRACT)
	grep -v set_driving_cell $(LANE_FUNC_SDC) > $(LANE_ABSTRACT)/dsc_lane_views.sdc
ifeq ($(LANE_ABSTRACT_STAGE),6_final)
	LANE_RESULTS=$(LANE_RESULTS) LANE_ABSTRACT=$(LANE_ABSTRACT) LANE_VIEW_SDC=$(LANE_ABSTRACT)/dsc_lane_views.sdc \
	LANE_ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) LANE_VIEW_SPEF=$(CURDIR)/$(LANE_FINAL)/dsc_lane.spef LANE_VIEW_LIBERTY=0 \
	  $(LANE_FLOW) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_abstract.tcl \
	  > $(LANE_ABSTRACT)/lef.log 2>&1 || { tail -20 $(LANE_ABSTRACT)/lef.log; exit 1; }
	for corner in slow typ fast; do \
	  case $$corner in slow) libs='$(LANE_VIEW_LIBS_slow)';; typ) libs='$(LANE_VIEW_LIBS_typ)';; fast) libs='$(LANE_VIEW_LIBS_fast)';; esac; \
	  VIEW_LEFS='$(LANE_LEFS)' VIEW_DEF=$(LANE_FINAL)/dsc_lane.def VIEW_LIBS="$$libs" VIEW_SPEF=$(LANE_FINAL)/dsc_lane.spef \
	  VIEW_SDC=$(LANE_ABSTRACT)/dsc_lane_views.sdc VIEW_OUT=$(LANE_ABSTRACT)/dsc_lane_$$corner.lib VIEW_LIBRARY=dsc_lane_$$corner \
	    $(LANE_VIEW_RUN) flow/scripts/lane_views.tcl > $(LANE_ABSTRACT)/$$corner.log 2>&1; \
	  grep -q '^LANE VIEW written' $(LANE_ABSTRACT)/$$corner.log || { tail -20 $(LANE_ABSTRACT)/$$corner.log; exit 1; }; \
	  grep -H 'period_min' $(LANE_ABSTRACT)/$$corner.log; \
	done
else
	for corner in slow typ fast; do \
	  LANE_RESULTS=$(LANE_RESULTS) LANE_ABSTRACT=$(LANE_ABSTRACT) LANE_VIEW_SDC=$(LANE_ABSTRACT)/dsc_lane_views.sdc \
	  LANE_ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) LANE_VIEW_SPEF=$(CURDIR)/$(LANE_FINAL)/dsc_lane.spef \
	    $(LANE_FLOW) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_abstract.tcl \
	    > $(LANE_ABSTRACT)/$$corner.log 2>&1; \
	  test -s $(LANE_ABSTRACT)/dsc_lane_$$corner.lib || { tail -20 $(LANE_ABSTRACT)/$$corner.log; exit 1; }; \
	done
endif
	test -s $(LANE_ABSTRACT)/dsc_lane.lef
	ls -l $(LANE_ABSTRACT)

# EARLY SIGN-OFF
# Constraints and taps of the placed lane in every mode and corner.
lane-early: lane-place
	signoff run signoff/dsc_lane.toml --early $(LANE_PLACED)/dsc_lane.def --out $(LANE_BUILD)/early -j $(FLOW_THREADS)

# CONTINUOUS INTEGRATION
lane-ci: lane-place lane-check lane-equiv lane-early

lane-clean:
	rm -rf $(LANE_BUILD)
