# LATE CHANGE ON THE HELD LANE
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set began [clock seconds]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# START STATE
set start_places {}
set start_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set clock_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    dict set clock_wires [$net getName] [[$net getWire] getLength]
  }
}

# Every cell of the start is held from here to the end. A change of placement status inside the
# incremental route would send every net to the global router again.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# EDITS
set touched {}
set new_cells {}
set hold_cells {}
set spares {}
set reconnected 0
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set words [split $line \t]
  switch [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    cell {
      lassign $words kind name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 191 "no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
      $inst setPlacementStatus PLACED
      lappend new_cells $name
      if {[string match eco_hold_* $name]} {
        lappend hold_cells $inst
      }
    }
    spare {
      # A spare that takes a gate keeps its place and becomes logic.
      set inst [$block findInst [lindex $words 1]]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
          $iterm disconnect
        }
      }
      lappend spares $inst
    }
    pin -
    rewire {
      lassign $words kind inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 192 "no instance $inst_name"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        utl::error FLW 193 "no pin $inst_name/$pin_name or net $net_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $net_name 1
      if {$kind eq "rewire"} {
        incr reconnected
      }
    }
  }
}
close $edits
global_connect

# No start cell goes: a net that the edits leave without a reader is an error of the patch.
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [string match spare_low_* $net_name]} {
    continue
  }
  set readers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }
  if {!$readers} {
    utl::error FLW 194 "net $net_name has no reader after the edits"
  }
}
utl::info FLW 195 "[llength $new_cells] new cells, [llength $spares] spares, $reconnected readers reconnected"

# LEGAL PLACES
# The compare group goes into the upper part of the pair channel that holds the streams'
# registers, as a region of its own: the rows there are half empty and few SRAM pin wires pass.
# In the rows south of the SRAMs, beside the commit unit, the group crowded the channel's mouth,
# where the SRAM pin wires leave. The gates at the grant and address points stay at the mean
# place of their pins. Every start cell is held, so only new cells move.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getBBox]
  }
}
set srams [lsort -integer -index 0 [lmap box $srams {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
set streams {}
foreach inst [$block getInsts] {
  if {[string match {g_stream*read_word*} [$inst getName]]} {
    lappend streams [lindex [$inst getLocation] 0]
  }
}
set stream_x [expr {[tcl::mathop::+ {*}$streams] / double([llength $streams])}]
set hold_box {}
foreach {west east} $srams {
  if {[lindex $west 2] <= $stream_x && $stream_x <= [lindex $east 0]} {
    set top [lindex $west 3]
    set hold_box [list [lindex $west 2] [expr {$top - int($::env(ECO_HOLD_HEIGHT) * $dbu)}] [lindex $east 0] $top]
  }
}
if {$hold_box eq ""} {
  utl::error FLW 198 "no pair channel holds the streams' registers"
}
set region [odb::dbRegion_create $block read_hold]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$hold_box
set group [odb::dbGroup_create $region read_hold]
foreach inst $hold_cells {
  $group addInst $inst
  set location [$inst getLocation]
  set x [expr {min(max([lindex $location 0], [lindex $hold_box 0]), [lindex $hold_box 2] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([lindex $location 1], [lindex $hold_box 1]), [lindex $hold_box 3] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
}
utl::info FLW 196 "compare group of [llength $hold_cells] cells in [lmap value $hold_box {expr {$value / double($dbu)}}] um"
global_placement -incremental -density $::env(ECO_DENSITY) -skip_initial_place
detailed_placement
check_placement -verbose

# ROUTING
# The wires of every net whose pins changed go, and the router takes those nets again. Clock
# nets are not touched.
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
# The corners of the channel's mouth, where the SRAM pin wires of both macros turn south, are
# the first to fill: the global router keeps part of their tracks from the changed nets.
if {$::env(ECO_MOUTH_ADJUST) > 0} {
  foreach {west east} $srams {
    if {[lindex $west 2] <= $stream_x && $stream_x <= [lindex $east 0]} {
      set bottom [lindex $west 1]
      set reach [expr {int(6 * $dbu)}]
      foreach corner [list [list [expr {[lindex $west 2] - $reach / 6}] [expr {$bottom - $reach / 2}] \
                                 [expr {[lindex $west 2] + $reach}] [expr {$bottom + $reach / 2}]] \
                           [list [expr {[lindex $east 0] - $reach}] [expr {$bottom - $reach / 2}] \
                                 [expr {[lindex $east 0] + $reach / 6}] [expr {$bottom + $reach / 2}]]] {
        foreach layer {M2 M3 M4 M5} {
          set_global_routing_region_adjustment [lmap value $corner {expr {$value / double($dbu)}}] \
            -layer $layer -adjustment $::env(ECO_MOUTH_ADJUST)
        }
      }
    }
  }
}
global_route -end_incremental -allow_congestion
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
  orfs_write_db $::env(RESULTS_DIR)/eco_global_route.odb
  exit
}

proc route_violations {} {
  set path $::env(REPORTS_DIR)/5_route_drc.rpt
  file delete $path
  detailed_route -check_only -output_drc $path -verbose 0
  if {![file exists $path]} {
    utl::error FLW 188 "the router wrote no report of its violations"
  }
  set report [open $path]
  set count [regexp -all {violation type} [read $report]]
  close $report
  return $count
}
# Where the router leaves violations, the signal nets whose global route passes within a margin
# of them lose their wires and take a new global and detailed route; the clock nets keep theirs.
proc violation_boxes {margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set boxes {}
  foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]] {
    lappend boxes [list [expr {int(($x1 - $margin) * $dbu)}] [expr {int(($y1 - $margin) * $dbu)}] \
      [expr {int(($x2 + $margin) * $dbu)}] [expr {int(($y2 + $margin) * $dbu)}]]
  }
  close $report
  # overlapping boxes are joined
  set joined 1
  while {$joined} {
    set joined 0
    set merged {}
    foreach box $boxes {
      set placed 0
      for {set index 0} {$index < [llength $merged]} {incr index} {
        lassign [lindex $merged $index] x1 y1 x2 y2
        lassign $box a1 b1 a2 b2
        if {$a1 <= $x2 && $a2 >= $x1 && $b1 <= $y2 && $b2 >= $y1} {
          lset merged $index [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
          set placed 1
          set joined 1
          break
        }
      }
      if {!$placed} {
        lappend merged $box
      }
    }
    set boxes $merged
  }
  return $boxes
}

proc overlaps {box areas} {
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

proc reroute_around {boxes} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getITerms]] == 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || ![overlaps [$wire getBBox] $boxes]} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[overlaps [$guide getBox] $boxes]} {
        lappend nets $net
        break
      }
    }
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # a pin connected again marks the net for the incremental global route
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
  global_route -end_incremental -allow_congestion
  utl::info FLW 199 "[llength $nets] signal nets routed again around [llength $boxes] violations"
  return [llength $nets]
}

# Clock nets are dont_touch while the router works, and are never routed again; the router can
# still move parts of their wires to make way, which the figure clock_nets_changed counts.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
# Each call of the router is held to a few iterations: a route that does not close in them gains
# more from the reroute around its violations than from further iterations.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
detailed_route {*}$route_arguments
set widened 0
set violations [route_violations]
for {set round 1} {$round <= $::env(ECO_REROUTE_ROUNDS) && $violations} {incr round} {
  utl::info FLW 197 "$violations routing violations left; routing again around them"
  incr widened [reroute_around [violation_boxes $::env(ECO_REROUTE_MARGIN)]]
  detailed_route {*}$route_arguments
  set violations [route_violations]
}
if {[repair_antennas]} {
  detailed_route {*}$route_arguments
}
set violations [route_violations]
if {$violations} {
  set violations [finish_route]
  utl::info FLW 189 "$violations routing violations left after the markers were mended"
}
set antennas [check_antennas]

# TIMING
# The changed paths are timed on extracted parasitics at both corners. Repair runs only where a
# path through a new cell misses setup, or hold by less than the flow's hold margin, and every
# start cell is dont_touch for it, so that it sizes and buffers the new cells and their nets alone.
set_propagated_clock [all_clocks]
set extraction [list -ext_model_file $::env(RCX_RULES) -for_timing]
extract_parasitics {*}$extraction
proc new_path_misses {new_cells hold_margin} {
  set misses 0
  foreach scene [sta::scenes] {
    foreach {kind limit} [list max 0 min $hold_margin] {
      foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 500 -slack_max $limit] {
        foreach point [get_property $path points] {
          if {[dict exists $new_cells [get_full_name [get_cells -of_objects [get_property $point pin]]]]} {
            incr misses
            break
          }
        }
      }
    }
  }
  return $misses
}
set new_names {}
foreach name $new_cells {
  dict set new_names $name 1
}
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set misses [new_path_misses $new_names $hold_margin]
utl::info FLW 185 "$misses paths through new cells to repair"
if {$misses} {
  set untouched {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend untouched $inst
    }
  }
  repair_routed_timing -rounds 3 -skip_layers -hold_margin $hold_margin -extract_args $extraction
  foreach inst $untouched {
    $inst setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
      dict set new_names [$inst getName] 1
    }
  }
  set misses [new_path_misses $new_names $hold_margin]
  utl::info FLW 186 "$misses paths through new cells to repair after repair"
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins}

foreach net $clock_nets {
  $net setDoNotTouch 0
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# FIGURES
set added 0
set moved 0
set resized 0
set removed 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[$inst getLocation] ne $place} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
    incr resized
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $start_places [$inst getName]]} {
    incr added
  }
}
set clock_changed 0
dict for {name length} $clock_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] getLength] != $length} {
    incr clock_changed
  }
}
set figures [open $::env(ECO_FIGURES) w]
foreach {figure value} [list cells_added $added spares_used [llength $spares] cells_removed $removed \
    cells_resized $resized cells_moved $moved readers_reconnected $reconnected nets_rerouted $rerouted nets_widened $widened \
    clock_nets_changed $clock_changed drc_violations $violations antenna_violations $antennas new_path_misses $misses \
    run_time_s [expr {[clock seconds] - $began}]] {
  puts $figures "$figure $value"
  puts "ECO FIGURE $figure $value"
}
close $figures
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
