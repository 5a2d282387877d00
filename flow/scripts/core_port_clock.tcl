# PORT INPUT REGISTERS AHEAD OF THE MEAN
# Hold at a port input counts from the early arrival of the reference register to the late arrival of the
# capturing one. The input registers are therefore clocked ahead of the mean by up to CORE_INPUT_AHEAD ps
# at SS, and never further than CORE_INPUT_AHEAD_MOST; the plan's clocking section derives both. The
# registers of one leaf net move together to a new leaf buffer on an earlier tap of their own branch.
set block [ord::get_db_block]
set ahead $::env(CORE_INPUT_AHEAD)

proc mid_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 231 "No rising clk arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc port_register_means {} {
  set found [::clock_arrival::sinks clk]
  set means {}
  dict for {corner pins} $found { dict set means $corner [::clock_arrival::mean $pins] }
  return $means
}

# MEAN ARRIVAL
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC_FILE)
estimate_parasitics -placement
set means [port_register_means]
set clocked {}
dict for {pin latency} [dict get [::clock_arrival::sinks clk] slow] {
  dict set clocked [[$block findInst [get_full_name [$pin instance]]] getName] 1
}
set target [expr {[dict get $means slow] - $ahead}]

# Taps are the outputs of the tree's own buffers up to the clock port. A clock gate's output is no tap,
# because the gate's weak drive would then carry the new branch.
proc tap_chain {net} {
  set chain {}
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend chain [list $net 0.0]
      break
    }
    set cell [$driver getInst]
    if {![string match clkbuf_* [$cell getName]]} break
    lappend chain [list $net [mid_arrival [get_pins "[$cell getName]/[[$driver getMTerm] getName]"] slow]]
    set net [[$cell findITerm A] getNet]
  }
  return $chain
}

# Worst hold slack at FF of the paths that start at the registers
proc hold_from {names} {
  with_output_to_variable text {
    report_checks -path_delay min -scenes fast -from [lmap name $names { get_pins "$name/CLK" }] -format end -digits 2
  }
  set worst inf
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> value]} { set worst [expr {min($worst, $value)}] }
  }
  return $worst
}

# INTERFACE INPUTS
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk clk_ring rst_n rst_ring_n scan_en test_mode} || [string match scan_in* $name]} continue
  lappend inputs $port
}

# INPUT REGISTERS BY LEAF NET
set pending [lmap port $inputs { [$block findBTerm [get_full_name $port]] getNet }]
set seen {}
set reached {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      dict set reached [$inst getName] $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend pending [$output getNet] }
    }
  }
}
set groups {}
set count 0
dict for {name inst} $reached {
  if {![dict exists $clocked $name]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  dict lappend groups [$leaf getName] $name
  incr count
}
utl::info FLW 232 "[llength $inputs] interface inputs reach $count registers on [dict size $groups] leaf nets; target arrival [format %.1f $target] ps at SS, mean [format %.1f [dict get $means slow]]"

set ratio [expr {[dict get $means fast] / [dict get $means slow]}]
set shifts {}
set inputs_of {}
set gates {}
set kept 0
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set limit $::env(CORE_INPUT_AHEAD_MOST)
set made 0
set plans {}
dict for {key names} $groups {
  set leaf [$block findNet $key]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set total 0.0
  set xs 0
  set ys 0
  foreach name $names {
    set inst [$block findInst $name]
    set total [expr {$total + [mid_arrival [get_pins "[$inst getName]/CLK"] slow]}]
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
  }
  set now [expr {$total / [llength $names]}]
  # Clocking a group earlier costs the paths that start at it as much hold, so it moves only as far as
  # the worst of them allows at FF.
  set down [hold_from $names]
  set allowed [expr {($down - $::env(HOLD_SLACK_MARGIN)) / $ratio}]
  set shift [expr {min($ahead, $allowed)}]
  if {$shift < 8.0} {
    utl::info FLW 236 "[llength $names] input registers on $key stay: paths from them hold by [format %.1f $down] ps at FF"
    incr kept [llength $names]
    continue
  }
  set group_target [expr {[dict get $means slow] - $shift}]
  set chain [tap_chain [[$leaf_buffer findITerm A] getNet]]
  if {![llength $chain]} {
    set net [[$leaf_buffer findITerm A] getNet]
    while {[string match clkbuf_* [[[$net getFirstOutput] getInst] getName]]} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    dict set gates [[[$net getFirstOutput] getInst] getName] 1
    continue
  }
  # The new leaf stage takes about the old one's delay.
  set stage [expr {$now - [lindex $chain 0 1]}]
  set choice 0
  set best inf
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set error [expr {abs([lindex $chain $index 1] + $stage - $group_target)}]
    if {$error < $best} {
      set best $error
      set choice $index
    }
  }
  set size [llength $names]
  set master [lindex $buffers [expr {$size <= 6 ? 0 : ($size <= 16 ? 1 : 2)}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_ahead_$made"]
  set new_net [odb::dbNet_create $block "clknet_ahead_$made"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $chain $choice 0]
  [$buffer findITerm Y] connect $new_net
  foreach name $names {
    set clock_pin [[$block findInst $name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $new_net
  }
  $buffer setLocation [expr {$xs / $size}] [expr {$ys / $size}]
  $buffer setPlacementStatus PLACED
  # A fenced group keeps its leaf buffer inside the fence.
  set fence [[$block findInst [lindex $names 0]] getGroup]
  if {$fence ne "NULL"} {
    $fence addInst $buffer
  }
  set loads 0
  foreach iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads == 0} {
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf
  }
  dict set plans $made [list $buffer $chain $choice $names]
  dict set shifts $made $shift
  incr made
}
# GATED INPUT REGISTERS
# A clock gate whose registers all take interface inputs moves as a whole, by its own clock pin.
dict for {gate_name unused} $gates {
  set gate [$block findInst $gate_name]
  set below {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend below [$inst getName]
      }
    }
  }
  set others [lmap name $below { expr {[dict exists $reached $name] ? [continue] : $name} }]
  if {[llength $others]} {
    utl::info FLW 235 "$gate_name stays: [llength $others] of its [llength $below] registers take no interface input"
    incr kept [llength $below]
    continue
  }
  set total 0.0
  foreach name $below { set total [expr {$total + [mid_arrival [get_pins "$name/CLK"] slow]}] }
  set now [expr {$total / [llength $below]}]
  set shift [expr {min($ahead, ([hold_from $below] - $::env(HOLD_SLACK_MARGIN)) / $ratio)}]
  set chain [tap_chain [[$gate findITerm CLK] getNet]]
  if {$shift < 8.0 || [llength $chain] < 2} {
    utl::info FLW 235 "$gate_name stays: paths from its registers allow [format %.1f $shift] ps"
    incr kept [llength $below]
    continue
  }
  set stage [expr {$now - [lindex $chain 0 1]}]
  set group_target [expr {[dict get $means slow] - $shift}]
  set choice 0
  set best inf
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set error [expr {abs([lindex $chain $index 1] + $stage - $group_target)}]
    if {$error < $best} {
      set best $error
      set choice $index
    }
  }
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [lindex $chain $choice 0]
  dict set plans $made [list $gate $chain $choice $below]
  dict set shifts $made $shift
  dict set inputs_of $made CLK
  utl::info FLW 237 "$gate_name and its [llength $below] input registers moved [expr {$choice}] taps up"
  incr made
}

global_connect
detailed_placement
estimate_parasitics -placement

# TUNING
# A group further ahead than allowed gets a delay buffer above its leaf buffer (after three, the next tap
# down), and one that stayed near the mean loses one (with none, it takes the next tap up).
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc set_delays {id count} {
  upvar plans plans block block delay_master delay_master inputs_of inputs_of
  lassign [dict get $plans $id] buffer chain choice names delays
  foreach inst $delays {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set input [$buffer findITerm [expr {[dict exists $inputs_of $id] ? [dict get $inputs_of $id] : "A"}]]
  $input disconnect
  set from [lindex $chain $choice 0]
  set delays {}
  lassign [$buffer getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $delay_master "[$buffer getName]_delay_$index"]
    set net [odb::dbNet_create $block "[$buffer getName]_delay_$index"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$buffer getGroup] ne "NULL"} {
      [$buffer getGroup] addInst $inst
    }
    lappend delays $inst
    set from $net
  }
  $input connect $from
  dict set plans $id [list $buffer $chain $choice $names $delays]
}
dict for {id plan} $plans { dict set plans $id [concat $plan [list {}]] }
for {set round 0} {$round < 8} {incr round} {
  set means [port_register_means]
  set mean [dict get $means slow]
  set moved 0
  dict for {id plan} $plans {
    lassign $plan buffer chain choice names delays
    set early inf
    set late -inf
    foreach name $names {
      set offset [expr {[mid_arrival [get_pins "$name/CLK"] slow] - $mean}]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
    }
    set count [llength $delays]
    set shift [dict get $shifts $id]
    if {$early < -min($limit, $shift + 10.0)} {
      if {$count < 3} {
        set_delays $id [expr {$count + 1}]
      } elseif {$choice > 0} {
        dict set plans $id [list $buffer $chain [expr {$choice - 1}] $names $delays]
        set_delays $id 0
      } else continue
    } elseif {$late > -$shift + 12.0} {
      if {$count > 0} {
        set_delays $id [expr {$count - 1}]
      } elseif {$choice + 1 < [llength $chain]} {
        dict set plans $id [list $buffer $chain [expr {$choice + 1}] $names $delays]
        set_delays $id 0
      } else continue
    } else continue
    incr moved
  }
  utl::info FLW 234 "Round $round: $moved of $made input register groups changed ($kept registers stay)"
  if {$moved == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# RESULT
set means [port_register_means]
foreach scene {slow fast} {
  set values {}
  dict for {id plan} $plans {
    foreach name [lindex $plan 3] {
      lappend values [expr {[mid_arrival [get_pins "$name/CLK"] $scene] - [dict get $means $scene]}]
    }
  }
  set values [lsort -real $values]
  utl::info FLW 233 [format "Input registers at %s: %d on %d new leaf buffers, %.1f to %.1f ps from the mean (median %.1f), mean %.1f ps" \
    $scene [llength $values] $made [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]] [dict get $means $scene]]
}
