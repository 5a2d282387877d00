# PORT INPUT REGISTERS AHEAD OF THE MEAN
# Hold at a port input counts from the early arrival of the reference register to the late arrival of the
# capturing one. The input registers are therefore clocked ahead of the mean, by up to CORE_INPUT_AHEAD ps
# at SS and never further than CORE_INPUT_AHEAD_MOST; the plan's clocking section derives both. The
# registers of one leaf net move together to a new leaf buffer, which stands where their old one stood and
# hangs on an earlier tap of their own branch, no further than CORE_INPUT_TAP_REACH from it. The tree's
# other leaves keep their arrival: groups that need delay behind a tap share its first delay buffer, and tree
# buffers that lose all their loads are removed.
set block [ord::get_db_block]
set ahead $::env(CORE_INPUT_AHEAD)
set limit $::env(CORE_INPUT_AHEAD_MOST)
set margin $::env(HOLD_SLACK_MARGIN)
set keep $::env(CORE_INPUT_SETUP_KEEP)

proc mid_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 231 "No rising clk arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_means {} {
  set means {}
  dict for {corner pins} [::clock_arrival::sinks clk] { dict set means $corner [::clock_arrival::mean $pins] }
  return $means
}

# Offsets {early late} of registers from the mean at a scene
proc offsets {names scene means} {
  set early inf
  set late -inf
  foreach name $names {
    set offset [expr {[mid_arrival [get_pins "$name/CLK"] $scene] - [dict get $means $scene]}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
  }
  return [list $early $late]
}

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
    lassign [$cell getLocation] x y
    lappend chain [list $net [mid_arrival [get_pins "[$cell getName]/[[$driver getMTerm] getName]"] slow] $x $y]
    set net [[$cell findITerm A] getNet]
  }
  return $chain
}

# Worst hold slack at FF of the functional paths that start at the registers. The scan hops are
# stitched again after this step, so paths into scan inputs are left out.
proc hold_from {names} {
  with_output_to_variable text {
    report_checks -path_delay min -scenes fast -from [lmap name $names { get_pins "$name/CLK" }] \
      -group_path_count 200 -endpoint_path_count 1 -format end -digits 2
  }
  set worst inf
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint value] && ![string match */SI $endpoint]} {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}

# Worst setup slack at SS of the paths into the registers
proc setup_into {names} {
  set pins [get_pins -quiet [lmap name $names { string cat $name /D }]]
  with_output_to_variable text {
    report_checks -path_delay max -scenes slow -to $pins -group_path_count 200 -endpoint_path_count 1 -format end -digits 2
  }
  set worst inf
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> value]} { set worst [expr {min($worst, $value)}] }
  }
  return $worst
}

proc nearest_tap {chain stage target} {
  set choice 0
  set best inf
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set error [expr {abs([lindex $chain $index 1] + $stage - $target)}]
    if {$error < $best} {
      set best $error
      set choice $index
    }
  }
  return $choice
}

# MEAN ARRIVAL
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC_FILE)
estimate_parasitics -placement
set means [register_means]
set ratio [expr {[dict get $means fast] / [dict get $means slow]}]
set clocked {}
dict for {pin latency} [dict get [::clock_arrival::sinks clk] slow] {
  dict set clocked [[$block findInst [get_full_name [$pin instance]]] getName] 1
}

# LANE CLOCK PINS
# The tree balances each lane's clock pin by the slow view's latest clock path, not by the lane's mean, so
# the lanes' registers can land well before the spine registers that face them, and hold from the lanes
# fails at FF across both levels. Delay buffers ahead of each lane's clock pin bring the lane's mean
# insertion (midway between its view's earliest and latest clock paths) CORE_LANE_LATE ps after those
# registers at FF, where hold from the spine into the lanes has ample margin.
proc view_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 239 "No $kind clock tree path in $liberty"
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}
set insertion [dict create slow [view_insertion $::env(CORE_LANE_LIB_SLOW)] fast [view_insertion $::env(CORE_LANE_LIB_FAST)]]
proc lane_error {lane facing insertion ratio} {
  set error 0.0
  foreach scene {slow fast} {
    set total 0.0
    foreach name $facing { set total [expr {$total + [mid_arrival [get_pins $name/CLK] $scene]}] }
    set offset [expr {[mid_arrival [get_pins [$lane getName]/clk] $scene] + [dict get $insertion $scene] \
      - $total / [llength $facing]}]
    set ::lane_offset($scene) $offset
  }
  set error [expr {abs($::lane_offset(fast) - $::env(CORE_LANE_LATE))}]
  if {abs($::lane_offset(slow)) > $::env(CORE_INPUT_AHEAD_MOST)} {
    set error inf
  }
  return $error
}

# Spine registers on a lane's data pins, directly or through one buffer or inverter
proc facing_registers {lane} {
  set found {}
  foreach pin [$lane getITerms] {
    if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    if {[regexp {^(scan_|test_mode|rst_n)} [[$pin getMTerm] getName]]} continue
    set nets [list [$pin getNet]]
    if {[$pin isInputSignal]} {
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set cells [list [$driver getInst]]
      if {[regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        set far [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        if {$far ne "NULL"} { lappend cells [$far getInst] }
      }
    } else {
      set cells {}
      foreach iterm [[$pin getNet] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $lane} continue
        lappend cells [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          foreach far [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
            if {[$far isInputSignal]} { lappend cells [$far getInst] }
          }
        }
      }
    }
    foreach cell $cells {
      if {[[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock]} {
        dict set found [$cell getName] 1
      }
    }
  }
  return [dict keys $found]
}
set lane_master [[ord::get_db] findMaster dsc_lane]
proc set_lane_delays {lane masters} {
  upvar block block
  set pin [$lane findITerm clk]
  # Take out the delay buffers of an earlier try
  while {[string match "clknet_[$lane getName]_*" [[$pin getNet] getName]]} {
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    set net [$pin getNet]
    set source [[$buffer findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $source
  }
  set index 0
  foreach master $masters {
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_[$lane getName]_$index"]
    set delayed [odb::dbNet_create $block "clknet_[$lane getName]_$index"]
    $delayed setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $pin connect $delayed
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
}
set choices {}
foreach first {{} BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
  foreach second {{} BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
    if {$first eq "" && $second ne ""} continue
    lappend choices [concat $first $second]
  }
}
foreach lane [$block getInsts] {
  if {[$lane getMaster] ne $lane_master} continue
  set facing [lmap name [facing_registers $lane] { expr {[dict exists $clocked $name] ? $name : [continue]} }]
  set best {}
  set best_error inf
  foreach choice $choices {
    set_lane_delays $lane $choice
    set error [lane_error $lane $facing $insertion $ratio]
    if {$error < $best_error} {
      set best $choice
      set best_error $error
    }
  }
  set_lane_delays $lane $best
  lane_error $lane $facing $insertion $ratio
  utl::info FLW 240 [format "%s: delay buffers {%s} at its clock pin, %+.1f ps at SS and %+.1f ps at FF from its %d facing registers" \
    [$lane getName] $best $::lane_offset(slow) $::lane_offset(fast) [llength $facing]]
}

# INTERFACE INPUTS
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk clk_ring rst_n rst_ring_n scan_en test_mode} || [string match scan_in* $name]} continue
  lappend inputs $port
}

# INPUT REGISTERS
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

# A register that drives a lane pin, directly or through one buffer or inverter, is a lane port register
# of the flat design and stays at the mean.
proc drives_lane {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} { return 1 }
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        foreach far [[[$load findITerm Y] getNet] getITerms] {
          if {[$far isInputSignal] && [[[$far getInst] getMaster] isBlock]} { return 1 }
        }
      }
    }
  }
  return 0
}

set groups {}
set gated 0
set lane_facing 0
dict for {name inst} $reached {
  if {![dict exists $clocked $name]} continue
  if {[drives_lane $inst]} {
    incr lane_facing
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    incr gated
    continue
  }
  dict lappend groups [$leaf getName] $name
}
utl::info FLW 232 "[llength $inputs] interface inputs reach [dict size $reached] registers; [dict size $groups] leaf nets\
  take part, $lane_facing lane port registers and $gated registers on a clock gate's own output stay"

# SHARED DELAY BUFFERS
# The groups that need delay behind the same tap share its first delay buffer, which stands beside the tap's
# driver, so that the tap's net gains one input pin however many of them hang on it. With a delay chain of
# its own for each group, 16 delay buffers on one tap net made the other leaves below it up to 30 ps late
# (run core-route-6).
namespace eval ::port_clock { variable taps {} }
proc tap_source {tap} {
  variable ::port_clock::taps
  lassign $tap net arrival x y
  set name [$net getName]
  if {![dict exists $taps $name]} {
    set block [ord::get_db_block]
    set index [dict size $taps]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "clkbuf_tap_$index"]
    set output [odb::dbNet_create $block "clknet_tap_$index"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set taps $name [list $inst $output $net]
  }
  lassign [dict get $taps $name] inst output net
  if {[[$inst findITerm A] getNet] eq "NULL"} {
    [$inst findITerm A] connect $net
  }
  return $output
}

# NEW LEAF BUFFERS
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set plans {}
set kept 0
set made 0
dict for {key names} $groups {
  set leaf [$block findNet $key]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set chain [tap_chain [[$leaf_buffer findITerm A] getNet]]
  set size [llength $names]
  # A tap is taken only while its driver stands no more than CORE_INPUT_TAP_REACH further from the leaf buffer
  # than the leaf's own parent does. A clock wire's delay is the same at both corners, so a long new wire
  # moves a group ahead at SS but not at FF, where its hold is decided; in release 1.3 wires of up to 150 um
  # from taps in the spine to the pixel mouth left those groups 2 ps behind the mean at FF while 27 ps ahead
  # at SS (run core-route-6).
  set reach [ord::microns_to_dbu $::env(CORE_INPUT_TAP_REACH)]
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  set kept_chain {}
  foreach tap $chain {
    if {[llength $tap] < 4} break
    set distance [expr {abs([lindex $tap 2] - $leaf_x) + abs([lindex $tap 3] - $leaf_y)}]
    if {![llength $kept_chain]} {
      set parent_distance $distance
    }
    if {$distance > $parent_distance + $reach} break
    lappend kept_chain $tap
  }
  set chain $kept_chain
  # Clocking a group earlier costs the paths that start at it as much hold at FF, and those that end at it
  # as much setup at SS. It moves while the first keep twice the hold margin and the second CORE_INPUT_SETUP_KEEP.
  set down [hold_from $names]
  set into [setup_into $names]
  set shift [expr {min($ahead, ($into - $keep)) * $ratio}]
  set shift [expr {min($shift, $down - 2.0 * $margin)}]
  if {$shift < 5.0 || ![llength $chain]} {
    utl::info FLW 236 [format "%d input registers on %s stay: paths from them hold by %.1f ps at FF, paths into them have %.1f ps at SS" \
      [llength $names] $key $down $into]
    incr kept [llength $names]
    continue
  }
  set total 0.0
  foreach name $names {
    set total [expr {$total + [mid_arrival [get_pins "$name/CLK"] slow]}]
  }
  set stage [expr {$total / $size - [lindex $chain 0 1]}]
  set choice [nearest_tap $chain $stage [expr {[dict get $means slow] - $shift / $ratio}]]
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
  $buffer setLocation $leaf_x $leaf_y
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
  dict set plans $made [dict create buffer $buffer chain $chain choice $choice names $names shift $shift \
    count 0 delays {} visited [list "$choice 0"] settled 0]
  incr made
}

# EMPTIED BRANCHES
# A tree buffer whose loads have all moved to earlier taps is taken off its input net, so that it no longer
# loads the tap, and put back when a group returns below it. Those still empty at the end are removed.
proc settle_tree {plans} {
  set parents {}
  dict for {id plan} $plans {
    set chain [dict get $plan chain]
    for {set index 0} {$index + 1 < [llength $chain]} {incr index} {
      set net [lindex $chain $index 0]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      dict set parents [[$driver getInst] getName] [lindex $chain [expr {$index + 1}] 0]
    }
  }
  dict for {name tap} $::port_clock::taps {
    dict set parents [[lindex $tap 0] getName] [lindex $tap 2]
  }
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 32} {incr pass} {
    set changed 0
    dict for {name parent} $parents {
      set inst [$block findInst $name]
      set input [$inst findITerm A]
      set loads 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      if {$loads == 0 && [$input getNet] ne "NULL"} {
        $input disconnect
        incr changed
      } elseif {$loads > 0 && [$input getNet] eq "NULL"} {
        $input connect $parent
        incr changed
      }
    }
    if {$changed == 0} break
  }
  return $parents
}
settle_tree $plans
global_connect
detailed_placement
estimate_parasitics -placement

# TUNING
# Each group is tuned on its FF arrival, which sets its hold, and held to the limit at SS. A group further
# ahead than either allows gets a delay buffer above its leaf buffer (the first is the tap's shared one;
# after three, the next tap down) and is settled; one that stayed near the mean loses a delay buffer or takes the next tap up, into a state
# that it has not had before.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc set_state {id choice count} {
  upvar plans plans block block delay_master delay_master
  set plan [dict get $plans $id]
  set buffer [dict get $plan buffer]
  foreach inst [dict get $plan delays] {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set input [$buffer findITerm A]
  $input disconnect
  set tap [lindex [dict get $plan chain] $choice]
  set from [expr {$count > 0 ? [tap_source $tap] : [lindex $tap 0]}]
  set delays {}
  lassign [$buffer getLocation] x y
  for {set index 1} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $delay_master "[$buffer getName]_delay_$index"]
    set net [odb::dbNet_create $block "[string map {clkbuf_ clknet_} [$buffer getName]]_delay_$index"]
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
  dict set plan choice $choice
  dict set plan count $count
  dict set plan delays $delays
  dict lappend plan visited "$choice $count"
  dict set plans $id $plan
}
for {set round 0} {$round < 12} {incr round} {
  set means [register_means]
  set changed 0
  dict for {id plan} $plans {
    set names [dict get $plan names]
    set shift [dict get $plan shift]
    set choice [dict get $plan choice]
    set count [dict get $plan count]
    lassign [offsets $names fast $means] early_fast late_fast
    lassign [offsets $names slow $means] early_slow late_slow
    if {$early_slow < -$limit || $early_fast < -$shift - 3.0} {
      if {$count < 3} {
        set_state $id $choice [expr {$count + 1}]
      } elseif {$choice > 0} {
        set_state $id [expr {$choice - 1}] 0
      } else continue
      dict set plans $id settled 1
    } elseif {$late_fast > -$shift + 8.0 && ![dict get $plan settled]} {
      if {$count > 0} {
        set next [list $choice [expr {$count - 1}]]
      } elseif {$choice + 1 < [llength [dict get $plan chain]]} {
        set next [list [expr {$choice + 1}] 0]
      } else continue
      if {$next in [dict get $plan visited]} continue
      set_state $id {*}$next
    } else continue
    incr changed
  }
  utl::info FLW 234 "Round $round: $changed of $made input register groups changed ($kept registers stay)"
  if {$changed == 0} break
  settle_tree $plans
  detailed_placement
  estimate_parasitics -placement
}

# RESULT
set emptied 0
dict for {name parent} [settle_tree $plans] {
  set inst [$block findInst $name]
  if {[[$inst findITerm A] getNet] ne "NULL"} continue
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr emptied
}
utl::info FLW 241 "$emptied tree buffers left without loads removed"
detailed_placement
estimate_parasitics -placement
set means [register_means]
foreach scene {slow fast} {
  set values {}
  dict for {id plan} $plans {
    foreach name [dict get $plan names] {
      lappend values [expr {[mid_arrival [get_pins "$name/CLK"] $scene] - [dict get $means $scene]}]
    }
  }
  set values [lsort -real $values]
  utl::info FLW 233 [format "Input registers at %s: %d on %d new leaf buffers, %.1f to %.1f ps from the mean (median %.1f), mean %.1f ps" \
    $scene [llength $values] $made [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]] [dict get $means $scene]]
  if {$scene eq "slow" && [lindex $values 0] < -$limit} {
    utl::error FLW 238 "An input register stands [format %.1f [expr {-[lindex $values 0]}]] ps ahead of the mean, over $limit ps"
  }
}
