lassign $argv def_file lane_lef store_lef

set failures 0
proc fail {message} {
  puts stderr "floorplan check: $message"
  incr ::failures
}

# Entries of a DEF section, one string each.
proc section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text $start]
  if {$start < 0 || $end < 0} {
    puts stderr "floorplan check: no $name section"
    exit 1
  }
  split [string map {" ;\n" "\x01"} [string range $text $start $end]] "\x01"
}

# LAYOUT
set text [read [open $def_file]]
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_llx die_lly die_urx die_ury]} {
  puts stderr "floorplan check: no DIEAREA in $def_file"
  exit 1
}
if {![regexp {SIZE ([\d.]+) BY ([\d.]+)} [read [open $lane_lef]] -> lane_width lane_height]} {
  puts stderr "floorplan check: no SIZE in $lane_lef"
  exit 1
}
set lane_width [expr {round($lane_width * $dbu)}]
set lane_height [expr {round($lane_height * $dbu)}]

set macros {}
foreach entry [section $text COMPONENTS] {
  if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> name master x y orient]} {
    if {[string match u_lane* $name] || [string match fakeram* $master]} {
      dict set macros $name [list $master $x $y $orient]
    }
  }
}

# LANES
# Mirrored pairs in the corners, pins towards the spine: R0, MX, MY and R180 are N, FS, FN and S in DEF.
set boxes {}
foreach {lane orient corner} {u_lane0 N north_west u_lane1 FS south_west u_lane2 FN north_east u_lane3 S south_east} {
  if {![dict exists $macros $lane]} {
    fail "$lane is not placed"
    continue
  }
  lassign [dict get $macros $lane] master x y placed
  if {$placed ne $orient} {
    fail "$lane is $placed, not $orient"
  }
  dict set boxes $lane [list $x $y [expr {$x + $lane_width}] [expr {$y + $lane_height}]]
  set west [expr {$x + $lane_width / 2 < ($die_llx + $die_urx) / 2}]
  set south [expr {$y + $lane_height / 2 < ($die_lly + $die_ury) / 2}]
  if {$corner ne "[expr {$south ? "south" : "north"}]_[expr {$west ? "west" : "east"}]"} {
    fail "$lane is not in the $corner corner"
  }
}
if {$failures} {
  exit 1
}

# CHANNEL AND SPINE
# The plain channel between the rows is at most 12 um, on both sides of the spine.
foreach {north south} {u_lane0 u_lane1 u_lane2 u_lane3} {
  set channel [expr {double([lindex [dict get $boxes $north] 1] - [lindex [dict get $boxes $south] 3]) / $dbu}]
  if {$channel > 12.0 || $channel <= 0.0} {
    fail [format "channel between %s and %s is %.3f um" $north $south $channel]
  }
}
set spine_llx [lindex [dict get $boxes u_lane0] 2]
set spine_urx [lindex [dict get $boxes u_lane2] 0]
set channel_lly [lindex [dict get $boxes u_lane1] 3]
set channel_ury [lindex [dict get $boxes u_lane0] 1]

# SEQUENCER STORE
# Inside the spine and clear of the channel band.
dict for {name placement} $macros {
  lassign $placement master x y orient
  if {![string match fakeram* $master]} continue
  regexp {SIZE ([\d.]+) BY ([\d.]+)} [read [open $store_lef]] -> width height
  set urx [expr {$x + round($width * $dbu)}]
  set ury [expr {$y + round($height * $dbu)}]
  if {$x < $spine_llx || $urx > $spine_urx} {
    fail "$name lies outside the spine"
  }
  if {$y < $channel_ury && $ury > $channel_lly} {
    fail "$name overlaps the channel band"
  }
}

# PINS
# Edges by interface, and no pin above M7.
set sides {
  north {axi_* cmd_* ring_* clk rst_n clk_ring rst_ring_n}
  west  {pix_in_*}
  east  {pix_out_*}
  south {scan_in* scan_out* scan_en test_mode}
}
set count 0
foreach entry [section $text PINS] {
  if {![regexp {^\s*- (\S+) } $entry -> name]} continue
  if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
  set name [string map {"\\" ""} $name]
  incr count
  if {![regexp {\+ LAYER (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $entry -> layer x y]} {
    fail "$name has no placed pin"
    continue
  }
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    fail "$name is on $layer"
  }
  set edge ""
  if {$y >= $die_ury - $dbu} { set edge north }
  if {$y <= $die_lly + $dbu} { set edge south }
  if {$x <= $die_llx + $dbu} { set edge west }
  if {$x >= $die_urx - $dbu} { set edge east }
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    fail "$name belongs to no interface"
  } elseif {$edge ne $expected} {
    fail "$name is on the [expr {$edge eq "" ? "inside" : $edge}] edge, not the $expected"
  }
}

if {$failures} {
  exit 1
}
puts "floorplan check: 4 lanes, the sequencer store and $count pins are where the floorplan puts them"
