proc fail {message} {
  puts "HANDOFF SDC FAIL: $message"
  exit 1
}

# INPUTS
foreach name {SDC_TOP SDC_NETLIST SDC_LIBS SDC_SPEFS SDC_IN SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(SDC_LIBS) $::env(SDC_NETLIST) $::env(SDC_SPEFS) $::env(SDC_IN)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "no file $file"
  }
}
foreach library $::env(SDC_LIBS) {
  read_liberty $library
}
read_verilog $::env(SDC_NETLIST)
if {[catch {link_design $::env(SDC_TOP)} message]} {
  fail "link: $message"
}
set missing {}
foreach cell [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    lappend missing [get_full_name $cell]
  }
}
if {[llength $missing]} {
  fail "[llength $missing] cells have no Liberty cell, such as [lindex $missing 0]"
}

# PARASITICS
# Every SPEF handed off must annotate every loaded net of the netlist handed off. The last one read stays
# for the constraints below. A driver whose net has no load has no wire to annotate.
foreach spef $::env(SDC_SPEFS) {
  if {[catch {read_spef $spef} message]} {
    fail "$spef: $message"
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
    fail "no annotation report for $spef"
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
  puts "$spef: drivers without parasitics $drivers, of which [llength $unannotated] drive loads"
  if {[llength $unannotated]} {
    puts [join [lrange [lsort -unique $unannotated] 0 20] "\n"]
    fail "[llength $unannotated] loaded nets have no parasitics in $spef"
  }
}

# CONSTRAINTS
# Read against the built tree, so that the port budgets count from the mean arrival at the registers, and
# written back with every reference resolved: the file handed off needs no sourced helper.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 1 -digits 1
report_checks -path_delay min -format end -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
if {![file isfile $::env(SDC_OUT)] || [file size $::env(SDC_OUT)] == 0} {
  fail "no SDC written to $::env(SDC_OUT)"
}
if {[regexp {\msource\M} [read [open $::env(SDC_OUT)]]]} {
  fail "$::env(SDC_OUT) still sources a file"
}
puts "HANDOFF SDC written: $::env(SDC_OUT)"
