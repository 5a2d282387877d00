# LATE CHANGE ON THE SIGNED-OFF LANE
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

# Every cell of the start is held before the incremental route opens: a change of placement
# status inside it would send every net to the global router again.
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
# Nets, new cells at their places, spares taken over, and the changed endpoints moved to the
# patched logic.
set touched {}
set new_cells {}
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
        utl::error FLW 181 "no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
      $inst setPlacementStatus PLACED
      lappend new_cells $name
    }
    spare {
      # A spare that takes a gate is logic from now on, which repair may size.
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
        utl::error FLW 182 "no instance $inst_name"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        utl::error FLW 183 "no pin $inst_name/$pin_name or net $net_name"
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

# DEAD LOGIC
# Gates that drive nothing once the endpoints have moved go, and the gates behind them in turn.
# Registers, macros, spares and their ties, taps, fill, clock tree cells, port buffers and
# dont_touch cells stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[string match spare* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    if {[$iterm isOutputSignal] && [loads $net] > 0} {
      return 0
    }
  }
  return 1
}

set removed 0
set queue [dict keys $touched]
while {[llength $queue]} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![removable $inst]} {
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
        dict set touched [$other_net getName] 1
        lappend queue [$other_net getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    break
  }
}
set emptied 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $net_name
    odb::dbNet_destroy $net
    incr emptied
  }
}
global_connect
utl::info FLW 184 "[llength $new_cells] new cells, [llength $spares] spares, $reconnected endpoints reconnected, $removed cells removed"

# LEGAL PLACES
# Only the new cells move. Their mean places crowd the reserve far beyond what the router
# can wire, so the placer first spreads them around the held cells, without changing the
# netlist and at a density below the flow's (the channel mouths are full of SRAM pin wires),
# and the legalizer then gives them rows.
set padding $::env(ECO_PADDING)
set_placement_padding -instances [lmap name $new_cells {$block findInst $name}] -left $padding -right $padding
global_placement -incremental -routability_driven -density $::env(ECO_DENSITY) -keep_resize_below_overflow 0
detailed_placement
check_placement -verbose

# ROUTING
# Wires of every net whose pins changed or moved go, and the router takes them again. With
# ECO_REROUTE=signal every signal net is routed again, clock nets aside, from a new global
# route: for a change too large for the wires around it to make way.
set new_cells [lmap name $new_cells {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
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
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -allow_congestion
if {$::env(ECO_REROUTE) eq "signal"} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -allow_congestion
}
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
proc route_violations {} {
  set path $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $path]} {
    return 0
  }
  set report [open $path]
  set count [regexp -all {violation type} [read $report]]
  close $report
  return $count
}

# A call that leaves violations is followed by up to two more, which go on from its wires.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set call 1} {$call < 3 && [route_violations]} {incr call} {
  utl::info FLW 187 "[route_violations] routing violations left; routing again"
  detailed_route {*}$route_arguments
}
if {[repair_antennas]} {
  detailed_route {*}$route_arguments
}
set antennas [check_antennas]

# TIMING
# The new paths are timed on extracted parasitics at both corners. Repair runs only where an
# endpoint of the new logic misses setup, or hold by less than the flow's hold margin, and,
# once every signal net was routed again, where any path misses.
set_propagated_clock [all_clocks]
set extraction [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extraction
proc path_misses {new_cells hold_margin every_path} {
  set misses 0
  foreach scene [sta::scenes] {
    foreach {kind limit} [list max 0 min $hold_margin] {
      foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 500 -slack_max $limit] {
        if {$every_path && [get_property $path slack] < 0} {
          incr misses
          continue
        }
        foreach point [get_property $path points] {
          if {[lsearch -exact $new_cells [get_full_name [get_cells -of_objects [get_property $point pin]]]] >= 0} {
            incr misses
            break
          }
        }
      }
    }
  }
  return $misses
}
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set every_path [expr {$::env(ECO_REROUTE) eq "signal"}]
set misses [path_misses $new_cells $hold_margin $every_path]
utl::info FLW 185 "$misses paths to repair"
if {$misses} {
  repair_routed_timing -rounds 3 -skip_layers -hold_margin $hold_margin -extract_args $extraction
  set misses [path_misses $new_cells $hold_margin $every_path]
  utl::info FLW 186 "$misses paths to repair after repair"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FIGURES
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    incr added
  } else {
    if {[$inst getLocation] ne [dict get $start_places $name]} {
      incr moved
    }
    if {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
      incr resized
    }
  }
}
set violations [route_violations]
set figures [open $::env(ECO_FIGURES) w]
foreach {figure value} [list cells_added $added spares_used [llength $spares] cells_removed $removed \
    cells_resized $resized cells_moved $moved endpoints_reconnected $reconnected nets_rerouted $rerouted \
    drc_violations $violations antenna_violations $antennas new_path_misses $misses \
    run_time_s [expr {[clock seconds] - $began}]] {
  puts $figures "$figure $value"
  puts "ECO FIGURE $figure $value"
}
close $figures
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
