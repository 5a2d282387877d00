# PROJECT CHECKS
# What sign-off does not measure. Results go to build/checks.
CHECK_BUILD = build/checks
CHECK_FAULTS = $(CHECK_BUILD)/faults
CHECK_LANE_NETLIST = $(LANE_PLACED)/dsc_lane.v
CHECK_CORE_DEF = $(CORE_PLACED)/dsc_core.def
CHECK_LANE_ROUTED = $(LANE_RESULTS)/5_2_route.odb
CHECK_LANE_REPORT ?= build/signoff/dsc_lane/report.json
CHECK_CORE_REPORT ?= build/signoff/dsc_core/report.json
LANE_UTIL_TOLERANCE ?= 0.5

.PHONY: checks checks-scan-lane checks-scan-core checks-reset checks-slvt checks-utilization checks-pixel-channel \
  checks-ir checks-read-grant checks-faults

checks: checks-scan-lane checks-reset checks-slvt checks-utilization checks-pixel-channel checks-read-grant

# SCAN SHIFT
checks-scan-lane: lane-place
	python3 scripts/scan_shift.py $(CHECK_LANE_NETLIST) --top dsc_lane --chains 4 \
	  --models rtl/macros/fakeram_256x64.sv --simulate '$(CHECK_GATE_SIM)' --build $(CHECK_BUILD)/scan_lane

# The final top netlist with the final lane netlist below it: the lane's chains are stitched again after its
# clock tree, so the placed lane netlist holds other chains than the lane's layout.
checks-scan-core: core-final lane-final
	python3 scripts/scan_shift.py $(CORE_FINAL)/dsc_core.v $(LANE_FINAL)/dsc_lane.v --top dsc_core --chains 20 \
	  --models rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_128x64.sv --simulate '$(CHECK_GATE_SIM)' \
	  --build $(CHECK_BUILD)/scan_core

# RESET FROM UNKNOWN
checks-reset:
	python3 scripts/reset_x.py --simulate '$(CHECK_SIM)' --build $(CHECK_BUILD)/reset_x

# SLVT SHARE
checks-slvt: lane-place core-place
	python3 scripts/slvt_share.py --lane $(CHECK_LANE_NETLIST) --top $(CHECK_CORE_DEF) --liberty $(ASAP7_SS_LIBS)

# LANE UTILIZATION
# Against the 53% target, within LANE_UTIL_TOLERANCE points since the outline was frozen; an empty
# tolerance only reports.
checks-utilization: lane-route
	@mkdir -p $(CHECK_BUILD)
	LAYOUT_ODB=$(CHECK_LANE_ROUTED) UTIL_TOLERANCE=$(LANE_UTIL_TOLERANCE) \
	  $(CHECK_LAYOUT_RUN) scripts/lane_utilization.tcl > $(CHECK_BUILD)/utilization.log 2>&1; \
	  status=$$?; sed -n '/^kind /,$$p' $(CHECK_BUILD)/utilization.log; \
	  test $$status -eq 0 && grep -q -E '^LANE UTILIZATION (PASS|REPORTED)' $(CHECK_BUILD)/utilization.log

# PIXEL CHANNEL
# Channel widths and the bit order of the bus on both edges. The committed pin order is checked by core-pin-order.
checks-pixel-channel: core-place
	python3 scripts/pixel_channel.py $(CHECK_CORE_DEF) $(CORE_LANE_LEF)

# READ-GRANT SLACK
# The final lane at SS on the lane sign-off run's parasitics, against the 100 ps kept for the late change.
CHECK_LANE_SPEF ?= build/signoff/dsc_lane/parasitics/SS.spef
CHECK_READ_GRANT = env RG_NETLIST=$(LANE_FINAL)/dsc_lane.v RG_SPEF=$(CHECK_LANE_SPEF) RG_SDC=$(LANE_FUNC_SDC) \
  RG_LIBS='$(ASAP7_SS_LIBS) $(LANE_MACRO_LIBS)'

checks-read-grant:
	@mkdir -p $(CHECK_BUILD)
	$(CHECK_READ_GRANT) $(CHECK_LAYOUT_RUN) scripts/read_grant_slack.tcl > $(CHECK_BUILD)/read_grant.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|READ GRANT)' $(CHECK_BUILD)/read_grant.log; \
	  test $$status -eq 0 && grep -q '^READ GRANT PASS' $(CHECK_BUILD)/read_grant.log

# IR SUM
checks-ir:
	python3 scripts/ir_sum.py --lane $(CHECK_LANE_REPORT) --top $(CHECK_CORE_REPORT)

# BAD INPUTS
# Each check on a copy with one fault, or with a file missing. A case passes
# only if its check fails and gives the expected reason.
define expect_failure
	@if $(2) > $(CHECK_FAULTS)/$(1).log 2>&1; then cat $(CHECK_FAULTS)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
	  elif ! grep -q -F '$(3)' $(CHECK_FAULTS)/$(1).log; then cat $(CHECK_FAULTS)/$(1).log; echo "$(1): failed, but not with '$(3)'"; exit 1; \
	  else grep -F '$(3)' $(CHECK_FAULTS)/$(1).log | head -2; echo "$(1): failed, as it must"; fi
endef

checks-faults: lane-place core-place lane-route
	rm -rf $(CHECK_FAULTS) && mkdir -p $(CHECK_FAULTS)

	awk '/\.SI\(/ && !/scan_in/ && ++count == 800 { sub(/\.SI\([^)]*\)/, ".SI(scan_cut)") } { print }' \
	  $(CHECK_LANE_NETLIST) > $(CHECK_FAULTS)/dsc_lane_cut.v
	$(call expect_failure,scan_cut,python3 scripts/scan_shift.py $(CHECK_FAULTS)/dsc_lane_cut.v --top dsc_lane --chains 4 \
	  --models rtl/macros/fakeram_256x64.sv --simulate '$(CHECK_GATE_SIM)' --build $(CHECK_FAULTS)/scan_cut,the pattern does not come out)
	$(call expect_failure,scan_missing,python3 scripts/scan_shift.py $(CHECK_FAULTS)/none.v --top dsc_lane --chains 4 \
	  --simulate '$(CHECK_GATE_SIM)' --build $(CHECK_FAULTS)/scan_missing,no file)
	sed '70a\ this is not a netlist @' $(CHECK_LANE_NETLIST) > $(CHECK_FAULTS)/dsc_lane_unreadable.v
	$(call expect_failure,scan_unreadable,python3 scripts/scan_shift.py $(CHECK_FAULTS)/dsc_lane_unreadable.v --top dsc_lane --chains 4 \
	  --simulate '$(CHECK_GATE_SIM)' --build $(CHECK_FAULTS)/scan_unreadable,cannot read)
	$(call expect_failure,scan_timeout,python3 scripts/scan_shift.py $(CHECK_LANE_NETLIST) --top dsc_lane --chains 4 \
	  --models rtl/macros/fakeram_256x64.sv --simulate '$(CHECK_GATE_SIM)' --build $(CHECK_FAULTS)/scan_timeout --timeout 0,ran past)

	grep -v "cmd_irq *<= 1'b0;" rtl/spine/dsc_cmd_port.sv > $(CHECK_FAULTS)/dsc_cmd_port.sv
	$(call expect_failure,reset_irq,python3 scripts/reset_x.py --simulate '$(CHECK_SIM)' \
	  --replace rtl/spine/dsc_cmd_port.sv=$(CHECK_FAULTS)/dsc_cmd_port.sv --build $(CHECK_FAULTS)/reset_irq,cmd_irq: unknown)

	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(CHECK_LANE_NETLIST) > $(CHECK_FAULTS)/dsc_lane_slvt.v
	$(call expect_failure,slvt,python3 scripts/slvt_share.py --lane $(CHECK_FAULTS)/dsc_lane_slvt.v --top $(CHECK_CORE_DEF) \
	  --liberty $(ASAP7_SS_LIBS),FIGURE slvt_share_pct)

	$(call expect_failure,utilization,env LAYOUT_ODB=$(CHECK_LANE_ROUTED) UTIL_TARGET=60 UTIL_TOLERANCE=0.5 $(CHECK_LAYOUT_RUN) \
	  scripts/lane_utilization.tcl,more than 0.5 points)
	$(call expect_failure,utilization_missing,env LAYOUT_ODB=$(CHECK_FAULTS)/none.odb $(CHECK_LAYOUT_RUN) \
	  scripts/lane_utilization.tcl,names no file)

	sed -e 's/^\( *- \)pix_out_data\[3\] + NET pix_out_data\[3\] /\1pix_out_data[4] + NET pix_out_data[3] /' \
	  -e 's/^\( *- \)pix_out_data\[4\] + NET pix_out_data\[4\] /\1pix_out_data[3] + NET pix_out_data[4] /' \
	  $(CHECK_CORE_DEF) > $(CHECK_FAULTS)/dsc_core_swapped.def
	$(call expect_failure,pixel_order,python3 scripts/pixel_channel.py $(CHECK_FAULTS)/dsc_core_swapped.def $(CORE_LANE_LEF),bit order differs)
	awk '$$2 == "u_lane0" && $$3 == "dsc_lane" { $$8 += 1000 } { print }' $(CHECK_CORE_DEF) > $(CHECK_FAULTS)/dsc_core_wide.def
	$(call expect_failure,channel_width,python3 scripts/pixel_channel.py $(CHECK_FAULTS)/dsc_core_wide.def $(CORE_LANE_LEF),too wide)

	$(call expect_failure,read_grant,$(CHECK_READ_GRANT) RG_LIMIT=1000 $(CHECK_LAYOUT_RUN) scripts/read_grant_slack.tcl,kept for the late change)
	$(call expect_failure,read_grant_missing,$(CHECK_READ_GRANT) RG_NETLIST=$(CHECK_FAULTS)/none.v $(CHECK_LAYOUT_RUN) \
	  scripts/read_grant_slack.tcl,names no file)

	sed '4s/, \([0-9.]*\)\],$$/, 1\1],/' signoff/dsc_core.sources.toml > $(CHECK_FAULTS)/sources_moved.toml
	$(call expect_failure,sources_moved,$(MAKE) --no-print-directory core-sources-check CORE_SOURCES_FILE=$(CHECK_FAULTS)/sources_moved.toml,is out of date)

	printf '{"top": "dsc_core", "figures": {"ir_drop_pct": 2.9}}\n' > $(CHECK_FAULTS)/core_report.json
	$(call expect_failure,ir_missing,python3 scripts/ir_sum.py --lane $(CHECK_FAULTS)/none.json --top $(CHECK_FAULTS)/core_report.json,no report)
	printf '{"top": "dsc_lane", "figures": {"ir_drop_pct": 0.5}}\n' > $(CHECK_FAULTS)/lane_report.json
	$(call expect_failure,ir_over,python3 scripts/ir_sum.py --lane $(CHECK_FAULTS)/lane_report.json --top $(CHECK_FAULTS)/core_report.json,FIGURE ir_drop_sum_pct)
	printf '{"top": "dsc_lane", "figures": {}}\n' > $(CHECK_FAULTS)/lane_no_ir.json
	$(call expect_failure,ir_no_figure,python3 scripts/ir_sum.py --lane $(CHECK_FAULTS)/lane_no_ir.json --top $(CHECK_FAULTS)/core_report.json,no ir_drop_pct)
