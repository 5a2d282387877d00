# PIN PLACEMENT
# Drawn for u_lane0, whose spine-side edge is the east edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set east [expr {[$die xMax] / double($dbu)}]
set north [expr {[$die yMax] / double($dbu)}]

# interface groups, north to south
set groups {
  fabric  {fab_*}
  ring    {cfg_*}
  clock   {clk rst_n}
  uop     {uop_*}
  test    {scan_en test_mode scan_in* scan_out*}
}

# M4 tracks run every 0.048 um from 0.012. Pins take every third track,
# and each group starts 30 tracks below the one before.
set track_offset 0.012
set track_pitch 0.048
set pin_step 3
set group_gap 30
set pin_size {0.240 0.024}
set first_margin 2.0

proc bus_order {a b} {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}

set track [expr {int(($north - $first_margin - $track_offset) / $track_pitch)}]
set placed {}
foreach {group patterns} $groups {
  set members {}
  foreach port $ports {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend members $port
        break
      }
    }
  }
  if {![llength $members]} {
    utl::error FLW 111 "pin group $group matches no port"
  }
  foreach port [lsort -command bus_order $members] {
    if {[dict exists $placed $port]} {
      continue
    }
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $port -layer M4 -location [list $east $y] \
      -pin_size $pin_size -force_to_die_boundary
    dict set placed $port $group
    incr track -$pin_step
  }
  incr track -$group_gap
}

foreach port $ports {
  if {![dict exists $placed $port]} {
    utl::error FLW 112 "port $port belongs to no pin group"
  }
}
if {$track < 0} {
  utl::error FLW 113 "the pins do not fit on the east edge"
}
