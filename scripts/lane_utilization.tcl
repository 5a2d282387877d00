foreach name {LAYOUT_ODB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "LANE UTILIZATION FAIL: $name is not set or names no file"
    exit 1
  }
}
set target [expr {[info exists ::env(UTIL_TARGET)] ? $::env(UTIL_TARGET) : 53.0}]

if {[catch {read_db $::env(LAYOUT_ODB)} message]} {
  puts "LANE UTILIZATION FAIL: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "LANE UTILIZATION FAIL: no block in $::env(LAYOUT_ODB)"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

# AREA BY KIND
# Taps and end caps count with the cells, fill and decap (CORE SPACER) do not.
set areas [dict create cells 0.0 taps 0.0 macros 0.0 spacers 0.0]
set counts [dict create cells 0 taps 0 macros 0 spacers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
    set kind taps
  } elseif {$type eq "CORE_SPACER"} {
    set kind spacers
  } elseif {[string match CORE* $type]} {
    set kind cells
  } else {
    puts "LANE UTILIZATION FAIL: [$inst getName] is a $type cell ([$master getName])"
    exit 1
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}

# REPORT
puts [format "%-22s %8s %12s" kind count "area (um2)"]
foreach {kind label} {cells "standard cells" taps "taps and end caps" macros "macros" spacers "fill and decap (left out)"} {
  puts [format "%-22s %8d %12.1f" $label [dict get $counts $kind] [dict get $areas $kind]]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "core %.3f x %.3f um = %.1f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
puts [format "FIGURE lane_utilization_pct %.2f" $utilization]
puts [format "distance from the %.0f%% target: %+.2f points" $target [expr {$utilization - $target}]]

if {[info exists ::env(UTIL_TOLERANCE)] && $::env(UTIL_TOLERANCE) ne ""} {
  if {abs($utilization - $target) > $::env(UTIL_TOLERANCE)} {
    puts "LANE UTILIZATION FAIL (more than $::env(UTIL_TOLERANCE) points from the target)"
    exit 1
  }
  puts "LANE UTILIZATION PASS (within $::env(UTIL_TOLERANCE) points of the target)"
} else {
  puts "LANE UTILIZATION REPORTED"
}
exit 0
