# SCAN STITCHING
# SDFH has only QN, so each hop inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set chain_count 4
set strip_height 2.7
set largest_node 64

set by_clock {}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend by_clock $clock_net [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr flop_count
  }
}
if {$flop_count < $chain_count} {
  utl::error FLW 131 "only $flop_count scan flops to stitch"
}

# A hop between clock nets of different latency needs hold buffers in shift,
# so the flops of one clock net stand together as one node at their centre:
# a clock gate's flops before the tree, a leaf buffer's after it. Flops on
# the wide clock root stand alone.
set nodes {}
dict for {clock_net members} $by_clock {
  if {[llength $members] > $largest_node} {
    foreach flop $members {
      lappend nodes [list [lindex $flop 1] [lindex $flop 2] [list $flop]]
    }
  } else {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]
    lappend nodes [list $x $y $members]
  }
}

# The chains stay inside one clock domain: every scan flop's clock must lead
# back to the clk port, through clock gates and buffers only.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      ICG* {set net [[$cell findITerm CLK] getNet]}
      BUF* {set net [[$cell findITerm A] getNet]}
      default {return ""}
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

foreach flop [concat {*}[dict values $by_clock]] {
  set inst [lindex $flop 0]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [clock_source $clock_net] ne "clk"} {
    utl::error FLW 132 "scan flop [$inst getName] is not clocked from clk"
  }
}

# Each band is walked as a serpentine of thin strips that leaves the east
# edge and returns to it, next to the scan ports.
proc chain_order {band strip_height} {
  set low [tcl::mathfunc::min {*}[lmap node $band {lindex $node 1}]]
  set strips {}
  foreach node $band {
    set strip [expr {int(([lindex $node 1] - $low) / $strip_height)}]
    dict lappend strips $strip $node
  }
  # An even number of strips brings the chain back to the east edge.
  set keys [lsort -integer -decreasing [dict keys $strips]]
  if {[llength $keys] % 2} {
    lappend keys {}
  }
  set order {}
  set westward 1
  foreach key $keys {
    if {$key ne ""} {
      set direction [expr {$westward ? "-decreasing" : "-increasing"}]
      foreach node [lsort -real $direction -index 0 [dict get $strips $key]] {
        foreach flop [lsort -real $direction -index 1 [lindex $node 2]] {
          lappend order [lindex $flop 0]
        }
      }
    }
    set westward [expr {!$westward}]
  }
  return $order
}

# Bands of about equal flop count, from north to south.
set per_chain [expr {$flop_count / double($chain_count)}]
set bands [lrepeat $chain_count {}]
set counted 0
foreach node [lsort -real -decreasing -index 1 $nodes] {
  set band [expr {min($chain_count - 1, int(($counted + [llength [lindex $node 2]] / 2.0) / $per_chain))}]
  lset bands $band [concat [lindex $bands $band] [list $node]]
  incr counted [llength [lindex $node 2]]
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [chain_order [lindex $bands $chain] $strip_height]

  # scan_in feeds the first flop
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [[lindex $order 0] findITerm SI] connect $scan_in

  # each flop feeds the next
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set shifted [[$previous findITerm QN] getNet]
    if {$shifted eq "NULL"} {
      set shifted [odb::dbNet_create $block "scan_chain${chain}_$index"]
      [$previous findITerm QN] connect $shifted
    }
    [[lindex $order $index] findITerm SI] connect $shifted
  }

  # The last flop drives scan_out through a buffer. Before stitching the
  # port was held low by a tie cell, directly or through a port buffer.
  set last [lindex $order end]
  set tail_net [[$last findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "scan_chain${chain}_tail"]
    [$last findITerm QN] connect $tail_net
  }
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$scan_out getFirstOutput]
  set driver_cell [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  if {[string match BUF* $driver_cell]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {[string match TIE* $driver_cell]} {
      $driver disconnect
    } elseif {$driver ne "NULL"} {
      utl::error FLW 135 "scan_out\[$chain\] is driven by $driver_cell"
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $scan_out
  }
  [$buffer findITerm A] connect $tail_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  utl::info FLW 133 "chain $chain: [llength $order] scan flops, from [[lindex $order 0] getName] to [$last getName]"
}

# Tie cells that only held the scan outputs low now drive nothing.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# No scan flop may be left off a chain.
foreach flop [concat {*}[dict values $by_clock]] {
  if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 134 "scan flop [[lindex $flop 0] getName] is on no chain"
  }
}
