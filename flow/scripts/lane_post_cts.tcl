# SRAM CLOCK PINS
# Each SRAM takes the clock from a buffer of its own at its clock pin, on
# the net that drives the leaf buffer nearest the pin, so it is clocked at
# the depth of the register leaves. A clock pin of 25 fF hung on a leaf net
# itself slowed that leaf's edges past the sign-off slew limit and made its
# registers late. Only leaves that reach clk through buffers (no clock gate)
# qualify.
set block [ord::get_db_block]
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# The clock pins sit at the north edge, whose row has a ground rail without
# vias (the grid drops them at the die edge), so the buffers stand five rows
# lower. In the top row one of them read 0.74% of ground drop.
set sram_buffer_drop [expr {int(1.35 * [$block getDbUnitsPerMicron])}]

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
set index 0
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
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
  set sram_clock [odb::dbNet_create $block "sram_clock_$index"]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_clock
  $pin connect $sram_clock
  $buffer setLocation $pin_x [expr {$pin_y - $sram_buffer_drop}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 162 "[$sram getName] clocked from [$parent getName], beside [$leaf_buffer getName]"
  incr index
}
global_connect
detailed_placement

# SCAN CHAINS
# The chains are stitched again by leaf clock net, so that neighbours share
# a leaf and shift needs few hold buffers.
source $::env(LANE_FLOW_DIR)/scripts/lane_scan_stitch.tcl

# The stitch puts each scan_out buffer beside its chain's last flop, so the
# port buffers move to their pins again, and the wire from the last flop is
# repaired before timing repair.
source $::env(LANE_FLOW_DIR)/scripts/lane_port_buffers.tcl

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
