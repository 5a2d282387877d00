# OUTLINE CHECK
# The die follows the lane abstract in the make fragment. Stop here if the lane outline and the die no longer
# leave the planned spine and channel, rather than squeeze the spine or widen the channel.
set block [ord::get_db_block]
set lane [[$block findInst u_lane0] getMaster]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

set spine [expr {$core_width - 2 * $lane_width}]
set channel [expr {$core_height - 2 * $lane_height}]
puts [format "Floorplan: lane %.3f x %.3f um, spine %.3f um, channel %.3f um" $lane_width $lane_height $spine $channel]
if {$spine < 40.0 || $spine > 48.0} {
  utl::error FLW 901 [format "Spine of %.3f um lies outside 40 to 48 um" $spine]
}
if {$channel < 10.0 || $channel > 12.0} {
  utl::error FLW 902 [format "Channel of %.3f um lies outside 10 to 12 um" $channel]
}

# SCAN FLOPS
source $::env(CORE_SCRIPTS)/core_scan_swap.tcl
