# SRAM ROW
# The SRAM pins are all on the macro's left edge, so a striped pair stands
# as an MY macro (even words) and an R0 macro (odd words) facing one shared
# channel. Pairs stand back to back, which leaves no untapped rows between.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

set spine_gap 20.0
set channel 24.0

# Macro corners sit on the site grid (0.054 um) in x and on the M4 track
# grid (0.048 um) in y, so the SRAM pins land on tracks.
set grid_x 0.432
set grid_y 0.048

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# Pairs by instance name: the even and odd macro of one pair differ only in
# the words even and odd.
set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(.*)(even|odd)(.*)$} $name -> head word tail]} {
    utl::error FLW 121 "SRAM $name is neither the even nor the odd macro of a pair"
  }
  dict set pairs "$head*$tail" $word $name
}
if {[dict size $pairs] != 2} {
  utl::error FLW 122 "expected two SRAM pairs, found [dict size $pairs]"
}

set width [expr {[[[$block findInst [dict get [lindex [dict values $pairs] 0] even]] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[$block findInst [dict get [lindex [dict values $pairs] 0] even]] getMaster] getHeight] / double($dbu)}]
set y [snap_down [expr {$core_north - $height}] $grid_y]

# Pair 0 (buffers 0 and 2) stands next to the spine, pair 1 further west.
set east_edge [expr {$core_east - $spine_gap}]
foreach key [lsort [dict keys $pairs]] {
  set odd_x [snap_down [expr {$east_edge - $width}] $grid_x]
  set even_x [snap_down [expr {$odd_x - $channel - $width}] $grid_x]
  place_macro -macro_name [dict get $pairs $key odd] -location [list $odd_x $y] -orientation R0
  place_macro -macro_name [dict get $pairs $key even] -location [list $even_x $y] -orientation MY
  set east_edge $even_x
}

if {$east_edge - $core_west < 14.0} {
  utl::error FLW 123 "the SRAM row leaves less than 14 um of rows at the west edge"
}
