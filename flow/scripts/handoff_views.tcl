proc fail {message} {
  puts "HANDOFF VIEW FAIL: $message"
  exit 1
}

# INPUTS
foreach name {VIEW_LEFS VIEW_DEF VIEW_LIBS VIEW_LANE_LIB VIEW_SPEF VIEW_SDC VIEW_OUT VIEW_LIBRARY VIEW_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(VIEW_LEFS) $::env(VIEW_LIBS) $::env(VIEW_LANE_LIB) $::env(VIEW_DEF) $::env(VIEW_SPEF) $::env(VIEW_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "no file $file"
  }
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach library [concat $::env(VIEW_LIBS) $::env(VIEW_LANE_LIB)] {
  read_liberty $library
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# PARASITICS
# A driver whose net has no load (a spare output, an unread input) has no wire to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
  fail "no annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    continue
  }
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated $name
  }
}
puts "drivers without parasitics: $drivers, of which [llength $unannotated] drive loads"
if {[llength $unannotated]} {
  puts [join [lrange [lsort -unique $unannotated] 0 20] "\n"]
  fail "[llength $unannotated] loaded nets have no parasitics in $::env(VIEW_SPEF)"
}

# CONSTRAINTS
# The views SDC is the functional SDC without set_driving_cell, which the timing model would otherwise count
# into every arc from the clock port. The model carries no source latency.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_clock_min_period
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1

# CLOCK AT THE LANES
# Rising clk arrival at each lane's clock pin against the mean arrival at the spine's port registers for that
# lane; the difference is the insertion that the top's tree leaves for the lane's own tree. The lane view's
# clock tree arcs give the insertion that the lane has.
proc rise_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no rising clk arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

set lane_tree {}
set library_text [read [open $::env(VIEW_LANE_LIB)]]
foreach type {min max} {
  set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
  if {![regexp $pattern $library_text -> value]} {
    fail "the lane view has no ${type}_clock_tree_path arc on clk"
  }
  lappend lane_tree $value
}

set report [open $::env(VIEW_CLOCKS) w]
puts $report [join {lane pin_early_ps pin_late_ps port_registers port_mean_ps allowed_ps lane_tree_min_ps lane_tree_max_ps} "\t"]
foreach lane {0 1 2 3} {
  lassign [rise_arrival [get_pins u_lane$lane/clk]] pin_early pin_late
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match "u_spine.g_lane\\\[$lane\\\].u_lane_port.*" [get_full_name $pin]]} continue
    lassign [rise_arrival $pin] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    fail "no port registers of lane $lane"
  }
  set mean [expr {$sum / $count}]
  set allowed [expr {$mean - ($pin_early + $pin_late) / 2.0}]
  puts $report [join [list u_lane$lane $pin_early $pin_late $count [format %.1f $mean] [format %.1f $allowed] {*}$lane_tree] "\t"]
}
close $report
puts [read [open $::env(VIEW_CLOCKS)]]

# TIMING MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_OUT)
if {![file isfile $::env(VIEW_OUT)] || [file size $::env(VIEW_OUT)] == 0} {
  fail "no view written to $::env(VIEW_OUT)"
}
puts "HANDOFF VIEW written: $::env(VIEW_OUT)"
