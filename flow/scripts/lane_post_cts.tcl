# SRAM CLOCK PINS
# Each SRAM takes the clock from the leaf net of the register tree whose
# flop stands closest to the SRAM's clock pin. Only leaves that reach clk
# through buffers (no clock gate) qualify.
set block [ord::get_db_block]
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

set qualified {}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![dict exists $qualified $key]} {
    dict set qualified $key [ungated_leaf $net]
  }
  if {[dict get $qualified $key]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
}
foreach entry $::lane_sram_clocks {
  lassign $entry sram root_name
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 161 "no register tree leaf for [$sram getName]"
  }
  $pin connect $best
  utl::info FLW 162 "[$sram getName] clocked from [$best getName]"
}

# SCAN CHAINS
# The chains are stitched again by leaf clock net, so that neighbours share
# a leaf and shift needs few hold buffers.
source $::env(LANE_FLOW_DIR)/scripts/lane_scan_stitch.tcl

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
