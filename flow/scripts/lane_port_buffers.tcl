# PORT BUFFERS AT THE PINS
# Global placement leaves a port buffer anywhere on the straight line
# between its pin and the logic, since every point there has the same wire
# length. A buffer left near the logic hangs the whole wire to the pin on
# the lane's output, which the lane's timing view then gives the top as a
# slow pin (the top's first whole run read up to 502 ps against 320 ps on
# such pins). Each buffer that is alone on its port's net therefore moves
# to the row beside its pin, and the repair after global placement buffers
# the wire between the logic and the port buffer inside the lane.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved < 100} {
  utl::error FLW 161 "only $moved port buffers found beside the lane's pins"
}
utl::info FLW 160 "$moved port buffers moved beside their pins"
