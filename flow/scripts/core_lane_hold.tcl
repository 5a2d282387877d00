# LANE RETURN HOLD MARGIN
# Sourced by the hold ECO on the routed top, after the design and its parasitics are loaded and every end
# has been repaired to the usual margin; a second repair follows.
#
# The top times a path out of a lane from the lane's fast timing view, and that view reads the lane's
# output registers about 11 to 12 ps later than the flat timing of both levels does: the
# configuration returns cfg_rdata[27] of u_lane3 and cfg_rvalid of u_lane1 held by +10.0 and +10.5 ps
# in the top's own sign-off and by -1.4 and -1.2 ps in the flat timing. The registers that a lane
# output reaches are therefore repaired to a larger hold margin: their clock pins get
# CORE_LANE_HOLD_EXTRA more hold uncertainty than the clock's own. This is a layout constraint only;
# sign-off and the flat timing keep the specification's uncertainty.

# Times in ps, the unit of the kit's libraries; the clock's own hold uncertainty is the functional
# SDC's 8 ps.
set lane_hold_extra $::env(CORE_LANE_HOLD_EXTRA)
set clock_hold_uncertainty 8.0

set lane_outputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
if {[llength $lane_outputs] == 0} {
  utl::error FLW 250 "core_lane_hold: no output pin of a lane was found"
}
set lane_ends [get_fanout -from $lane_outputs -endpoints_only -flat]

set clock_pins {}
foreach end $lane_ends {
  set cell [get_cells -quiet -of_objects $end]
  if {$cell eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins [get_full_name $pin]
    }
  }
}
set clock_pins [lsort -unique $clock_pins]
if {[llength $clock_pins] == 0} {
  utl::error FLW 251 "core_lane_hold: no register is reached from a lane output"
}
set clock_pin_objects {}
foreach name $clock_pins {
  lappend clock_pin_objects [sta::find_pin $name]
}
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $lane_hold_extra}] $clock_pin_objects

# Only the paths that start at a lane take the larger margin. The repair before this script took every
# path into these registers to the usual margin; the paths from the spine's registers and from the ports,
# the scan shift paths among them, are left out of this second repair, which would otherwise pad them
# too (70 delay cells on scan paths in run core-route-5). This is no timing exception of the design: it
# only narrows what the second repair aims at, and sign-off and the flat timing time every path with the
# specification's uncertainty. A check below fails if no path from a lane output is left in the repair.
# The lanes' own clock pins count among the registers' clock pins, so they are taken out of the list.
set register_cells [get_cells -of_objects $clock_pin_objects]
set spine_starts {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "dsc_lane"} {
    lappend spine_starts $pin
  }
}
set_false_path -hold -from [concat [all_inputs] $spine_starts] -to $register_cells
set lane_paths [find_timing_paths -path_delay min -through $lane_outputs -group_path_count 1]
set register_names [lmap cell $register_cells { get_full_name $cell }]
if {[llength $lane_paths] == 0 || [get_full_name [get_cells -of_objects [get_property [lindex $lane_paths 0] endpoint]]] \
    ni $register_names} {
  utl::error FLW 253 "core_lane_hold: no hold path from a lane output is left to a register that it reaches"
}
utl::info FLW 252 "[llength $clock_pins] registers reached from lane outputs are repaired with\
  [format %.1f $lane_hold_extra] ps more hold uncertainty"
