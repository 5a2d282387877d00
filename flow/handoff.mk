# HAND-OFF
# One folder a design under build/handoff, each with its manifest, and build/handoff/MANIFEST.tsv over all
# of them. The views that the flow does not make are written in build/handoff_work first.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_RUN ?= signoff-2
HANDOFF_LANE_FINAL ?= $(LANE_FINAL)
HANDOFF_LANE_ABSTRACT ?= $(LANE_ABSTRACT)
HANDOFF_LANE_SIGNOFF ?= build/signoff/dsc_lane
HANDOFF_CORE_FINAL ?= $(CORE_FINAL)
HANDOFF_CORE_SIGNOFF ?= build/signoff/dsc_core

# The late change, once its layouts and their sign-off runs exist.
HANDOFF_ECO_LAYOUTS ?= lane-eco core-eco
HANDOFF_ECO_RUN ?=
HANDOFF_ECO_LANE_FINAL ?= build/dsc_lane_eco/final
HANDOFF_ECO_LANE_ABSTRACT ?= build/dsc_lane_eco/abstract
HANDOFF_ECO_LANE_SIGNOFF ?= build/signoff/dsc_lane_eco
HANDOFF_ECO_CORE_FINAL ?= build/dsc_core_eco/final
HANDOFF_ECO_CORE_SIGNOFF ?= build/signoff/dsc_core_eco

HANDOFF_VIEW_RUN ?= openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
HANDOFF_SDC_RUN ?= sta -no_init -no_splash -threads $(FLOW_THREADS) -exit

# CORNERS
# The views are named slow, typ and fast, as the lane's abstract names them; sign-off names its corners SS, TT
# and FF.
HANDOFF_CORNERS = slow typ fast
HANDOFF_CELL_LIBS_slow = $(ASAP7_SS_LIBS)
HANDOFF_CELL_LIBS_typ = $(subst _SS_,_TT_,$(ASAP7_SS_LIBS))
HANDOFF_CELL_LIBS_fast = $(subst _SS_,_FF_,$(ASAP7_SS_LIBS))
HANDOFF_SPEF_slow = SS
HANDOFF_SPEF_typ = TT
HANDOFF_SPEF_fast = FF
handoff_spefs = $(foreach corner,SS TT FF,$(1)/parasitics/$(corner).spef)

HANDOFF_TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

# The SDC is resolved in OpenSTA, which passes no clock edge through a clock gate whose 'when' condition is
# held by case analysis, as scan_en is in shift. The sequential libraries are read from build copies without
# that condition, as the flat timing reads them.
HANDOFF_LIBERTY = $(HANDOFF_WORK)/liberty
HANDOFF_SDC_LIBS = $(foreach lib,$(ASAP7_SS_LIBS),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
HANDOFF_LANE_SDC_LIBS = $(HANDOFF_SDC_LIBS) $(LANE_MACRO_LIBS)

$(HANDOFF_LIBERTY)/stamp: FLAT_LIBERTY = $(HANDOFF_LIBERTY)
$(HANDOFF_LIBERTY)/stamp: flow/dsc_core.mk
	$(flat_liberty)
	touch $@

# $(call handoff_inputs,TARGET,FILES) names every missing or empty file and then fails.
define handoff_inputs
	@missing=0; for file in $(2); do \
	  if [ ! -s $$file ]; then echo "$(1): missing or empty: $$file"; missing=1; fi; \
	done; test $$missing -eq 0
endef

# LANE
# $(call handoff_lane,FOLDER,FINAL,ABSTRACT,SIGN-OFF RUN,RECORDS,RUN NAME,LAYOUT TARGET,VIEWS TARGET)
define handoff_lane
HANDOFF_SOURCES_$(1) = $(2)/dsc_lane.gds $(2)/dsc_lane.v $(3)/dsc_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/dsc_lane_$(corner).lib) $(call handoff_spefs,$(4)) $(5) \
  $(foreach corner,SS TT FF,$(4)/timing/func/$(corner)/sta.tsv)

# Every SPEF is checked against the netlist in the functional session; the shift session reads SS alone.
$(HANDOFF_WORK)/$(1)/dsc_lane_%.sdc: constraints/dsc_lane_%.sdc $(2)/dsc_lane.v $(call handoff_spefs,$(4)) \
    $(HANDOFF_LIBERTY)/stamp flow/scripts/handoff_sdc.tcl
	mkdir -p $$(@D)
	SDC_TOP=dsc_lane SDC_NETLIST=$(2)/dsc_lane.v SDC_LIBS='$(HANDOFF_LANE_SDC_LIBS)' \
	SDC_SPEFS='$$(if $$(filter func,$$*),$(4)/parasitics/TT.spef $(4)/parasitics/FF.spef) $(4)/parasitics/SS.spef' \
	SDC_IN=$$< SDC_OUT=$$@ $(HANDOFF_SDC_RUN) flow/scripts/handoff_sdc.tcl > $$(@:.sdc=.log) 2>&1 \
	  || { grep -v STA-1212 $$(@:.sdc=.log) | tail -20; exit 1; }
	grep -h -E '^(worst slack|HANDOFF SDC)' $$(@:.sdc=.log)

$(HANDOFF_WORK)/$(1)/budgets.tsv: $(foreach corner,SS TT FF,$(4)/timing/func/$(corner)/sta.tsv) scripts/handoff_budgets.py
	mkdir -p $$(@D)
	python3 scripts/handoff_budgets.py $(4) --out $$@

$(HANDOFF)/$(1)/MANIFEST.tsv: $$(HANDOFF_SOURCES_$(1)) $(foreach mode,func shift,$(HANDOFF_WORK)/$(1)/dsc_lane_$(mode).sdc) \
    $(HANDOFF_WORK)/$(1)/budgets.tsv scripts/handoff_manifest.py flow/handoff.mk
	python3 scripts/handoff_manifest.py --folder $(HANDOFF)/$(1) --run $(6) $(foreach record,$(5),--record $(record)) \
	  --signed dsc_lane.gds --signed dsc_lane.lef $(foreach corner,$(HANDOFF_CORNERS),--signed dsc_lane_$(corner).lib) \
	  --item 'dsc_lane.gds=$(2)/dsc_lane.gds|layout (GDS)|$(7)' \
	  --item 'dsc_lane.lef=$(3)/dsc_lane.lef|abstract (LEF)|$(8)' \
	  --item 'dsc_lane_slow.lib=$(3)/dsc_lane_slow.lib|timing view at SS, functional mode (Liberty)|$(8)' \
	  --item 'dsc_lane_typ.lib=$(3)/dsc_lane_typ.lib|timing view at TT, functional mode (Liberty); estimate, typical-only SRAM model|$(8)' \
	  --item 'dsc_lane_fast.lib=$(3)/dsc_lane_fast.lib|timing view at FF, functional mode (Liberty)|$(8)' \
	  --item 'dsc_lane.v=$(2)/dsc_lane.v|final netlist|$(7)' \
	  $(foreach corner,$(HANDOFF_CORNERS),--item 'dsc_lane_$(corner).spef=$(4)/parasitics/$(HANDOFF_SPEF_$(corner)).spef|parasitics for $(HANDOFF_SPEF_$(corner)), extracted by sign-off|signoff') \
	  $(foreach mode,func shift,--item 'dsc_lane_$(mode).sdc=$(HANDOFF_WORK)/$(1)/dsc_lane_$(mode).sdc|constraints, $(mode) mode, resolved on the final tree at SS|handoff')
endef

# TOP
# $(call handoff_top,FOLDER,FINAL,LANE ABSTRACT,SIGN-OFF RUN,RECORDS,RUN NAME,LAYOUT TARGET)
define handoff_top
HANDOFF_SOURCES_$(1) = $(2)/dsc_core.gds $(2)/dsc_core.v $(2)/dsc_core.def $(2)/dsc_core.odb $(3)/dsc_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/dsc_lane_$(corner).lib) $(call handoff_spefs,$(4)) $(5)

$(HANDOFF_WORK)/$(1)/dsc_core.lef: $(2)/dsc_core.odb flow/scripts/handoff_abstract.tcl
	mkdir -p $$(@D)
	ABSTRACT_ODB=$(2)/dsc_core.odb ABSTRACT_LEF=$$@ $(PNR_RUN) flow/scripts/handoff_abstract.tcl > $$(@D)/lef.log 2>&1 \
	  || { tail -20 $$(@D)/lef.log; exit 1; }
	grep -h '^HANDOFF LEF written' $$(@D)/lef.log

$(HANDOFF_WORK)/$(1)/views.sdc: $(CORE_FUNC_SDC)
	mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

# One corner a session: with several corners loaded, the fast view would take the slow delays.
$(HANDOFF_WORK)/$(1)/dsc_core_%.lib: $(2)/dsc_core.def $(call handoff_spefs,$(4)) $(3)/dsc_lane.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(3)/dsc_lane_$(corner).lib) $(HANDOFF_WORK)/$(1)/views.sdc flow/scripts/handoff_views.tcl
	VIEW_LEFS='$(HANDOFF_TOP_LEFS) $(3)/dsc_lane.lef' VIEW_DEF=$(2)/dsc_core.def \
	VIEW_LIBS='$$(HANDOFF_CELL_LIBS_$$*) $(ASAP7_LIB_DIR)/fakeram7_128x64.lib' VIEW_LANE_LIB=$(3)/dsc_lane_$$*.lib \
	VIEW_SPEF=$(4)/parasitics/$$(HANDOFF_SPEF_$$*).spef VIEW_SDC=$(HANDOFF_WORK)/$(1)/views.sdc \
	VIEW_OUT=$$@ VIEW_LIBRARY=dsc_core_$$* VIEW_CLOCKS=$(HANDOFF_WORK)/$(1)/clock_$$*.tsv \
	  $(HANDOFF_VIEW_RUN) flow/scripts/handoff_views.tcl > $$(@:.lib=.log) 2>&1 \
	  || { grep -v STA-1212 $$(@:.lib=.log) | tail -20; exit 1; }
	grep -h -E 'period_min|^HANDOFF VIEW' $$(@:.lib=.log)

$(HANDOFF_WORK)/$(1)/dsc_core_%.sdc: constraints/dsc_core_%.sdc $(2)/dsc_core.v $(call handoff_spefs,$(4)) \
    $(3)/dsc_lane_slow.lib $(HANDOFF_LIBERTY)/stamp flow/scripts/handoff_sdc.tcl
	mkdir -p $$(@D)
	SDC_TOP=dsc_core SDC_NETLIST=$(2)/dsc_core.v \
	SDC_LIBS='$(HANDOFF_SDC_LIBS) $(ASAP7_LIB_DIR)/fakeram7_128x64.lib $(3)/dsc_lane_slow.lib' \
	SDC_SPEFS=$(4)/parasitics/SS.spef SDC_IN=$$< SDC_OUT=$$@ \
	  $(HANDOFF_SDC_RUN) flow/scripts/handoff_sdc.tcl > $$(@:.sdc=.log) 2>&1 \
	  || { grep -v STA-1212 $$(@:.sdc=.log) | tail -20; exit 1; }
	grep -h -E '^(worst slack|HANDOFF SDC)' $$(@:.sdc=.log)

# The committed order is checked on the final pins before it is tabulated.
$(HANDOFF_WORK)/$(1)/dsc_core_pixel_pins.tsv: $(2)/dsc_core.def flow/dsc_core/pixel_pins.txt \
    flow/scripts/core_pin_order.tcl scripts/handoff_pins.py
	mkdir -p $$(@D)
	tclsh flow/scripts/core_pin_order.tcl $(2)/dsc_core.def flow/dsc_core/pixel_pins.txt
	python3 scripts/handoff_pins.py $(2)/dsc_core.def flow/dsc_core/pixel_pins.txt --out $$@

$(HANDOFF)/$(1)/MANIFEST.tsv: $$(HANDOFF_SOURCES_$(1)) $(HANDOFF_WORK)/$(1)/dsc_core.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/dsc_core_$(corner).lib) \
    $(foreach mode,func shift,$(HANDOFF_WORK)/$(1)/dsc_core_$(mode).sdc) $(HANDOFF_WORK)/$(1)/dsc_core_pixel_pins.tsv \
    scripts/handoff_manifest.py flow/handoff.mk
	python3 scripts/handoff_manifest.py --folder $(HANDOFF)/$(1) --run $(6) $(foreach record,$(5),--record $(record)) \
	  --signed dsc_core.gds \
	  --item 'dsc_core.gds=$(2)/dsc_core.gds|layout with the lanes merged (GDS)|$(7)' \
	  --item 'dsc_core.lef=$(HANDOFF_WORK)/$(1)/dsc_core.lef|abstract (LEF)|handoff' \
	  --item 'dsc_core_slow.lib=$(HANDOFF_WORK)/$(1)/dsc_core_slow.lib|timing view at SS with the lanes as macros, functional mode (Liberty)|handoff' \
	  --item 'dsc_core_typ.lib=$(HANDOFF_WORK)/$(1)/dsc_core_typ.lib|timing view at TT with the lanes as macros, functional mode (Liberty); estimate, typical-only SRAM model|handoff' \
	  --item 'dsc_core_fast.lib=$(HANDOFF_WORK)/$(1)/dsc_core_fast.lib|timing view at FF with the lanes as macros, functional mode (Liberty)|handoff' \
	  --item 'dsc_core.v=$(2)/dsc_core.v|final netlist, lanes as instances|$(7)' \
	  $(foreach corner,$(HANDOFF_CORNERS),--item 'dsc_core_$(corner).spef=$(4)/parasitics/$(HANDOFF_SPEF_$(corner)).spef|parasitics for $(HANDOFF_SPEF_$(corner)), top nets, extracted by sign-off|signoff') \
	  $(foreach mode,func shift,--item 'dsc_core_$(mode).sdc=$(HANDOFF_WORK)/$(1)/dsc_core_$(mode).sdc|constraints, $(mode) mode, resolved on the final tree at SS|handoff') \
	  --item 'dsc_core_pixel_pins.tsv=$(HANDOFF_WORK)/$(1)/dsc_core_pixel_pins.tsv|pixel bus pin pairs from south to north, both edges|handoff'
endef

# SIGNED-OFF DESIGN
HANDOFF_LANE_RECORDS = $(HANDOFF_LANE_SIGNOFF)/report.json $(HANDOFF_CORE_SIGNOFF)/report.json
$(eval $(call handoff_lane,dsc_lane,$(HANDOFF_LANE_FINAL),$(HANDOFF_LANE_ABSTRACT),$(HANDOFF_LANE_SIGNOFF),$(HANDOFF_LANE_RECORDS),$(HANDOFF_RUN),lane-final,lane-abstract))
$(eval $(call handoff_top,dsc_core,$(HANDOFF_CORE_FINAL),$(HANDOFF_LANE_ABSTRACT),$(HANDOFF_CORE_SIGNOFF),$(HANDOFF_CORE_SIGNOFF)/report.json,$(HANDOFF_RUN),core-final))

handoff: lane-final core-final
	$(call handoff_inputs,handoff,$(HANDOFF_SOURCES_dsc_lane) $(HANDOFF_SOURCES_dsc_core))
	@$(MAKE) --no-print-directory $(HANDOFF)/dsc_lane/MANIFEST.tsv $(HANDOFF)/dsc_core/MANIFEST.tsv
	python3 scripts/handoff_manifest.py --join $(HANDOFF)
	@for table in $(HANDOFF_WORK)/dsc_lane/budgets.tsv $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/dsc_core/clock_$(corner).tsv); do \
	  echo $$table; column -t $$table; done

# LATE CHANGE
HANDOFF_ECO_LANE_RECORDS = $(HANDOFF_ECO_LANE_SIGNOFF)/report.json $(HANDOFF_ECO_CORE_SIGNOFF)/report.json
$(eval $(call handoff_lane,dsc_lane_eco,$(HANDOFF_ECO_LANE_FINAL),$(HANDOFF_ECO_LANE_ABSTRACT),$(HANDOFF_ECO_LANE_SIGNOFF),$(HANDOFF_ECO_LANE_RECORDS),$(HANDOFF_ECO_RUN),lane-eco,lane-eco))
$(eval $(call handoff_top,dsc_core_eco,$(HANDOFF_ECO_CORE_FINAL),$(HANDOFF_ECO_LANE_ABSTRACT),$(HANDOFF_ECO_CORE_SIGNOFF),$(HANDOFF_ECO_CORE_SIGNOFF)/report.json,$(HANDOFF_ECO_RUN),core-eco))

handoff-eco: $(HANDOFF_ECO_LAYOUTS)
	@test -n "$(HANDOFF_ECO_RUN)" || { echo 'handoff-eco: HANDOFF_ECO_RUN names no sign-off run of the late change'; exit 1; }
	$(call handoff_inputs,handoff-eco,$(HANDOFF_SOURCES_dsc_lane_eco) $(HANDOFF_SOURCES_dsc_core_eco))
	@$(MAKE) --no-print-directory $(HANDOFF)/dsc_lane_eco/MANIFEST.tsv $(HANDOFF)/dsc_core_eco/MANIFEST.tsv
	python3 scripts/handoff_manifest.py --join $(HANDOFF)
	@for table in $(HANDOFF_WORK)/dsc_lane_eco/budgets.tsv $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/dsc_core_eco/clock_$(corner).tsv); do \
	  echo $$table; column -t $$table; done

# BAD INPUTS
# Each case passes only if the step fails and gives the expected reason.
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults

handoff-faults: CHECK_FAULTS = $(HANDOFF_FAULTS)
handoff-faults: $(HANDOFF_LIBERTY)/stamp
	rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)

	$(call expect_failure,inputs_missing,$(MAKE) --no-print-directory handoff -o lane-final -o core-final \
	  HANDOFF_LANE_SIGNOFF=$(HANDOFF_FAULTS)/none,handoff: missing or empty: $(HANDOFF_FAULTS)/none/report.json)
	$(call expect_failure,eco_missing,$(MAKE) --no-print-directory handoff-eco HANDOFF_ECO_LAYOUTS= HANDOFF_ECO_RUN=fault-case \
	  HANDOFF_ECO_LANE_FINAL=$(HANDOFF_FAULTS)/none,handoff-eco: missing or empty: $(HANDOFF_FAULTS)/none/dsc_lane.gds)

	printf 'layout' > $(HANDOFF_FAULTS)/dsc_lane.gds
	: > $(HANDOFF_FAULTS)/empty.lib
	printf '{"name": "dsc_lane", "verdict": "PASS", "inputs": {"%s": "%064d"}}\n' $(HANDOFF_FAULTS)/dsc_lane.gds 0 \
	  > $(HANDOFF_FAULTS)/record.json
	sed 's/"PASS"/"FAIL"/' $(HANDOFF_FAULTS)/record.json > $(HANDOFF_FAULTS)/record_failed.json
	$(call expect_failure,gds_changed,python3 scripts/handoff_manifest.py --folder $(HANDOFF_FAULTS)/out --run fault-case \
	  --record $(HANDOFF_FAULTS)/record.json --item 'dsc_lane.gds=$(HANDOFF_FAULTS)/dsc_lane.gds|layout|lane-final',differs from the file that sign-off)
	$(call expect_failure,view_empty,python3 scripts/handoff_manifest.py --folder $(HANDOFF_FAULTS)/out --run fault-case \
	  --record $(HANDOFF_LANE_SIGNOFF)/report.json --item 'dsc_lane_slow.lib=$(HANDOFF_FAULTS)/empty.lib|view|handoff',missing or empty inputs)
	$(call expect_failure,record_failed,python3 scripts/handoff_manifest.py --folder $(HANDOFF_FAULTS)/out --run fault-case \
	  --record $(HANDOFF_FAULTS)/record_failed.json --item 'dsc_lane.gds=$(HANDOFF_FAULTS)/dsc_lane.gds|layout|lane-final',not PASS)

	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(HANDOFF_LANE_SIGNOFF)/parasitics/SS.spef > $(HANDOFF_FAULTS)/short.spef
	$(call expect_failure,spef_short,env SDC_TOP=dsc_lane SDC_NETLIST=$(HANDOFF_LANE_FINAL)/dsc_lane.v SDC_LIBS='$(HANDOFF_LANE_SDC_LIBS)' \
	  SDC_SPEFS=$(HANDOFF_FAULTS)/short.spef SDC_IN=$(LANE_FUNC_SDC) SDC_OUT=$(HANDOFF_FAULTS)/short.sdc \
	  $(HANDOFF_SDC_RUN) flow/scripts/handoff_sdc.tcl,loaded nets have no parasitics)
	$(call expect_failure,view_no_def,env VIEW_LEFS='$(LANE_LEFS)' VIEW_DEF=$(HANDOFF_FAULTS)/none.def VIEW_LIBS='$(ASAP7_SS_LIBS)' \
	  VIEW_LANE_LIB=$(HANDOFF_LANE_ABSTRACT)/dsc_lane_slow.lib VIEW_SPEF=$(HANDOFF_FAULTS)/short.spef VIEW_SDC=$(LANE_FUNC_SDC) \
	  VIEW_OUT=$(HANDOFF_FAULTS)/none.lib VIEW_LIBRARY=none VIEW_CLOCKS=$(HANDOFF_FAULTS)/none.tsv \
	  $(HANDOFF_VIEW_RUN) flow/scripts/handoff_views.tcl,no file $(HANDOFF_FAULTS)/none.def)
	$(call expect_failure,lef_no_odb,env ABSTRACT_ODB=$(HANDOFF_FAULTS)/none.odb ABSTRACT_LEF=$(HANDOFF_FAULTS)/none.lef \
	  $(PNR_RUN) flow/scripts/handoff_abstract.tcl,no file $(HANDOFF_FAULTS)/none.odb)

	sed '3s/pix_in_data\[2\]/pix_in_data[999]/' flow/dsc_core/pixel_pins.txt > $(HANDOFF_FAULTS)/pixel_pins.txt
	$(call expect_failure,pin_missing,python3 scripts/handoff_pins.py $(HANDOFF_CORE_FINAL)/dsc_core.def $(HANDOFF_FAULTS)/pixel_pins.txt \
	  --out $(HANDOFF_FAULTS)/pins.tsv,pix_in_data[999] has no placed pin)
	$(call expect_failure,budgets_missing,python3 scripts/handoff_budgets.py $(HANDOFF_FAULTS)/none --out $(HANDOFF_FAULTS)/budgets.tsv,no timing facts)

.PHONY: handoff handoff-eco handoff-faults
