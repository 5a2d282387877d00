# SCAN CHAINS
# Three core chains (16 to 18) and one ring chain (19) through the spine's scan flops, and the lanes' own
# chains from scan_in to scan_out (chain 4 n + k is lane n chain k). SDFH has only QN, so each hop inverts
# the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set ::scan_strip_height 2.7
set ::scan_largest_node 64
set ::scan_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Clock port behind a flop's clock net, through clock gates and buffers.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      ICG* { set net [[$cell findITerm CLK] getNet] }
      BUF* { set net [[$cell findITerm A] getNet] }
      default { return "" }
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Net that a scan input port feeds, behind its port buffer if it has one.
proc scan_input_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${port}_buffered"]
      $buffer setDoNotTouch 0
      [$buffer findITerm Y] connect $net
      $buffer setDoNotTouch 1
    }
  }
  return $net
}

# Input port behind a net, through buffers.
proc input_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Drives a scan output port from a net. Before stitching the port was held low by a tie cell, directly or
# through a port buffer, which now takes the chain's last bit.
proc drive_scan_output {port net x y} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver [$port_net getFirstOutput]
  set driver_cell [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  # Port buffers are dont_touch, which also bars their reconnection here.
  if {[string match BUF* $driver_cell]} {
    set buffer [$driver getInst]
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
  } else {
    if {[string match TIE* $driver_cell]} {
      $driver disconnect
    } elseif {$driver ne "NULL"} {
      utl::error FLW 211 "$port is driven by $driver_cell"
    }
    set name [string map {[ _ ] {}} $port]_buffer
    set buffer [odb::dbInst_create $block $::scan_buffer_master $name]
    [$buffer findITerm Y] connect $port_net
  }
  [$buffer findITerm A] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

# Output net of a pin, created if the pin drives nothing yet.
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY DOMAIN
# Flops of one gated clock net stand together as one node at their centre, so that a chain changes leaf net
# seldom. Flops on the wide clock root stand alone.
set domains {clk {} clk_ring {}}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set source [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  if {$source ni {clk clk_ring}} {
    utl::error FLW 212 "Scan flop [$inst getName] is clocked from neither clk nor clk_ring"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$clock_net getName]]
  incr flop_count
}

proc nodes_of {flops} {
  set by_net {}
  foreach flop $flops {
    dict lappend by_net [lindex $flop 3] $flop
  }
  set nodes {}
  dict for {net members} $by_net {
    if {[llength $members] > $::scan_largest_node} {
      foreach flop $members {
        lappend nodes [list [lindex $flop 1] [lindex $flop 2] [list $flop]]
      }
    } else {
      set x [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 1 }]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 2 }]] / [llength $members]}]
      lappend nodes [list $x $y $members]
    }
  }
  return $nodes
}

# Order of a band: a serpentine of thin strips from north to south, so that the chain ends near the scan
# ports on the south edge.
proc chain_order {nodes} {
  set strips {}
  foreach node $nodes {
    dict lappend strips [expr {int([lindex $node 1] / $::scan_strip_height)}] $node
  }
  set order {}
  set westward 1
  foreach key [lsort -integer -decreasing [dict keys $strips]] {
    set direction [expr {$westward ? "-decreasing" : "-increasing"}]
    foreach node [lsort -real $direction -index 0 [dict get $strips $key]] {
      foreach flop [lsort -real $direction -index 1 [lindex $node 2]] {
        lappend order [lindex $flop 0]
      }
    }
    set westward [expr {!$westward}]
  }
  return $order
}

# Bands of about equal flop count, from west to east.
proc bands_of {nodes count} {
  set total [tcl::mathop::+ 0 {*}[lmap node $nodes { llength [lindex $node 2] }]]
  set per_band [expr {$total / double($count)}]
  set bands [lrepeat $count {}]
  set counted 0
  foreach node [lsort -real -increasing -index 0 $nodes] {
    set band [expr {min($count - 1, int(($counted + [llength [lindex $node 2]] / 2.0) / $per_band))}]
    lset bands $band [concat [lindex $bands $band] [list $node]]
    incr counted [llength [lindex $node 2]]
  }
  return $bands
}

proc stitch {chain order} {
  set block [ord::get_db_block]
  set previous_net [scan_input_net "scan_in\[$chain\]"]
  set index 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous_net
    set previous_net [output_net [$flop findITerm QN] "scan_chain${chain}_$index"]
    incr index
  }
  set last [lindex $order end]
  drive_scan_output "scan_out\[$chain\]" $previous_net {*}[$last getLocation]
  utl::info FLW 213 "Chain $chain: [llength $order] scan flops, from [[lindex $order 0] getName] to [$last getName]"
}

# SPINE CHAINS
set chain 16
foreach band [bands_of [nodes_of [dict get $domains clk]] 3] {
  stitch $chain [chain_order $band]
  incr chain
}
stitch 19 [chain_order [nodes_of [dict get $domains clk_ring]]]

# LANE CHAINS
# The lane's scan inputs already hang on their ports. Each lane's scan output now drives its port.
for {set chain 0} {$chain < 16} {incr chain} {
  set lane [$block findInst "u_lane[expr {$chain / 4}]"]
  set scan_in [$lane findITerm "scan_in\[[expr {$chain % 4}]\]"]
  set scan_out [$lane findITerm "scan_out\[[expr {$chain % 4}]\]"]
  if {[input_port [$scan_in getNet]] ne "scan_in\[$chain\]"} {
    utl::error FLW 214 "[$lane getName]/scan_in\[[expr {$chain % 4}]\] is not on scan_in\[$chain\]"
  }
  lassign [$scan_out getAvgXY] found x y
  drive_scan_output "scan_out\[$chain\]" [output_net $scan_out "[$lane getName]_scan_out_$chain"] $x $y
}

# UNUSED TIE CELLS
# Tie cells that only held the scan outputs low now drive nothing.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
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

# CHECK
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 215 "Scan flop [$inst getName] is on no chain"
  }
}
utl::info FLW 216 "Stitched $flop_count spine scan flops and 16 lane chains"
