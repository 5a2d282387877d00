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

.PHONY: eco-synth lane-eco lane-eco-patch core-eco core-eco-merge eco-read-grant eco-flat-timing eco-checks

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

# LANE ECO
# The patched netlist is placed and routed again on the signed-off lane's floorplan: outline,
# pins, SRAMs, grid, taps and the spare groups come from the same scripts and stand exactly
# where they stood, and the standard cells are placed anew. The patch on the signed-off
# placement (lane-eco-patch) left 53 router violations at the pair channel mouths, where the
# 1,809 gates that the change needs had to go (run lane-eco-1).
ECO_BUILD = build/dsc_lane_eco
ECO_FINAL = $(ECO_BUILD)/final
ECO_ABSTRACT = $(ECO_BUILD)/abstract
ECO_LANE_ARGS = LANE_BUILD=$(ECO_BUILD) LANE_RTL_DIR=$(ECO_SOURCE)/rtl/lane LANE_ABSTRACT_STAGE=6_final LANE_ROUTE_SLEW_REPAIR=1

lane-eco: $(ECO_SOURCE_STAMP)
	$(MAKE) --no-print-directory lane-final lane-abstract $(ECO_LANE_ARGS)
	awk '/^ *PIN /,/^ *END /' $(LANE_ABSTRACT)/dsc_lane.lef > $(ECO_ABSTRACT)/pins_signed_off.txt
	awk '/^ *PIN /,/^ *END /' $(ECO_ABSTRACT)/dsc_lane.lef > $(ECO_ABSTRACT)/pins.txt
	test -s $(ECO_ABSTRACT)/pins.txt && cmp $(ECO_ABSTRACT)/pins_signed_off.txt $(ECO_ABSTRACT)/pins.txt \
	  || { echo 'lane-eco: the pins of the LEF differ from the signed-off LEF'; exit 1; }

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
