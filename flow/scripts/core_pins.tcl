set block [ord::get_db_block]
set die [$block getDieArea]
set die_llx [ord::dbu_to_microns [$die xMin]]
set die_lly [ord::dbu_to_microns [$die yMin]]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]

set north_west [[$block findInst u_lane0] getBBox]
set south_west [[$block findInst u_lane1] getBBox]
set north_east [[$block findInst u_lane2] getBBox]
set spine_lo [ord::dbu_to_microns [$north_west xMax]]
set spine_hi [ord::dbu_to_microns [$north_east xMin]]
set channel_lo [ord::dbu_to_microns [$south_west yMax]]
set channel_hi [ord::dbu_to_microns [$north_west yMin]]

# Track positions in microns of a layer between two coordinates, every step-th track, leaving out tracks that
# run into a supply strap of the same layer, so that no pin wire starts against the grid.
proc tracks {layer_name lo hi step} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set coordinates [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set clearance [ord::dbu_to_microns [expr {2 * [$layer getPitch]}]]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$vertical} {
          lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        } else {
          lappend straps [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
      }
    }
  }
  set found {}
  foreach coordinate $coordinates {
    set micron [ord::dbu_to_microns $coordinate]
    if {$micron < $lo || $micron > $hi} continue
    set free 1
    foreach strap $straps {
      if {$micron > [lindex $strap 0] - $clearance && $micron < [lindex $strap 1] + $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend found $micron
    }
  }
  set picked {}
  for {set index 0} {$index < [llength $found]} {incr index $step} {
    lappend picked [lindex $found $index]
  }
  return $picked
}

# Port names that match the patterns, pattern by pattern, with bus bits in ascending order.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        if {![regexp {\[(\d+)\]$} $name -> bit]} {
          set bit -1
        }
        lappend matched [list [regsub {\[\d+\]$} $name ""] $bit $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

proc place_row {names slots edge} {
  upvar die_llx die_llx die_lly die_lly die_urx die_urx die_ury die_ury
  if {[llength $names] > [llength $slots]} {
    utl::error FLW 911 "[llength $names] pins for [llength $slots] places on the $edge edge"
  }
  foreach name $names slot $slots {
    if {$name eq ""} break
    lassign $slot position layer
    switch $edge {
      north { set location [list $position $die_ury] }
      south { set location [list $position $die_lly] }
      west  { set location [list $die_llx $position] }
      east  { set location [list $die_urx $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# NORTH EDGE
# Command, AXI4 write, clock and reset, AXI4 read and ring, from west to east, centred on the spine. Pins above
# the spine use M5 on every third track. Beyond it the lanes take M1 to M5, so the rest use M7 on every second
# track and reach the spine on M6 and M7, which keeps the spread near 100 um.
set north [concat \
  [ports {cmd_valid cmd_ready cmd_data* cmd_irq}] \
  [ports {axi_aw* axi_w* axi_b*}] \
  [ports {clk rst_n}] \
  [ports {axi_ar* axi_r*}] \
  [ports {clk_ring rst_ring_n ring_in_* ring_out_*}]]
set spine_slots [lmap x [tracks M5 [expr {$spine_lo + 1.0}] [expr {$spine_hi - 1.0}] 3] { list $x M5 }]
set left_over [expr {[llength $north] - [llength $spine_slots]}]
set side_count [expr {($left_over + 1) / 2}]
set west_slots [lrange [lreverse [tracks M7 [expr {$spine_lo - 60.0}] [expr {$spine_lo - 0.5}] 2]] 0 [expr {$side_count - 1}]]
set east_slots [lrange [tracks M7 [expr {$spine_hi + 0.5}] [expr {$spine_hi + 60.0}] 2] 0 [expr {$side_count - 1}]]
set north_slots [concat [lmap x [lreverse $west_slots] { list $x M7 }] $spine_slots [lmap x $east_slots { list $x M7 }]]
place_row $north $north_slots north

# WEST AND EAST EDGES
# The pixel-tile bus enters on the west and leaves on the east at the same heights, in the committed order from
# south to north. M4 pins fill the channel band and M6 pins, which can cross over the lanes, take the rest.
set pairs {}
set order [open $::env(PIXEL_PIN_ORDER)]
while {[gets $order line] >= 0} {
  if {[llength $line] == 2} {
    lappend pairs $line
  }
}
close $order
set channel_slots [lmap y [tracks M4 [expr {$channel_lo + 0.5}] [expr {$channel_hi - 0.5}] 2] { list $y M4 }]
set center [expr {($channel_lo + $channel_hi) / 2.0}]
set m6_count [expr {[llength $pairs] - [llength $channel_slots]}]
set m6_slots [tracks M6 [expr {$center - 40.0}] [expr {$center + 40.0}] 2]
set middle [lsearch -sorted -real -bisect $m6_slots $center]
set first [expr {max(0, $middle - $m6_count / 2)}]
set m6_slots [lrange $m6_slots $first [expr {$first + $m6_count - 1}]]
set pixel_slots [lsort -real -index 0 [concat $channel_slots [lmap y $m6_slots { list $y M6 }]]]
place_row [lmap pair $pairs { lindex $pair 0 }] $pixel_slots west
place_row [lmap pair $pairs { lindex $pair 1 }] $pixel_slots east

# SOUTH EDGE
# Test ports, centred under the spine: chains of the west lanes, test controls and spine chains, chains of
# the east lanes.
set south [concat \
  [lmap chain {0 1 2 3 4 5 6 7} { format "scan_in\[%d\]" $chain }] \
  [lmap chain {0 1 2 3 4 5 6 7} { format "scan_out\[%d\]" $chain }] \
  [ports {test_mode scan_en}] \
  [lmap chain {16 17 18 19} { format "scan_in\[%d\]" $chain }] \
  [lmap chain {16 17 18 19} { format "scan_out\[%d\]" $chain }] \
  [lmap chain {8 9 10 11 12 13 14 15} { format "scan_in\[%d\]" $chain }] \
  [lmap chain {8 9 10 11 12 13 14 15} { format "scan_out\[%d\]" $chain }]]
set spine_center [expr {($spine_lo + $spine_hi) / 2.0}]
set south_tracks [tracks M5 [expr {$spine_lo + 1.0}] [expr {$spine_hi - 1.0}] 4]
set middle [lsearch -sorted -real -bisect $south_tracks $spine_center]
set first [expr {max(0, $middle - [llength $south] / 2)}]
set south_slots [lmap x [lrange $south_tracks $first end] { list $x M5 }]
place_row $south $south_slots south

# CHECK
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 912 "Port [$bterm getName] has no pin"
  }
}
puts "Pins: [llength $north] north, [llength $pairs] west and east, [llength $south] south"
