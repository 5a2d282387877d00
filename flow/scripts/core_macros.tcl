set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Offset in microns that puts the instance's first signal pin on a layer of the given direction onto that
# layer's track grid, rounded towards the core's inside (sign +1 or -1).
proc track_offset {inst direction sign} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne $direction} continue
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {$direction eq "HORIZONTAL"} {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set shift [expr {(([lindex $tracks 0] - $center) % $pitch + $pitch) % $pitch}]
    if {$sign < 0 && $shift != 0} {
      set shift [expr {$shift - $pitch}]
    }
    return [ord::dbu_to_microns $shift]
  }
  return 0.0
}

proc place_on_tracks {inst x y orient x_sign y_sign} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set dx [track_offset $inst VERTICAL $x_sign]
  set dy [track_offset $inst HORIZONTAL $y_sign]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [expr {$x + $dx}] [expr {$y + $dy}]] \
    -orientation $orient -exact
  set box [$inst getBBox]
  puts [format "Placed %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# LANES
# Two mirrored pairs in the core's corners, each with its pins on the spine side. Each lane moves inwards by
# less than one track pitch so that its pins sit on the top's tracks.
set lane_master [[$block findInst u_lane0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set west_x $core_llx
set east_x [expr {$core_urx - $lane_width}]
set north_y [expr {$core_ury - $lane_height}]
set south_y $core_lly

place_on_tracks [$block findInst u_lane0] $west_x $north_y R0 1 -1
place_on_tracks [$block findInst u_lane1] $west_x $south_y MX 1 1
place_on_tracks [$block findInst u_lane2] $east_x $north_y MY -1 -1
place_on_tracks [$block findInst u_lane3] $east_x $south_y R180 -1 1

# SEQUENCER STORE
# Centred in the spine, just north of the channel band and clear of it, so the broadcast runs about as far to
# each lane and the pixel bus keeps M1 to M4 where it crosses the spine.
set store ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set store $inst
  }
}
set north_edge [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] yMin]]
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
set store_width [ord::dbu_to_microns [[$store getMaster] getWidth]]
set spine_center [expr {($core_llx + $core_urx) / 2.0}]
place_on_tracks $store [expr {$spine_center - $store_width / 2.0}] [expr {$north_edge + $halo_y}] R0 1 1

set channel [expr {$north_edge - [ord::dbu_to_microns [[[$block findInst u_lane1] getBBox] yMax]]}]
set spine [expr {[ord::dbu_to_microns [[[$block findInst u_lane2] getBBox] xMin]] - \
                 [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] xMax]]}]
puts [format "Channel %.3f um, spine %.3f um" $channel $spine]
