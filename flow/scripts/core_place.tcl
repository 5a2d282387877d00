set block [ord::get_db_block]

# LAYOUT TOOL SETTINGS
# Kept in the database, so they hold for every later stage.
source $::env(LAYOUT_TOOL_SETTINGS)

# PORT BUFFERS
# The flow's own port buffering is off, because it comes after this hook and its buffers could not join the
# pixel fences. This hook runs before the flow reads its list of cells not to use, so the buffer is named:
# left to choose, buffer_ports took a small high-Vt buffer that the list bars, and the flow's removal of
# buffers ahead of timing-driven placement then took every port buffer out, since the dont_touch below
# matched only BUF* (the top's first whole run found four AXI4 handshake inputs feeding logic unbuffered).
# Every port buffer is kept by dont_touch. Repair still buffers the nets behind them.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]

proc microns {value} { ord::dbu_to_microns $value }

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Module path of a cell from its flat name, such as g_lane[1].u_port for g_lane[1].u_port.uop_data[7].
proc module_path {name} {
  set depth 0
  set cut -1
  for {set index 0} {$index < [string length $name]} {incr index} {
    switch -- [string index $name $index] {
      "\[" { incr depth }
      "\]" { incr depth -1 }
      "." {
        if {$depth == 0} {
          set cut $index
        }
      }
    }
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

proc cells_under {path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$path." [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Registers on a net, also behind up to depth buffers or inverters that synthesis put at a lane pin.
proc registers_on {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      lappend found $inst
      continue
    }
    set signals [lmap term [$inst getITerms] { expr {[[$term getMTerm] getSigType] eq "SIGNAL" ? $term : [continue]} }]
    if {$depth > 0 && [llength $signals] == 2} {
      foreach term $signals {
        set other [$term getNet]
        if {$term ne $iterm && $other ne "NULL"} {
          lappend found {*}[registers_on $other [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Extent {llx lly urx ury} of the placement rows that cross a box and lie within its height.
proc rows_within {llx lly urx ury} {
  set found {1e9 1e9 -1e9 -1e9}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \
      row_llx row_lly row_urx row_ury
    if {$row_urx > $llx && $row_llx < $urx && $row_lly >= $lly && $row_ury <= $ury} {
      set found [list [expr {min([lindex $found 0], $row_llx)}] [expr {min([lindex $found 1], $row_lly)}] \
                      [expr {max([lindex $found 2], $row_urx)}] [expr {max([lindex $found 3], $row_ury)}]]
    }
  }
  return $found
}

proc fence {name llx lly urx ury insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $llx] [ord::microns_to_dbu $lly] \
    [ord::microns_to_dbu $urx] [ord::microns_to_dbu $ury]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Fence %s: %d cells, %.1f um2 of cells in %.1f x %.1f um" $name [llength $insts] \
    [cell_area $insts] [expr {$urx - $llx}] [expr {$ury - $lly}]]
}

# LANE PORT REGISTERS
# The spine's copy of each broadcast and response register sits beside its own lane's pins. The cells on the
# lane's pin nets name the module that holds those registers, and the whole module goes into a fence on the
# spine side of the lane's pin band. Nets that reach several lanes (clock, test) are left out.
set lane_master [[$block findInst u_lane0] getMaster]
set lanes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    lappend lanes $inst
  }
}
set port_density 0.55
set spine_center [expr {($core_llx + $core_urx) / 2.0}]
foreach lane $lanes {
  set paths {}
  set pin_lo 1e9
  set pin_hi -1e9
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set shared 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock] && $inst ne $lane} {
        set shared 1
      }
    }
    if {$shared} continue
    set box [$iterm getBBox]
    set pin_lo [expr {min($pin_lo, [microns [$box yMin]])}]
    set pin_hi [expr {max($pin_hi, [microns [$box yMax]])}]
    foreach inst [registers_on $net 3] {
      dict incr paths [module_path [$inst getName]]
    }
  }
  set path [lindex [lsort -stride 2 -index 1 -integer -decreasing $paths] 0]
  if {$path eq ""} {
    utl::error FLW 921 "The cells on the pins of [$lane getName] belong to no module"
  }
  set members [cells_under $path]
  set lane_box [$lane getBBox]
  set pin_lo [expr {max($pin_lo - 1.0, [microns [$lane_box yMin]])}]
  set pin_hi [expr {min($pin_hi + 1.0, [microns [$lane_box yMax]])}]
  set depth [expr {[cell_area $members] / $port_density / ($pin_hi - $pin_lo)}]
  set depth [expr {max($depth, 4.0)}]
  if {[microns [$lane_box xMin]] < $spine_center} {
    set spine_rows [rows_within [microns [$lane_box xMax]] $pin_lo $spine_center $pin_hi]
    set edge [lindex $spine_rows 0]
    fence [$lane getName]_port $edge $pin_lo [expr {$edge + $depth}] $pin_hi $members
  } else {
    set spine_rows [rows_within $spine_center $pin_lo [microns [$lane_box xMin]] $pin_hi]
    set edge [lindex $spine_rows 2]
    fence [$lane getName]_port [expr {$edge - $depth}] $pin_lo $edge $pin_hi $members
  }
}

# PIXEL PIPELINE
# The three stages of the pixel-tile bus sit in the channel rows at its west mouth, in the spine and at its
# east mouth. All 258 bits cross the channel at each fence's edge, so the fences are filled to only 35% to
# leave the wires tracks between the cells' pins. The mouth fences are filled to 20%: the west one because
# its input registers need four or five hold buffers a bit at the fast corner and these must stand beside
# them, the east one because every bit enters it from the spine and leaves it for its pin within the
# channel's height, and at 35% its west end overflowed the global routes by 189 tracks. The
# mouth fences take the port buffers too, which would otherwise pile up at the fence's inner edge and double
# the wiring across it. Every bit also crosses the spine's fence from west to east, past that fence's own
# pins, so that fence takes as many rows again of the spine below the channel, where the sequencer store
# leaves room; one channel tall, it overflowed the global routes inside (run core-route-6).
set channel_lo 1e9
set channel_hi -1e9
foreach lane $lanes {
  set box [$lane getBBox]
  set center [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
  if {[microns [$box xMin]] < $spine_center} {
    if {$center < [microns [[$block getDieArea] yMax]] / 2.0} {
      set channel_lo [microns [$box yMax]]
    } else {
      set channel_hi [microns [$box yMin]]
    }
  }
}
lassign [rows_within $core_llx $channel_lo $core_urx $channel_hi] row_west row_lo row_east row_hi
set pixel_density {u_pix_west 0.20 u_pix_spine 0.35 u_pix_east 0.20}
set port_buffers [dict create u_pix_west {} u_pix_spine {} u_pix_east {}]
foreach bterm [$block getBTerms] {
  switch -glob [$bterm getName] {
    pix_in_*  { set stage u_pix_west }
    pix_out_* { set stage u_pix_east }
    default   { continue }
  }
  foreach iterm [[$bterm getNet] getITerms] {
    dict lappend port_buffers $stage [$iterm getInst]
  }
}
foreach stage {u_pix_west u_pix_spine u_pix_east} {
  set members [concat [cells_under $stage] [dict get $port_buffers $stage]]
  if {![llength $members]} {
    utl::error FLW 922 "No cells under $stage"
  }
  set lly $row_lo
  if {$stage eq "u_pix_spine"} {
    set lly [expr {$row_lo - ($row_hi - $row_lo)}]
  }
  set length [expr {[cell_area $members] / [dict get $pixel_density $stage] / ($row_hi - $lly)}]
  switch $stage {
    u_pix_west  { set llx $row_west }
    u_pix_spine { set llx [expr {$spine_center - $length / 2.0}] }
    u_pix_east  { set llx [expr {$row_east - $length}] }
  }
  fence $stage $llx $lly [expr {$llx + $length}] $row_hi $members
}

# CHANNEL BLOCKAGES
# Between the pixel fences the channel carries the pixel bus across the lane rows and into the spine. Spine
# logic in the channel rows crowds the bus where it enters and leaves the spine's fence (three overflowing
# gcell edges with the issue queue and a beat queue there, run core-route-6), so the channel rows from fence
# to fence take no logic in global placement. Repair and legalization may still use them.
set west_fence [lindex [[$block findRegion u_pix_west] getBoundaries] 0]
set spine_fence [lindex [[$block findRegion u_pix_spine] getBoundaries] 0]
set east_fence [lindex [[$block findRegion u_pix_east] getBoundaries] 0]
foreach {llx urx} [list [microns [$west_fence xMax]] [microns [$spine_fence xMin]] \
  [microns [$spine_fence xMax]] [microns [$east_fence xMin]]] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $llx] [ord::microns_to_dbu $row_lo] \
    [ord::microns_to_dbu $urx] [ord::microns_to_dbu $row_hi]]
  $blockage setSoft
  puts [format "Channel blockage %.1f to %.1f um" $llx $urx]
}
