source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# TIMING
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "== $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS
set block [ord::get_db_block]
set cells 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match "*_SL" [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, cell area %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area
