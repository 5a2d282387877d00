set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

foreach name {LANE_DEF LANE_CONFIG PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or names no file"
    exit 1
  }
}

# FLOW SETTINGS
set settings {}
set config [open $::env(LANE_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "setting $name is missing"
    return ""
  }
  dict get $settings $name
}

set top_layer [setting MAX_ROUTING_LAYER]
if {$top_layer eq "M5"} {
  pass "routing stops at M5"
} else {
  fail "MAX_ROUTING_LAYER is $top_layer, not M5"
}
set bottom_layer [setting MIN_ROUTING_LAYER]
if {$bottom_layer in {M1 M2}} {
  pass "routing starts at $bottom_layer"
} else {
  fail "MIN_ROUTING_LAYER is $bottom_layer"
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  set halo [setting $name]
  if {$halo ne "" && $halo >= 2.0} {
    pass "$name is $halo um"
  } else {
    fail "$name is '$halo', under the 2 um keep-out"
  }
}
if {[lindex [setting ASAP7_USE_VT] 0] ne "LVT"} {
  fail "ASAP7_USE_VT does not start with LVT, which gives the flops and clock buffers"
}

# DESIGN
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(LANE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  expr {$value / $dbu}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# UTILIZATION
# Cells with taps plus macros over the core. The specification's 53% holds
# for the routed lane; a placed lane must stay at or below it, since the
# clock tree and repair only add cells.
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set used [expr {$used + $area}]
  } elseif {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend cells $inst
    set used [expr {$used + $area}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization <= 53.0} {
  pass [format "utilization %.1f%% (at most 53%%)" $utilization]
} else {
  fail [format "utilization %.1f%% is above 53%%" $utilization]
}

# MACROS AND PAIR CHANNELS
set srams [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}}]
if {[llength $srams] != 4} {
  fail "[llength $srams] SRAMs, not 4"
}
set pairs {}
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "SRAM $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "SRAM $name leaves the core"
  }
  if {[expr {abs([$core yMax] - [$box yMax])}] > [expr {0.05 * $dbu}]} {
    fail [format "SRAM %s stands %.2f um below the north core edge" $name [um [expr {[$core yMax] - [$box yMax]}]]]
  }
  if {![regexp {^(.*)(even|odd)(.*)$} $name -> head word tail]} {
    fail "SRAM $name is neither the even nor the odd macro of a pair"
    continue
  }
  dict set pairs "$head*$tail" $word $inst
  set wanted [expr {$word eq "even" ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    fail "SRAM $name stands as [$inst getOrient], not $wanted"
  }
}
foreach other $srams {
  foreach inst $srams {
    set a [$inst getBBox]
    set b [$other getBBox]
    if {$inst ne $other && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      fail "SRAMs [$inst getName] and [$other getName] overlap"
    }
  }
}
dict for {key pair} $pairs {
  if {![dict exists $pair even] || ![dict exists $pair odd]} {
    fail "pair $key lacks a macro"
    continue
  }
  set channel [um [expr {[[[dict get $pair odd] getBBox] xMin] - [[[dict get $pair even] getBBox] xMax]}]]
  if {$channel >= 18.0} {
    pass [format "pair %s: channel %.2f um (at least 18)" $key $channel]
  } else {
    fail [format "pair %s: channel %.2f um, under 18 um" $key $channel]
  }
}
set east_gap [um [expr {[$core xMax] - [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]}]]
if {$east_gap >= 14.0 && $east_gap <= 26.0} {
  pass [format "SRAM row starts %.2f um from the spine-side edge" $east_gap]
} else {
  fail [format "SRAM row starts %.2f um from the spine-side edge, not about 20" $east_gap]
}
set west_gap [um [expr {[tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]] - [$core xMin]}]]
if {$west_gap < 14.0} {
  fail [format "only %.2f um of rows west of the SRAM row" $west_gap]
}

# Between neighbouring macros there is either no row at all or a full
# tapped one (14 um plus the keep-outs).
set by_x [lsort -integer -index 0 [lmap inst $srams {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
for {set index 1} {$index < [llength $by_x]} {incr index} {
  set gap [um [expr {[lindex $by_x $index 0] - [lindex $by_x [expr {$index - 1}] 1]}]]
  if {$gap > 1.0 && $gap < 18.0} {
    fail [format "a %.2f um gap between SRAMs leaves untapped rows" $gap]
  }
}

# KEEP-OUTS
# No standard cell within 2 um of an SRAM.
set halo [expr {2.0 * $dbu - 1}]
set intruders 0
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside the 2 um SRAM keep-out"
} else {
  pass "SRAM keep-outs are clear"
}

# ECO reserve: each pair channel and 8 um south of it stay at half density
# or less.
proc cell_density {x0 y0 x1 y1} {
  global cells
  set covered 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + double($dx) * $dy}]
    }
  }
  expr {$covered / (double($x1 - $x0) * ($y1 - $y0))}
}
dict for {key pair} $pairs {
  if {![dict exists $pair even] || ![dict exists $pair odd]} {
    continue
  }
  set west [[dict get $pair even] getBBox]
  set east [[dict get $pair odd] getBBox]
  set density [cell_density [$west xMax] [expr {[$west yMin] - int(8 * $dbu)}] [$east xMin] [$west yMax]]
  if {$density <= 0.5} {
    pass [format "ECO reserve of pair %s at %.0f%% density" $key [expr {100 * $density}]]
  } else {
    fail [format "ECO reserve of pair %s at %.0f%% density, above 50%%" $key [expr {100 * $density}]]
  }
}

# PINS
# Signal pins on the east edge on M4 (or M2), grouped from north to south:
# fabric, ring node, clock and reset, micro-op broadcast, test.
set groups {fabric {fab_*} ring {cfg_*} clock {clk rst_n} uop {uop_*} test {scan_en test_mode scan_in* scan_out*}}
set group_order [dict keys $groups]
set pin_rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        if {$layer ne "M5"} {
          fail "supply pin $name on $layer, not M5"
        }
        continue
      }
      if {$layer ni {M2 M4}} {
        fail "pin $name on $layer"
      }
      if {[$box xMax] != [$die xMax]} {
        fail "pin $name is not on the east edge"
      }
      set group ""
      foreach {candidate patterns} $groups {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set group $candidate
          }
        }
        if {$group ne ""} {
          break
        }
      }
      if {$group eq ""} {
        fail "pin $name belongs to no interface group"
        continue
      }
      lappend pin_rows [list [expr {([$box yMin] + [$box yMax]) / 2}] $group $name]
    }
  }
}
set previous_rank -1
set misplaced 0
foreach row [lsort -integer -decreasing -index 0 $pin_rows] {
  set rank [lsearch $group_order [lindex $row 1]]
  if {$rank < $previous_rank} {
    incr misplaced
    if {$misplaced <= 5} {
      fail "pin [lindex $row 2] ([lindex $row 1]) stands out of its group's place"
    }
  }
  set previous_rank [expr {max($rank, $previous_rank)}]
}
if {!$misplaced} {
  pass "[llength $pin_rows] signal pins on the east edge, grouped by interface"
}

# SUPPLY LAYERS
# The lane's grid stays on M1 to M5; the top reaches it from M6.
set high_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 5} {
        incr high_shapes
      }
    }
  }
}
if {$high_shapes} {
  fail "$high_shapes supply shapes above M5"
} else {
  pass "supply grid within M1 to M5"
}

# SCAN
set synchronizer_stages {*.stage1$* *.stage2$*}
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}
proc is_synchronizer {inst} {
  global synchronizer_stages
  foreach pattern $synchronizer_stages {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops $inst 0
  } elseif {[string match DFF* $master] && ![is_synchronizer $inst]} {
    fail "flop [plain_name $inst] ($master) is not a scan flop"
  }
}
puts "     [dict size $scan_flops] scan flops"

# Follows a net through buffers and inverters to its driving port or cell.
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell $inst]
    }
    if {$net eq "NULL"} {
      return {none {}}
    }
  }
  return {none {}}
}

# Each chain runs from scan_in[i] to scan_out[i] through SI and QN.
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$out_bterm eq "NULL"} {
    fail "no port scan_out\[$chain\]"
    continue
  }
  set length 0
  set last ""
  lassign [source_of [$out_bterm getNet]] kind flop
  while {$kind eq "cell" && [dict exists $scan_flops $flop]} {
    if {[dict get $scan_flops $flop]} {
      fail "scan flop [plain_name $flop] sits on two chains"
      break
    }
    dict set scan_flops $flop 1
    if {$last eq ""} {
      set last $flop
    }
    incr length
    set clock [source_of [[$flop findITerm CLK] getNet]]
    if {$clock ne {port clk}} {
      fail "scan flop [plain_name $flop] on chain $chain is not clocked from clk"
    }
    set shift_in [[$flop findITerm SI] getNet]
    if {$shift_in eq "NULL"} {
      fail "scan flop [plain_name $flop] has no scan input"
      break
    }
    lassign [source_of $shift_in] kind flop
  }
  if {$kind ne "port" || $flop ne "scan_in\[$chain\]"} {
    fail "chain $chain does not lead back to scan_in\[$chain\]"
  }
  if {$last ne "" && [string match {*.stage1$*} [plain_name $last]]} {
    fail "chain $chain ends on a synchronizer's first stage"
  }
  puts "     chain $chain: $length scan flops"
  incr chained $length
}
set unchained [llength [lmap {flop on} $scan_flops {expr {$on ? [continue] : $flop}}]]
if {$unchained} {
  fail "$unchained scan flops are on no chain"
} elseif {$chained} {
  pass "every scan flop is on one of the four chains"
}

# The scan enable reaches every scan flop through a buffer tree, and no net
# of the tree drives more than 64 pins.
set widest 0
set wrong_enable 0
foreach flop [dict keys $scan_flops] {
  set net [[$flop findITerm SE] getNet]
  if {$net eq "NULL" || [source_of $net] ne {port scan_en}} {
    incr wrong_enable
    continue
  }
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
}
if {$wrong_enable} {
  fail "$wrong_enable scan flops take their SE from elsewhere than scan_en"
}
set port_fanout [expr {[llength [[[$block findBTerm scan_en] getNet] getITerms]]}]
if {$widest > 64 || $port_fanout > 64} {
  fail "scan_en has no buffer tree: a net drives $widest flops, the port net $port_fanout pins"
} else {
  pass "scan_en tree: at most $widest flops a net, $port_fanout pins on the port net"
}

# RESULT
if {$failures} {
  puts "lane floorplan check: $failures failures"
  exit 1
}
puts "lane floorplan check: passed"
exit 0
