# FINAL TOP
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out $::env(CORE_EXPORT)
set block [ord::get_db_block]

# SUPPLIES
# Cells added after the grid (repair, hold and chain buffers) join the supplies here. Any cell left without
# both supplies stops the flow.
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
  utl::error FLW 241 "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# PARASITICS
# One set of extraction rules serves both corners; each corner reads the SPEF on its own.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/dsc_core.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $out/dsc_core.spef
}

# CONSTRAINTS
# Both resets carry set_max_delay alone, which also bounds the first stages of their synchronizers, and
# axi_rlast is unread. Anything else that check_setup lists goes to untimed.txt, which fails the flow.
check_setup -verbose > $out/setup_check.txt
set allowed {rst_n rst_ring_n axi_rlast *_reset_sync.stage1$_DFF_P_/D *_reset_*_sync.stage1$_DFF_P_/D}
set untimed [open $out/untimed.txt w]
set check [open $out/setup_check.txt]
while {[gets $check line] >= 0} {
  if {![string match "  *" $line]} continue
  set known 0
  foreach pattern $allowed {
    if {[string match $pattern [string trim $line]]} {
      set known 1
    }
  }
  if {!$known} {
    puts $untimed [string trim $line]
  }
}
close $check
close $untimed

# TIMING
set report [open $out/timing.txt w]
foreach scene [sta::scenes] {
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
    [$scene name] $setup $setup_tns $hold $hold_tns]
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt

# CLOCK TREE
report_clock_skew -digits 1 > $out/clock.txt
report_clock_latency -include_internal_latency -digits 1 >> $out/clock.txt
