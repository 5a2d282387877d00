set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set unannotated_limit 10

proc fail {message} {
  puts "FLAT TIMING FAIL $::mode $::corner: $message"
  exit 1
}

# INPUTS
foreach name {FLAT_SDC FLAT_CORE_NETLIST FLAT_LANE_NETLIST FLAT_CORE_SPEF FLAT_LANE_SPEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name names no file ($::env($name))"
  }
}
foreach library $::env(FLAT_LIBS) {
  if {![file isfile $library]} {
    fail "no Liberty file $library"
  }
  read_liberty $library
}

# NETLISTS
# The lane netlist is linked under each of the four lane instances; no lane view is read.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_CORE_NETLIST)
if {[catch {link_design dsc_core} message]} {
  fail "link: $message"
}
set leaves 0
set missing {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    lappend missing [get_full_name $cell]
  }
}
if {[llength $missing]} {
  fail "[llength $missing] cells have no Liberty cell, such as [lindex $missing 0]"
}
foreach lane $lanes {
  if {[llength [get_cells -quiet $lane/*]] == 0} {
    fail "$lane holds no cells, so the lane netlist is not linked under it"
  }
}

# PARASITICS
# Each lane instance takes the lane's SPEF by path, the top its own. A driver whose net has no load (a spare
# output, an unread input) has no wire to annotate, so only loaded nets count.
# The top's SPEF is read first: read after the lanes', it left the top's nets unannotated in OpenSTA.
if {[catch {read_spef $::env(FLAT_CORE_SPEF)} message]} {
  fail "top SPEF: $message"
}
foreach lane $lanes {
  if {[catch {read_spef -path $lane $::env(FLAT_LANE_SPEF)} message]} {
    fail "lane SPEF under $lane: $message"
  }
}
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
    # a top port's net carries the port's name
    set net [get_nets -quiet $name]
  } else {
    continue
  }
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated $name
  }
}
set unannotated [lsort -unique $unannotated]
puts "drivers without parasitics: $drivers, of which [llength $unannotated] drive loads"
if {[llength $unannotated] > $unannotated_limit} {
  puts [join [lrange $unannotated 0 20] "\n"]
  fail "[llength $unannotated] loaded nets have no parasitics (at most $unannotated_limit may)"
}

# CONSTRAINTS
# The top's mode constraints, read against the built tree, so that the port budgets count from the mean
# arrival at the registers of both levels.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# UNCONSTRAINED ENDPOINTS
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
set endpoints [lmap line [split $unconstrained "\n"] {
  expr {[string match "  *" $line] ? [string trim $line] : [continue]}
}]
# The first stages of the reset synchronizers are bounded by set_max_delay from the asynchronous resets
# alone, and axi_rlast is unread, because the manager counts the beats itself. Sign-off reads these the same.
set allowed {axi_rlast *_reset_sync.stage1$_DFF_P_/D *_reset_*_sync.stage1$_DFF_P_/D}
set endpoints [lmap endpoint $endpoints {
  set known 0
  foreach pattern $allowed {
    if {[string match $pattern $endpoint]} {
      set known 1
    }
  }
  expr {$known ? [continue] : $endpoint}
}]
puts "unconstrained endpoints: [llength $endpoints]"
if {[llength $endpoints]} {
  puts [join [lrange $endpoints 0 20] "\n"]
  fail "[llength $endpoints] endpoints are unconstrained"
}

# SLACK
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
puts [format "FLAT TIMING %-5s %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
  $mode $corner $setup $setup_tns $hold $hold_tns]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
if {$setup < 0 || $hold < 0} {
  fail "negative slack"
}

# CLOCK ACROSS BOTH LEVELS
# Sign-off counts one level's registers only. Here every flop of clk in both levels gives its clock
# arrival (late, rising): insertion and skew over all of them, and the port registers of the lane
# boundary on both sides (the lanes' registers behind their pins and the spine's registers that face
# them) against the mean arrival of all. The limit is the specification's for ASAP7, 5% of the period or
# 30 ps, whichever is larger, as sign-off reads it at each level (55.55 ps at 1.111 ns).
# FLAT_PORT_SKEW_LIMIT (ps) overrides it, which the project's bad-input case uses.
set clock [get_clocks clk]
set port_skew_limit [expr {max(0.05 * [get_property $clock period], 30.0)}]
if {[info exists ::env(FLAT_PORT_SKEW_LIMIT)]} {
  set port_skew_limit $::env(FLAT_PORT_SKEW_LIMIT)
}
set arrival [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin eq ""} continue
  if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] clk] < 0} continue
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  dict set arrival [get_full_name $cell] $value
}
if {[dict size $arrival] < 1000} {
  fail "only [dict size $arrival] flops of clk found"
}
set values [dict values $arrival]
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]

# Port registers of the lane boundary: through the pins of each lane, except the clock, the scan
# chains and scan enable, the first register on either side.
set boundary [dict create]
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[string match "$lane/clk" [get_full_name $pin]] || [regexp {/(scan_|test_mode)} [get_full_name $pin]]} continue
    set found [concat [get_fanin -to $pin -startpoints_only -flat -only_cells] \
      [get_fanout -from $pin -endpoints_only -flat -only_cells]]
    foreach cell $found {
      set full [get_full_name $cell]
      if {[dict exists $arrival $full]} {
        dict set boundary $full [dict get $arrival $full]
      }
    }
  }
}
if {[dict size $boundary] < 100} {
  fail "only [dict size $boundary] port registers found at the lane boundary"
}
set worst_name ""
set worst 0.0
dict for {name value} $boundary {
  if {abs($value - $mean) > $worst} {
    set worst [expr {abs($value - $mean)}]
    set worst_name $name
  }
}
set boundary_values [dict values $boundary]
puts [format "FLAT CLOCK %-5s %-4s clk flops %d: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $mode $corner [llength $values] $earliest $latest $mean [expr {$latest - $earliest}]]
puts [format "FLAT CLOCK %-5s %-4s lane boundary: %d port registers, %.1f to %.1f ps, at most %.1f ps from the mean (%s), limit %.1f ps" \
  $mode $corner [dict size $boundary] [tcl::mathfunc::min {*}$boundary_values] [tcl::mathfunc::max {*}$boundary_values] \
  $worst $worst_name $port_skew_limit]
if {$worst > $port_skew_limit} {
  fail [format "a port register of the lane boundary is clocked %.1f ps from the mean, over %.1f ps" $worst $port_skew_limit]
}
puts "FLAT TIMING PASS $mode $corner"
