# SEQUENCER STORE CLOCK
# The store takes the clock from a buffer of its own beside its clock pin, on the net that drives the
# ungated register leaf nearest the pin, so it is clocked at the depth of the register leaves.
set block [ord::get_db_block]
set store_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc ungated_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|CLKBUF|INV)} [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

set store [lindex $::core_store_clock 0]
set pin [$store findITerm clk]
lassign [$pin getAvgXY] found pin_x pin_y
set best ""
set best_distance inf
set qualified {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![dict exists $qualified $key]} {
    dict set qualified $key [ungated_leaf $net]
  }
  if {![dict get $qualified $key]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$distance < $best_distance} {
    set best $net
    set best_distance $distance
  }
}
if {$best eq ""} {
  utl::error FLW 222 "No register tree leaf for [$store getName]"
}
set leaf_buffer [[$best getFirstOutput] getInst]
set parent [[$leaf_buffer findITerm A] getNet]
set buffer [odb::dbInst_create $block $store_buffer_master store_clock_buffer]
set store_clock [odb::dbNet_create $block store_clock]
[$buffer findITerm A] connect $parent
[$buffer findITerm Y] connect $store_clock
$pin connect $store_clock
$buffer setLocation [expr {int($pin_x) - 2 * [$block getDbUnitsPerMicron]}] $pin_y
$buffer setPlacementStatus PLACED
utl::info FLW 223 "[$store getName] clocked from [$parent getName], beside [$leaf_buffer getName]"
global_connect
detailed_placement

# PORT INPUT REGISTERS
source $::env(CORE_SCRIPTS)/core_port_clock.tcl

# SCAN CHAINS
# The chains are stitched again by leaf clock net, so that neighbours share a leaf. Stitched before the
# tree, by place alone, 3,541 scan inputs needed 4,526 hold buffers for shift (run core-route-3).
source $::env(CORE_SCRIPTS)/core_scan_stitch.tcl

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is
# built, so the constraints are read again before timing repair.
source $::env(LAYOUT_TOOL_SETTINGS)
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -setup

# HOLD DELAY CELLS
# The platform bars the weak xp67 cells, and with them the library's delay cells. Hold repair alone may
# use those, which give the delay of two or three small buffers in less area.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
