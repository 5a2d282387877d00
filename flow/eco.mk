# ECO SYNTHESIS
# The patched lane RTL from the late change's source copy, with the script and settings of
# lane-synth. A copy of the RTL goes with the netlist, as for the lane, so that the equivalence
# check reads the text that synthesis read.
ECO_SYNTH = build/eco/synth
ECO_NETLIST = $(ECO_SYNTH)/dsc_lane.v
ECO_RTL_SNAPSHOT = $(addprefix $(ECO_SYNTH)/rtl/,$(LANE_RTL))
# The key follows the lane RTL and the parts of the patches that change rtl/, so that a
# change of the tests or the model alone leaves the netlist and the layout as they are.
ECO_RTL_KEY := $(firstword $(shell { cat $(LANE_RTL); awk '/^\+\+\+ / { keep = ($$2 ~ /^b\/rtl\//) } keep' $(ECO_PATCHES) /dev/null; } | sha256sum))
ECO_KEY_SYNTH := $(call stage_key,eco-synth $(ECO_RTL_KEY),$(LANE_FUNC_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(LANE_PARAMS) $(LANE_DONT_USE) $(LANE_LEAK_PRICE) $(ASAP7_SS_LIBS) $(LANE_MACRO_LIBS))
ECO_STAMP_SYNTH = $(ECO_SYNTH)/.key.$(ECO_KEY_SYNTH)

.PHONY: eco-synth eco-borders eco-group lane-eco lane-eco-picture lane-eco-replace eco-faults lane-eco-patch core-eco core-eco-merge eco-read-grant eco-flat-timing eco-checks

eco-synth: $(ECO_STAMP_SYNTH)

# The patched source must hold the lane files that lane-synth reads, and no others.
$(ECO_STAMP_SYNTH): | $(ECO_SOURCE_STAMP)
	test "$$(cd $(ECO_SOURCE) && ls $(LANE_RTL_DIR)/*.sv | sort)" = "$$(ls $(LANE_RTL_DIR)/*.sv | sort)" \
	  || { echo 'eco-synth: the patched source has other lane files than $(LANE_RTL_DIR)'; exit 1; }
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)/rtl
	cd $(ECO_SOURCE) && cp --parents $(LANE_RTL) $(CURDIR)/$(ECO_SYNTH)/rtl
	SYNTH_TOP=dsc_lane SYNTH_FILES='$(ECO_RTL_SNAPSHOT)' SYNTH_PARAMS='$(LANE_PARAMS)' \
	SYNTH_SDC=$(LANE_FUNC_SDC) SYNTH_LIBS='$(ASAP7_SS_LIBS) $(LANE_MACRO_LIBS)' \
	SYNTH_DONT_USE='$(LANE_DONT_USE)' SYNTH_LEAK_PRICE=$(LANE_LEAK_PRICE) \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_OUT=$(ECO_SYNTH) \
	$(SYNTH_RUN) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	$(call synth_log_check,$(ECO_SYNTH)/synth.log)
	test -s $(ECO_NETLIST) && test -s $(ECO_SYNTH)/registers.tsv
	touch $@

# LANE ECO BY PATCH
# Kept for the record, outside make signoff: its route does not close (run lane-eco-1).
# The late change on the signed-off lane database (build/dsc_lane/final), which is only read:
# the patch script finds the endpoints that the change moves and builds their patched cones,
# proved against the patched synthesis; the layout script applies it, places the new cells
# with every other cell held, routes the changed nets and repairs only new paths. The lane's
# own final steps and export then give the DEF, netlist, GDS, SPEF and timing, and its view
# scripts the abstract, whose pins must match the signed-off LEF.
include $(TOOLS_DIR)/eco.mk

PATCH_ECO_BUILD = build/dsc_lane_eco_patch
PATCH_ECO_STAMPS = $(PATCH_ECO_BUILD)/stamps
PATCH_ECO_PATCH = $(PATCH_ECO_BUILD)/patch
PATCH_ECO_FINAL = $(PATCH_ECO_BUILD)/final
PATCH_ECO_ABSTRACT = $(PATCH_ECO_BUILD)/abstract
PATCH_ECO_WORK = $(CURDIR)/$(PATCH_ECO_BUILD)/flow
PATCH_ECO_RESULTS = $(PATCH_ECO_WORK)/results/asap7/dsc_lane/eco
PATCH_ECO_LOGS = $(PATCH_ECO_WORK)/logs/asap7/dsc_lane/eco
PATCH_ECO_FLOW = $(LANE_FLOW) WORK_HOME=$(PATCH_ECO_WORK) FLOW_VARIANT=eco
# Placement and routing of the new cells. The change copies about 1,800 gates, most of them
# into the channel mouths, where the SRAM pin wires already fill the tracks: spread at half
# density and padded 4 sites a side, they route once every signal net takes a new global
# route (the changed nets alone left thousands of violations there).
PATCH_ECO_DENSITY ?= 0.5
PATCH_ECO_PADDING ?= 4
PATCH_ECO_REROUTE ?= signal
PATCH_ECO_SCRIPTS = scripts/eco_patch.py scripts/netlist.py flow/scripts/eco_dump.tcl flow/scripts/eco_lane.tcl \
  flow/scripts/eco_functional.tcl flow/scripts/lane_export.tcl flow/scripts/lane_abstract.tcl flow/scripts/lane_views.tcl \
  $(TOOLS_DIR)/eco.mk $(TOOLS_DIR)/eco_points.sh flow/eco.mk

# The stage follows the patched synthesis and the content of the signed-off lane, as the top
# follows the lane's views: a key of the lane's own stages would rebuild the signed-off lane
# whenever a flow setting changes after sign-off. Where the lane is missing, as in a clean
# checkout, lane-final builds it.
PATCH_ECO_START_FILES = $(LANE_FINAL)/dsc_lane.v $(LANE_FINAL)/dsc_lane.def $(LANE_SYNTH)/dsc_lane.v $(LANE_SYNTH)/registers.tsv
PATCH_ECO_KEY := $(call stage_key,$(ECO_KEY_SYNTH),$(PATCH_ECO_SCRIPTS) $(wildcard $(PATCH_ECO_START_FILES)),$(LANE_LEFS) $(PATCH_ECO_DENSITY) $(PATCH_ECO_PADDING) $(PATCH_ECO_REROUTE))
PATCH_ECO_STAMP = $(PATCH_ECO_STAMPS)/eco.$(PATCH_ECO_KEY)

lane-eco-patch: $(PATCH_ECO_STAMP)

$(CURDIR)/$(LANE_FINAL)/dsc_lane.odb:
	$(MAKE) --no-print-directory lane-final

$(PATCH_ECO_STAMP): | $(ECO_STAMP_SYNTH) $(CURDIR)/$(LANE_FINAL)/dsc_lane.odb
	rm -rf $(PATCH_ECO_STAMPS) $(PATCH_ECO_PATCH) $(PATCH_ECO_WORK) $(PATCH_ECO_FINAL) $(PATCH_ECO_ABSTRACT)
	mkdir -p $(PATCH_ECO_STAMPS) $(PATCH_ECO_PATCH) $(PATCH_ECO_RESULTS) $(PATCH_ECO_FINAL) $(PATCH_ECO_ABSTRACT)
	date +%s > $(PATCH_ECO_PATCH)/began
	cp $(LANE_FINAL)/dsc_lane.odb $(PATCH_ECO_RESULTS)/eco_start.odb
	cp $(LANE_FINAL)/dsc_lane.sdc $(PATCH_ECO_RESULTS)/eco_start.sdc
	cp $(LANE_FINAL)/dsc_lane.sdc $(PATCH_ECO_RESULTS)/5_route.sdc
	ECO_START=eco_start ECO_TABLE=$(CURDIR)/$(PATCH_ECO_PATCH)/layout.tsv \
	  $(PATCH_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_dump.tcl > $(PATCH_ECO_PATCH)/dump.log 2>&1 \
	  || { tail -20 $(PATCH_ECO_PATCH)/dump.log; exit 1; }
	python3 scripts/eco_patch.py --frozen $(LANE_SYNTH)/dsc_lane.v --frozen-registers $(LANE_SYNTH)/registers.tsv \
	  --patched $(ECO_NETLIST) --patched-registers $(ECO_SYNTH)/registers.tsv --layout $(PATCH_ECO_PATCH)/layout.tsv \
	  --lef $(LANE_LEFS) --liberty $(filter-out %fakeram_256x64.lib,$(ASAP7_SS_LIBS)) \
	  --prove '$(ECO_PROVE) $(ASAP7_SS_LIBS) $(LANE_MACRO_LIBS)' --work $(PATCH_ECO_PATCH)/proof \
	  --edits $(PATCH_ECO_PATCH)/edits.tsv --report $(PATCH_ECO_PATCH)/report.txt > $(PATCH_ECO_PATCH)/patch.log 2>&1 \
	  || { tail -20 $(PATCH_ECO_PATCH)/patch.log; exit 1; }
	head -12 $(PATCH_ECO_PATCH)/report.txt
	ECO_START=eco_start ECO_EDITS=$(CURDIR)/$(PATCH_ECO_PATCH)/edits.tsv ECO_FIGURES=$(CURDIR)/$(PATCH_ECO_PATCH)/figures.txt \
	PATCH_ECO_DENSITY=$(PATCH_ECO_DENSITY) PATCH_ECO_PADDING=$(PATCH_ECO_PADDING) PATCH_ECO_REROUTE=$(PATCH_ECO_REROUTE) \
	  $(PATCH_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_lane.tcl > $(PATCH_ECO_PATCH)/eco.log 2>&1 \
	  || { tail -30 $(PATCH_ECO_PATCH)/eco.log; exit 1; }
	$(PATCH_ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(PATCH_ECO_PATCH)/final.log 2>&1 \
	  || { tail -30 $(PATCH_ECO_PATCH)/final.log; exit 1; }
	for view in odb def v gds sdc; do cp $(PATCH_ECO_RESULTS)/6_final.$$view $(PATCH_ECO_FINAL)/dsc_lane.$$view; done
	LANE_EXPORT_STAGE=6_final LANE_EXPORT=$(CURDIR)/$(PATCH_ECO_FINAL) \
	  $(PATCH_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_export.tcl > $(PATCH_ECO_FINAL)/export.log 2>&1 \
	  || { tail -30 $(PATCH_ECO_FINAL)/export.log; exit 1; }
	ECO_FUNCTIONAL=$(CURDIR)/$(PATCH_ECO_FINAL)/dsc_lane_functional.v \
	  $(PATCH_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_functional.tcl > $(PATCH_ECO_FINAL)/functional.log 2>&1 \
	  || { tail -20 $(PATCH_ECO_FINAL)/functional.log; exit 1; }
	@$(call pnr_log_check,$(PATCH_ECO_PATCH)/*.log $(PATCH_ECO_LOGS)/6_*.log $(PATCH_ECO_FINAL)/export.log) \
	  || { echo 'lane-eco-patch: a constraint matched nothing, or a step failed'; exit 1; }
	@! grep -H 'Warning' $(PATCH_ECO_FINAL)/setup_check.txt || { echo 'lane-eco-patch: the constraints leave paths or ports untimed'; exit 1; }
	grep -v set_driving_cell $(LANE_FUNC_SDC) > $(PATCH_ECO_ABSTRACT)/dsc_lane_views.sdc
	LANE_RESULTS=$(PATCH_ECO_RESULTS) LANE_ABSTRACT=$(PATCH_ECO_ABSTRACT) LANE_VIEW_SDC=$(PATCH_ECO_ABSTRACT)/dsc_lane_views.sdc \
	LANE_ABSTRACT_STAGE=6_final LANE_VIEW_SPEF=$(CURDIR)/$(PATCH_ECO_FINAL)/dsc_lane.spef LANE_VIEW_LIBERTY=0 \
	  $(PATCH_ECO_FLOW) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_abstract.tcl \
	  > $(PATCH_ECO_ABSTRACT)/lef.log 2>&1 || { tail -20 $(PATCH_ECO_ABSTRACT)/lef.log; exit 1; }
	for corner in slow typ fast; do \
	  case $$corner in slow) libs='$(LANE_VIEW_LIBS_slow)';; typ) libs='$(LANE_VIEW_LIBS_typ)';; fast) libs='$(LANE_VIEW_LIBS_fast)';; esac; \
	  VIEW_LEFS='$(LANE_LEFS)' VIEW_DEF=$(PATCH_ECO_FINAL)/dsc_lane.def VIEW_LIBS="$$libs" VIEW_SPEF=$(PATCH_ECO_FINAL)/dsc_lane.spef \
	  VIEW_SDC=$(PATCH_ECO_ABSTRACT)/dsc_lane_views.sdc VIEW_OUT=$(PATCH_ECO_ABSTRACT)/dsc_lane_$$corner.lib VIEW_LIBRARY=dsc_lane_$$corner \
	    $(LANE_VIEW_RUN) flow/scripts/lane_views.tcl > $(PATCH_ECO_ABSTRACT)/$$corner.log 2>&1; \
	  grep -q '^LANE VIEW written' $(PATCH_ECO_ABSTRACT)/$$corner.log || { tail -20 $(PATCH_ECO_ABSTRACT)/$$corner.log; exit 1; }; \
	  grep -H 'period_min' $(PATCH_ECO_ABSTRACT)/$$corner.log; \
	done
	awk '/^ *PIN /,/^ *END /' $(LANE_ABSTRACT)/dsc_lane.lef > $(PATCH_ECO_ABSTRACT)/pins_signed_off.txt
	awk '/^ *PIN /,/^ *END /' $(PATCH_ECO_ABSTRACT)/dsc_lane.lef > $(PATCH_ECO_ABSTRACT)/pins.txt
	test -s $(PATCH_ECO_ABSTRACT)/pins.txt && cmp $(PATCH_ECO_ABSTRACT)/pins_signed_off.txt $(PATCH_ECO_ABSTRACT)/pins.txt \
	  || { echo 'lane-eco-patch: the pins of the LEF differ from the signed-off LEF'; exit 1; }
	cat $(PATCH_ECO_FINAL)/timing.txt $(PATCH_ECO_FINAL)/stats.txt $(PATCH_ECO_PATCH)/figures.txt
	echo "wall_time_s $$(( $$(date +%s) - $$(cat $(PATCH_ECO_PATCH)/began) ))" | tee -a $(PATCH_ECO_PATCH)/figures.txt
	touch $@

# LANE ECO BY RE-PLACEMENT
# Release 1.0's late change, kept for the record outside make signoff: the patched netlist is
# placed and routed again on the signed-off lane's floorplan, whose outline, pins, SRAMs, grid,
# taps and spare groups come from the same scripts and stand exactly where they stood, while the
# standard cells are placed anew (run lane-eco-2): 25,611 cells moved and a clock tree one
# buffer level deeper. Release 1.1 signs off the patch on the held lane below instead.
REPLACE_BUILD = build/dsc_lane_eco_replace
REPLACE_ABSTRACT = $(REPLACE_BUILD)/abstract
REPLACE_LANE_ARGS = LANE_BUILD=$(REPLACE_BUILD) LANE_RTL_DIR=$(ECO_SOURCE)/rtl/lane LANE_ABSTRACT_STAGE=6_final LANE_ROUTE_SLEW_REPAIR=1

lane-eco-replace: $(ECO_SOURCE_STAMP)
	$(MAKE) --no-print-directory lane-final lane-abstract $(REPLACE_LANE_ARGS)
	awk '/^ *PIN /,/^ *END /' $(LANE_ABSTRACT)/dsc_lane.lef > $(REPLACE_ABSTRACT)/pins_signed_off.txt
	awk '/^ *PIN /,/^ *END /' $(REPLACE_ABSTRACT)/dsc_lane.lef > $(REPLACE_ABSTRACT)/pins.txt
	test -s $(REPLACE_ABSTRACT)/pins.txt && cmp $(REPLACE_ABSTRACT)/pins_signed_off.txt $(REPLACE_ABSTRACT)/pins.txt \
	  || { echo 'lane-eco-replace: the pins of the LEF differ from the signed-off LEF'; exit 1; }

# LANE ECO ON THE HELD LANE
# Release 1.1's late change, which make signoff signs off: a patch on the signed-off lane database (build/dsc_lane/final), which is
# only read. Two syntheses with kept borders give the read select of the frozen RTL and the
# compare of the patched RTL at their module ports; the compare group of eco/layout is
# synthesized alone. The patch script finds the layout nets of the read selects by their values,
# moves their readers to the grant (select and not hold), adds the compare group and a choice of
# the drain's row ahead of the hold buffers of the SRAM addresses that the layout chose by the
# requests alone, and proves the patched layout netlist equal to the patched synthesis. The
# layout script then places the new cells with every start cell held, routes the changed nets
# and keeps the clock nets as they are; the lane's own final steps, export and view scripts
# follow, and the LEF's pins must equal the signed-off LEF's (run lane-eco-3).
HELD_BUILD = build/dsc_lane_eco
ECO_BUILD = $(HELD_BUILD)
ECO_FINAL = $(ECO_BUILD)/final
ECO_ABSTRACT = $(ECO_BUILD)/abstract
HELD_FINAL = $(HELD_BUILD)/final
HELD_ABSTRACT = $(HELD_BUILD)/abstract
HELD_PATCH = $(HELD_BUILD)/patch
HELD_STAMPS = $(HELD_BUILD)/stamps
HELD_WORK = $(CURDIR)/$(HELD_BUILD)/flow
HELD_RESULTS = $(HELD_WORK)/results/asap7/dsc_lane/eco
HELD_LOGS = $(HELD_WORK)/logs/asap7/dsc_lane/eco
HELD_FLOW = $(LANE_FLOW) WORK_HOME=$(HELD_WORK) FLOW_VARIANT=eco

# Borders: the frozen RTL with the read grant's ports, the patched RTL with the commit unit's and
# the read grant's.
ECO_BORDERS = build/eco/borders
ECO_GROUP = build/eco/group
ECO_GROUP_RTL = eco/layout/dsc_lane_read_hold.sv
ECO_GROUP_SDC = eco/layout/dsc_lane_read_hold.sdc
ECO_BORDER_FILES_frozen = $(LANE_RTL)
ECO_BORDER_FILES_patched = $(ECO_RTL_SNAPSHOT)
ECO_BORDER_KEEP_frozen = dsc_lane_read_grant
ECO_BORDER_KEEP_patched = dsc_lane_commit dsc_lane_read_grant
ECO_KEY_BORDERS := $(call stage_key,eco-borders $(ECO_KEY_SYNTH) $(LANE_KEY_SYNTH),$(TOOLS_DIR)/synth_borders.tcl $(TOOLS_DIR)/eco.mk,)
ECO_KEY_GROUP := $(call stage_key,eco-group,$(ECO_GROUP_RTL) $(ECO_GROUP_SDC) $(TOOLS_DIR)/synth_group.tcl $(TOOLS_DIR)/eco.mk,$(LANE_DONT_USE) $(ASAP7_SS_LIBS))
ECO_STAMP_BORDERS = $(ECO_BORDERS)/.key.$(ECO_KEY_BORDERS)
ECO_STAMP_GROUP = $(ECO_GROUP)/.key.$(ECO_KEY_GROUP)

eco-borders: $(ECO_STAMP_BORDERS)

$(ECO_STAMP_BORDERS): | $(ECO_STAMP_SYNTH)
	rm -rf $(ECO_BORDERS) && mkdir -p $(ECO_BORDERS)
	for kind in frozen patched; do \
	  case $$kind in frozen) files='$(ECO_BORDER_FILES_frozen)'; keep='$(ECO_BORDER_KEEP_frozen)';; \
	    patched) files='$(ECO_BORDER_FILES_patched)'; keep='$(ECO_BORDER_KEEP_patched)';; esac; \
	  SYNTH_TOP=dsc_lane SYNTH_FILES="$$files" SYNTH_PARAMS='$(LANE_PARAMS)' SYNTH_KEEP_PORTS="$$keep" \
	  SYNTH_SDC=$(LANE_FUNC_SDC) SYNTH_LIBS='$(ASAP7_SS_LIBS) $(LANE_MACRO_LIBS)' \
	  SYNTH_DONT_USE='$(LANE_DONT_USE)' SYNTH_LEAK_PRICE=$(LANE_LEAK_PRICE) \
	  SYNTH_THREADS=$(FLOW_THREADS) SYNTH_OUT=$(ECO_BORDERS)/$$kind \
	  $(SYNTH_BORDERS_RUN) > $(ECO_BORDERS)/$$kind.log 2>&1 || { tail -20 $(ECO_BORDERS)/$$kind.log; exit 1; }; \
	  $(call synth_log_check,$(ECO_BORDERS)/$$kind.log) || exit 1; \
	  test -s $(ECO_BORDERS)/$$kind/dsc_lane.v && test -s $(ECO_BORDERS)/$$kind/registers.tsv || exit 1; \
	done
	touch $@

eco-group: $(ECO_STAMP_GROUP)

$(ECO_STAMP_GROUP):
	rm -rf $(ECO_GROUP) && mkdir -p $(ECO_GROUP)
	SYNTH_TOP=dsc_lane_read_hold SYNTH_FILES=$(ECO_GROUP_RTL) SYNTH_SDC=$(ECO_GROUP_SDC) SYNTH_LIBS='$(ASAP7_SS_LIBS)' \
	SYNTH_DONT_USE='$(LANE_DONT_USE)' SYNTH_THREADS=$(FLOW_THREADS) SYNTH_OUT=$(ECO_GROUP) \
	  $(SYNTH_GROUP_RUN) > $(ECO_GROUP)/synth.log 2>&1 || { tail -20 $(ECO_GROUP)/synth.log; exit 1; }
	grep -E 'PROOF-001' $(ECO_GROUP)/synth.log
	test -s $(ECO_GROUP)/dsc_lane_read_hold.v
	touch $@

# Placement of the compare group: the upper part of the pair channel that holds the streams'
# registers, where the rows are half empty and the wires of the SRAM pins are few. In the rows
# south of the SRAMs, beside the commit unit, the group left thousands of global-route overflows
# at the channel's mouth (run lane-eco-3).
ECO_HOLD_HEIGHT ?= 26
ECO_DENSITY ?= 0.5
ECO_MOUTH_ADJUST ?= 0.8
ECO_REROUTE_ROUNDS ?= 5
ECO_ROUTE_ITERATIONS ?= 64
ECO_REROUTE_MARGIN ?= 1.5
# Endpoints that take the hold close to themselves (the patch script's late select, a regular
# expression of register names or SRAM pins), and the drain's row chosen at each SRAM address pin
# ahead of its hold buffers rather than at the pair's row choice. Both are off: with the fill
# counts and pending words late-selected, the 875 gates that they took crowded the rows beside
# the commit unit and the route did not close (run lane-eco-3).
ECO_LATE_SELECT ?=
ECO_ADDRESS_PER_PIN ?= 0
HELD_SCRIPTS = scripts/eco_hold_patch.py scripts/eco_patch.py scripts/netlist.py flow/scripts/eco_dump.tcl \
  flow/scripts/eco_lane_held.tcl flow/scripts/lane_export.tcl flow/scripts/lane_abstract.tcl flow/scripts/lane_views.tcl \
  $(TOOLS_DIR)/eco.mk $(TOOLS_DIR)/eco_points.sh flow/eco.mk

# The stage follows the patched synthesis, the borders, the group and the content of the
# signed-off lane, as the top follows the lane's views.
HELD_START_FILES = $(LANE_FINAL)/dsc_lane.odb $(LANE_FINAL)/dsc_lane.sdc $(LANE_SYNTH)/registers.tsv
HELD_KEY := $(call stage_key,$(ECO_KEY_SYNTH) $(ECO_KEY_BORDERS) $(ECO_KEY_GROUP),$(HELD_SCRIPTS) $(wildcard $(HELD_START_FILES)),$(LANE_LEFS) $(ECO_LATE_SELECT) $(ECO_ADDRESS_PER_PIN) $(ECO_HOLD_HEIGHT) $(ECO_DENSITY) $(ECO_MOUTH_ADJUST) $(ECO_REROUTE_ROUNDS) $(ECO_REROUTE_MARGIN) $(ECO_ROUTE_ITERATIONS))
HELD_STAMP = $(HELD_STAMPS)/eco.$(HELD_KEY)

# The database, its views and its figures are made whatever its timing; lane-eco then fails
# while a path through a new cell misses setup or hold, as it did in the first tries of run lane-eco-3.
lane-eco: $(HELD_STAMP)
	cat $(HELD_PATCH)/figures.txt
	@grep -q '^new_path_misses 0$$' $(HELD_PATCH)/figures.txt \
	  || { echo "lane-eco: $$(grep '^new_path_misses' $(HELD_PATCH)/figures.txt) paths through new cells miss timing"; exit 1; }

$(HELD_STAMP): | $(ECO_STAMP_SYNTH) $(ECO_STAMP_BORDERS) $(ECO_STAMP_GROUP) $(CURDIR)/$(LANE_FINAL)/dsc_lane.odb
	rm -rf $(HELD_STAMPS) $(HELD_PATCH) $(HELD_WORK) $(HELD_FINAL) $(HELD_ABSTRACT)
	mkdir -p $(HELD_STAMPS) $(HELD_PATCH) $(HELD_RESULTS) $(HELD_FINAL) $(HELD_ABSTRACT)
	date +%s > $(HELD_PATCH)/began
	cp $(LANE_FINAL)/dsc_lane.odb $(HELD_RESULTS)/eco_start.odb
	cp $(LANE_FINAL)/dsc_lane.sdc $(HELD_RESULTS)/eco_start.sdc
	cp $(LANE_FINAL)/dsc_lane.sdc $(HELD_RESULTS)/5_route.sdc
	ECO_START=eco_start ECO_TABLE=$(CURDIR)/$(HELD_PATCH)/layout.tsv \
	  $(HELD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_dump.tcl > $(HELD_PATCH)/dump.log 2>&1 \
	  || { tail -20 $(HELD_PATCH)/dump.log; exit 1; }
	python3 scripts/eco_hold_patch.py --layout $(HELD_PATCH)/layout.tsv --layout-registers $(LANE_SYNTH)/registers.tsv \
	  --grant $(ECO_BORDERS)/frozen/dsc_lane.v --grant-registers $(ECO_BORDERS)/frozen/registers.tsv \
	  --hold $(ECO_BORDERS)/patched/dsc_lane.v --hold-registers $(ECO_BORDERS)/patched/registers.tsv \
	  --group $(ECO_GROUP)/dsc_lane_read_hold.v --patched $(ECO_NETLIST) --patched-registers $(ECO_SYNTH)/registers.tsv \
	  --lef $(LANE_LEFS) --liberty $(ASAP7_SS_LIBS) \
	  --prove '$(ECO_PROVE) $(ASAP7_SS_LIBS) $(LANE_MACRO_LIBS)' --work $(HELD_PATCH)/proof \
	  --edits $(HELD_PATCH)/edits.tsv --netlist $(HELD_PATCH)/patched_layout.v --report $(HELD_PATCH)/report.txt \
	  --late-select '$(ECO_LATE_SELECT)' $(if $(filter 1,$(ECO_ADDRESS_PER_PIN)),--address-per-pin) \
	  > $(HELD_PATCH)/patch.log 2>&1 || { tail -20 $(HELD_PATCH)/patch.log; exit 1; }
	grep -v '^  ' $(HELD_PATCH)/report.txt
	ECO_START=eco_start ECO_EDITS=$(CURDIR)/$(HELD_PATCH)/edits.tsv ECO_FIGURES=$(CURDIR)/$(HELD_PATCH)/figures.txt \
	ECO_HOLD_HEIGHT=$(ECO_HOLD_HEIGHT) ECO_DENSITY=$(ECO_DENSITY) ECO_MOUTH_ADJUST=$(ECO_MOUTH_ADJUST) \
	ECO_REROUTE_ROUNDS=$(ECO_REROUTE_ROUNDS) ECO_REROUTE_MARGIN=$(ECO_REROUTE_MARGIN) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  $(HELD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_lane_held.tcl > $(HELD_PATCH)/eco.log 2>&1 \
	  || { tail -30 $(HELD_PATCH)/eco.log; exit 1; }
	cat $(HELD_PATCH)/figures.txt
	@for figure in drc_violations antenna_violations cells_moved cells_removed cells_resized; do \
	  grep -q "^$$figure 0$$" $(HELD_PATCH)/figures.txt || { echo "lane-eco: $$figure is not 0"; exit 1; }; done
	$(HELD_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(HELD_PATCH)/final.log 2>&1 \
	  || { tail -30 $(HELD_PATCH)/final.log; exit 1; }
	for view in odb def v gds sdc; do cp $(HELD_RESULTS)/6_final.$$view $(HELD_FINAL)/dsc_lane.$$view; done
	LANE_EXPORT_STAGE=6_final LANE_EXPORT=$(CURDIR)/$(HELD_FINAL) \
	  $(HELD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_export.tcl > $(HELD_FINAL)/export.log 2>&1 \
	  || { tail -30 $(HELD_FINAL)/export.log; exit 1; }
	@$(call pnr_log_check,$(HELD_PATCH)/*.log $(HELD_LOGS)/6_*.log $(HELD_FINAL)/export.log) \
	  || { echo 'lane-eco: a constraint matched nothing, or a step failed'; exit 1; }
	@! grep -H 'Warning' $(HELD_FINAL)/setup_check.txt || { echo 'lane-eco: the constraints leave paths or ports untimed'; exit 1; }
	grep -v set_driving_cell $(LANE_FUNC_SDC) > $(HELD_ABSTRACT)/dsc_lane_views.sdc
	LANE_RESULTS=$(HELD_RESULTS) LANE_ABSTRACT=$(HELD_ABSTRACT) LANE_VIEW_SDC=$(HELD_ABSTRACT)/dsc_lane_views.sdc \
	LANE_ABSTRACT_STAGE=6_final LANE_VIEW_SPEF=$(CURDIR)/$(HELD_FINAL)/dsc_lane.spef LANE_VIEW_LIBERTY=0 \
	  $(HELD_FLOW) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_abstract.tcl \
	  > $(HELD_ABSTRACT)/lef.log 2>&1 || { tail -20 $(HELD_ABSTRACT)/lef.log; exit 1; }
	for corner in slow typ fast; do \
	  case $$corner in slow) libs='$(LANE_VIEW_LIBS_slow)';; typ) libs='$(LANE_VIEW_LIBS_typ)';; fast) libs='$(LANE_VIEW_LIBS_fast)';; esac; \
	  VIEW_LEFS='$(LANE_LEFS)' VIEW_DEF=$(HELD_FINAL)/dsc_lane.def VIEW_LIBS="$$libs" VIEW_SPEF=$(HELD_FINAL)/dsc_lane.spef \
	  VIEW_SDC=$(HELD_ABSTRACT)/dsc_lane_views.sdc VIEW_OUT=$(HELD_ABSTRACT)/dsc_lane_$$corner.lib VIEW_LIBRARY=dsc_lane_$$corner \
	    $(LANE_VIEW_RUN) flow/scripts/lane_views.tcl > $(HELD_ABSTRACT)/$$corner.log 2>&1; \
	  grep -q '^LANE VIEW written' $(HELD_ABSTRACT)/$$corner.log || { tail -20 $(HELD_ABSTRACT)/$$corner.log; exit 1; }; \
	  grep -H 'period_min' $(HELD_ABSTRACT)/$$corner.log; \
	done
	test -s $(LANE_ABSTRACT)/dsc_lane.lef || $(MAKE) --no-print-directory lane-abstract LANE_ABSTRACT_STAGE=6_final
	awk '/^ *PIN /,/^ *END /' $(LANE_ABSTRACT)/dsc_lane.lef > $(HELD_ABSTRACT)/pins_signed_off.txt
	awk '/^ *PIN /,/^ *END /' $(HELD_ABSTRACT)/dsc_lane.lef > $(HELD_ABSTRACT)/pins.txt
	test -s $(HELD_ABSTRACT)/pins.txt && cmp $(HELD_ABSTRACT)/pins_signed_off.txt $(HELD_ABSTRACT)/pins.txt \
	  || { echo 'lane-eco: the pins of the LEF differ from the signed-off LEF'; exit 1; }
	cat $(HELD_FINAL)/timing.txt $(HELD_FINAL)/stats.txt $(HELD_PATCH)/figures.txt
	echo "wall_time_s $$(( $$(date +%s) - $$(cat $(HELD_PATCH)/began) ))" | tee -a $(HELD_PATCH)/figures.txt
	touch $@

# PICTURE
# The ECO'd lane's cells, with the late change's new cells and the spares that it took in colour,
# committed as doc/images/dsc_lane_eco.png.
HELD_PICTURE = $(HELD_BUILD)/pictures/final.png

$(HELD_PICTURE): $(HELD_STAMP) scripts/eco_picture.py
	mkdir -p $(dir $@)
	python3 scripts/eco_picture.py --def $(HELD_FINAL)/dsc_lane.def --lef $(LANE_LEFS) --out $@ \
	  --highlight "^eco_$$(awk '$$1 == "spare" { printf "|^%s$$", $$2 }' $(HELD_PATCH)/edits.tsv)"

lane-eco-picture: $(HELD_PICTURE)
	mkdir -p doc/images
	convert $(HELD_PICTURE) -resize 860x doc/images/dsc_lane_eco.png

# BAD INPUTS OF THE PATCH
# A compare group whose logic differs from the patched commit unit's must stop the patch script,
# and a patched layout netlist with a wrong grant gate must fail the proof.
HELD_FAULTS = $(HELD_BUILD)/faults

eco-faults: CHECK_FAULTS = $(HELD_FAULTS)
eco-faults: $(HELD_STAMP)
	rm -rf $(HELD_FAULTS) && mkdir -p $(HELD_FAULTS)
	awk '/^ *AND3x1_ASAP7_75t_L / && !done { sub(/AND3x1_ASAP7_75t_L/, "OR3x1_ASAP7_75t_L"); done = 1 } { print }' \
	  $(ECO_GROUP)/dsc_lane_read_hold.v > $(HELD_FAULTS)/group_changed.v
	! cmp -s $(ECO_GROUP)/dsc_lane_read_hold.v $(HELD_FAULTS)/group_changed.v
	$(call expect_failure,group_changed,python3 scripts/eco_hold_patch.py --layout $(HELD_PATCH)/layout.tsv \
	  --layout-registers $(LANE_SYNTH)/registers.tsv \
	  --grant $(ECO_BORDERS)/frozen/dsc_lane.v --grant-registers $(ECO_BORDERS)/frozen/registers.tsv \
	  --hold $(ECO_BORDERS)/patched/dsc_lane.v --hold-registers $(ECO_BORDERS)/patched/registers.tsv \
	  --group $(HELD_FAULTS)/group_changed.v --patched $(ECO_NETLIST) --patched-registers $(ECO_SYNTH)/registers.tsv \
	  --lef $(LANE_LEFS) --liberty $(ASAP7_SS_LIBS) --prove false --work $(HELD_FAULTS)/work \
	  --edits $(HELD_FAULTS)/edits.tsv --netlist $(HELD_FAULTS)/patched_layout.v --report $(HELD_FAULTS)/report.txt,differs from the patched commit unit)
	awk '/^ *AND2x[0-9]_ASAP7_75t_L .eco_grant_/ && !done { sub(/AND2x[0-9]_ASAP7_75t_L/, "OR2x2_ASAP7_75t_L"); done = 1 } { print }' \
	  $(HELD_PATCH)/patched_layout.v > $(HELD_FAULTS)/grant_changed.v
	! cmp -s $(HELD_PATCH)/patched_layout.v $(HELD_FAULTS)/grant_changed.v
	$(call expect_failure,grant_changed,sh -c '$(subst {folder},$(HELD_FAULTS)/proof,$(subst {golden},$(ECO_NETLIST),$(subst {candidate},$(HELD_FAULTS)/grant_changed.v,$(subst {points},$(HELD_FAULTS)/points.txt,$(ECO_PROVE))))) $(ASAP7_SS_LIBS) $(LANE_MACRO_LIBS); status=$$?; echo "proof status $$status"; exit $$status',proof status 1)

# READ-GRANT SLACK OF THE ECO'D LANE
# The project's read-grant check on the ECO'd netlist and the parasitics of its sign-off run,
# against the 100 ps kept for the late change.
ECO_SIGNOFF_RUN ?= build/signoff/dsc_lane_eco
CORE_ECO_SIGNOFF_RUN ?= build/signoff/dsc_core_eco
eco-read-grant:
	$(MAKE) --no-print-directory checks-read-grant CHECK_BUILD=$(ECO_BUILD)/checks \
	  LANE_FINAL=$(ECO_FINAL) CHECK_LANE_SPEF=$(ECO_SIGNOFF_RUN)/parasitics/SS.spef

# OWN CHECKS ON THE ECO'D LANE
# Scan shift through the four chains of the ECO'd lane's final netlist, the four-state reset of the
# core with the patched lane sources in place of the frozen ones, and the SLVT share of the core
# with the ECO'd lane under the top's final layout, and the fabric latency on the patched sources.
ECO_RTL_CHANGED = $(notdir $(shell sed -n 's|^+++ b/\(rtl/lane/[^ \t]*\).*|\1|p' $(ECO_PATCHES) /dev/null))
eco-checks: eco-source
	test -s $(ECO_FINAL)/dsc_lane.v && test -s $(CORE_FINAL)/dsc_core.def
	python3 scripts/scan_shift.py $(ECO_FINAL)/dsc_lane.v --top dsc_lane --chains 4 \
	  --models rtl/macros/fakeram_256x64.sv --simulate '$(CHECK_GATE_SIM)' --build build/eco/checks/scan_lane
	python3 scripts/reset_x.py --simulate '$(CHECK_SIM)' --build build/eco/checks/reset_x \
	  --replace $(foreach file,$(ECO_RTL_CHANGED),rtl/lane/$(file)=$(ECO_SOURCE)/rtl/lane/$(file))
	python3 scripts/slvt_share.py --lane $(ECO_FINAL)/dsc_lane.v --top $(CORE_FINAL)/dsc_core.def --liberty $(ASAP7_SS_LIBS)
	python3 scripts/fabric_latency.py --design designs/dsc_core_eco.json --build build/eco/latency --threads $(FLOW_THREADS)

# TOP ON THE ECO'D LANE
# The top's own netlist and DEF from its final stage, as they are, and its GDS merged again
# with the ECO'd lane's GDS by the top's own GDS step.
CORE_ECO_BUILD = build/dsc_core_eco
CORE_ECO_FINAL = $(CORE_ECO_BUILD)/final
CORE_ECO_WORK = $(CURDIR)/$(CORE_ECO_BUILD)/flow
CORE_ECO_RESULTS = $(CORE_ECO_WORK)/results/asap7/dsc_core/eco
CORE_ECO_FLOW = $(CORE_FLOW) WORK_HOME=$(CORE_ECO_WORK) FLOW_VARIANT=eco \
  CORE_LANE_LEF=$(CURDIR)/$(ECO_ABSTRACT)/dsc_lane.lef CORE_LANE_LIB_SLOW=$(CURDIR)/$(ECO_ABSTRACT)/dsc_lane_slow.lib \
  CORE_LANE_LIB_FAST=$(CURDIR)/$(ECO_ABSTRACT)/dsc_lane_fast.lib CORE_LANE_GDS=$(CURDIR)/$(ECO_FINAL)/dsc_lane.gds

# The merge runs again only when the content of its inputs changed (their SHA-256 in
# $(CORE_ECO_BUILD)/inputs.key), since a merged GDS carries its date and would no longer be the file
# that the top's sign-off of the late change passed: the hand-off names core-eco as the step that
# made that GDS and compares it with the sign-off record.
CORE_ECO_INPUTS = $(foreach view,def odb v sdc,$(CORE_FINAL)/dsc_core.$(view)) $(ECO_FINAL)/dsc_lane.gds \
  $(ECO_ABSTRACT)/dsc_lane.lef $(ECO_ABSTRACT)/dsc_lane_slow.lib $(ECO_ABSTRACT)/dsc_lane_fast.lib flow/dsc_core/config.mk

core-eco: core-final lane-eco
	@key=$$(cat $(CORE_ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -s $(CORE_ECO_FINAL)/dsc_core.gds ] && [ "$$(cat $(CORE_ECO_BUILD)/inputs.key 2>/dev/null)" = "$$key" ]; then \
	  echo "core-eco: inputs unchanged ($$key), merged GDS kept"; \
	else \
	  $(MAKE) --no-print-directory core-eco-merge && echo $$key > $(CORE_ECO_BUILD)/inputs.key; \
	fi

core-eco-merge:
	rm -rf $(CORE_ECO_BUILD) && mkdir -p $(CORE_ECO_RESULTS) $(CORE_ECO_FINAL) $(CORE_ECO_WORK)/logs/asap7/dsc_core/eco $(CORE_ECO_WORK)/reports/asap7/dsc_core/eco $(CORE_ECO_WORK)/objects/asap7/dsc_core/eco
	cp $(CORE_FINAL)/dsc_core.def $(CORE_ECO_RESULTS)/6_final.def
	$(CORE_ECO_FLOW) do-gds > $(CORE_ECO_FINAL)/gds.log 2>&1 || { tail -20 $(CORE_ECO_FINAL)/gds.log; exit 1; }
	cp $(CORE_FINAL)/dsc_core.odb $(CORE_FINAL)/dsc_core.v $(CORE_FINAL)/dsc_core.def $(CORE_FINAL)/dsc_core.sdc $(CORE_ECO_FINAL)/
	cp $(CORE_ECO_RESULTS)/6_final.gds $(CORE_ECO_FINAL)/dsc_core.gds
	test -s $(CORE_ECO_FINAL)/dsc_core.gds
	ls -l $(CORE_ECO_FINAL)

# FLAT TIMING ON THE ECO'D LANE
# core-flat-timing with the ECO'd lane's netlist and parasitics from a sign-off run of the
# ECO'd lane, and the top's from the top's sign-off run.
eco-flat-timing:
	$(MAKE) --no-print-directory core-flat-timing FLAT_BUILD=build/eco/flat FLAT_LANE_RUN=$(ECO_SIGNOFF_RUN) \
	  FLAT_CORE_RUN=$(CORE_ECO_SIGNOFF_RUN)
