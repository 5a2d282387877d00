# PLACED OR FINAL LANE
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LANE_EXPORT_STAGE)
set routed [expr {$stage ne "3_place"}]
load_design $stage.odb $stage.sdc
set out $::env(LANE_EXPORT)
set block [ord::get_db_block]

# SUPPLIES
# Cells added after the grid (repair buffers, chain buffers) join the
# supplies here. Any cell left without both supplies stops the flow.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$unconnected} {
  utl::error FLW 141 "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# MACROS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 142 "macro [$inst getName] is not fixed"
  }
}
check_placement -verbose

# PARASITICS
# The routed lane is timed on extracted parasitics, read for each corner on
# its own; one read for all corners leaves the fast corner's hold a few
# picoseconds off.
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/dsc_lane.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $out/dsc_lane.spef
  }
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# check_setup lists unconstrained endpoints, unclocked registers and ports
# without a delay; the flow fails on any of them.
check_setup -verbose > $out/setup_check.txt

# TIMING
set report [open $out/timing.txt w]
foreach scene [sta::scenes] {
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" [$scene name] $setup $tns $hold]
}
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.txt
report_design_area > $out/area.txt

# CELLS AND VT MIX
# Taps are left out of the cell count; the SLVT share is of the rest. Fill
# and decap cells count nowhere, not even in the utilization.
set counts {logic 0 slvt 0 flops 0 taps 0 macros 0}
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts logic
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $out/stats.txt w]
puts $report "cells [dict get $counts logic] (flops [dict get $counts flops], taps [dict get $counts taps] not counted)"
puts $report [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]]
puts $report [format "cell_area_um2 %.1f (with taps)" $cell_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

# CLOCK TREE
if {$routed} {
  sta::redirect_file_begin $out/clock.txt
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  foreach scene [sta::scenes] {
    report_clock_latency -scenes $scene -digits 1
  }
  sta::redirect_file_end
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
}

# VIEWS
# The final lane's DEF and netlist come from the flow's final step, which
# also streams the GDS from that DEF.
if {!$routed} {
  write_def $out/dsc_lane.def
  write_verilog -remove_cells {TAPCELL*} $out/dsc_lane.v

  # The equivalence check compares functional mode, against an RTL whose scan
  # outputs are tied low: a copy of the netlist leaves the scan outputs out.
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells {TAPCELL*} $out/dsc_lane_functional.v
}
