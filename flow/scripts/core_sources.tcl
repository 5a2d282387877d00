read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# BUMP ARRAY
# Each rail has bumps on a 50 um grid, VSS offset from VDD by 25 um both ways, and the two grids sit
# symmetrically about the die's centre. A bump is a 16 um pad, fed to every M9 strap of its rail that passes
# under it.
set pitch 50.0
set pad 16.0
set die [$block getDieArea]
set die_llx [ord::dbu_to_microns [$die xMin]]
set die_lly [ord::dbu_to_microns [$die yMin]]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]
set center_x [expr {($die_llx + $die_urx) / 2.0}]
set center_y [expr {($die_lly + $die_ury) / 2.0}]

set output [open $::env(SOURCES_TOML) w]
puts $output "\[power\]"
foreach {rail offset} {VDD -12.5 VSS 12.5} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
  }
  if {![llength $straps]} {
    utl::error FLW 931 "No M9 straps on $rail"
  }

  set points {}
  set bumps 0
  set first_x [expr {$center_x + $offset - $pitch * ceil(($center_x + $offset - $die_llx) / $pitch)}]
  set first_y [expr {$center_y + $offset - $pitch * ceil(($center_y + $offset - $die_lly) / $pitch)}]
  for {set bump_x $first_x} {$bump_x <= $die_urx} {set bump_x [expr {$bump_x + $pitch}]} {
    for {set bump_y $first_y} {$bump_y <= $die_ury} {set bump_y [expr {$bump_y + $pitch}]} {
      if {$bump_x < $die_llx || $bump_y < $die_lly} continue
      set fed 0
      foreach strap $straps {
        lassign $strap llx lly urx ury
        if {$urx < $bump_x - $pad / 2 || $llx > $bump_x + $pad / 2} continue
        if {$ury < $bump_y - $pad / 2 || $lly > $bump_y + $pad / 2} continue
        set y [expr {min(max($bump_y, $lly), $ury)}]
        lappend points [format {["M9", %.3f, %.3f]} [expr {($llx + $urx) / 2.0}] $y]
        incr fed
      }
      if {$fed} {
        incr bumps
      }
    }
  }
  puts $output "sources.$rail = \[\n  [join $points ",\n  "],\n\]"
  puts [format "%s: %d bumps, %d source points on %d M9 straps" $rail $bumps [llength $points] [llength $straps]]
}
close $output
