# ECO RESERVE
# Room for the read-after-write check in the commit unit: each pair channel
# and the area south of it stay at half density. The blockages hold for
# global placement only, because the legality check refuses the channel taps
# under a partial blockage; an ECO placement sets them again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reserve_density 50
set reserve_below 8.0

set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set sram_boxes [lsort -integer -index 0 $sram_boxes]

# Channels lie between the even (west) and odd (east) macro of each pair,
# which are the first and second, third and fourth macros from the west.
foreach {west east} $sram_boxes {
  set left [expr {[lindex $west 2] / double($dbu)}]
  set right [expr {[lindex $east 0] / double($dbu)}]
  set top [expr {[lindex $west 3] / double($dbu)}]
  set bottom [expr {[lindex $west 1] / double($dbu) - $reserve_below}]
  create_blockage -region [list $left $bottom $right $top] -max_density $reserve_density
}
