# SIGNED-OFF LANE AS A TABLE
# Cells with their places, signal pins and ports of the start database, for the patch script.
# Fill and taps are left out.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

set out [open $::env(ECO_TABLE) w]
set core [$block getCoreArea]
puts $out [join [list C [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  puts $out [join [list I [$inst getName] [$master getName] [$inst getPlacementStatus] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $out [join [list P [$inst getName] [$mterm getName] [$mterm getIoType] \
      [expr {$net eq "NULL" ? "" : [$net getName]}]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $out [join [list B [$bterm getName] [$bterm getIoType] [$net getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
}
close $out
utl::info FLW 180 "wrote the cells and ports of [$block getName] to $::env(ECO_TABLE)"
