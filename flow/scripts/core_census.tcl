read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]

# CELL KINDS
# Kinds follow the names that each step gives the cells it adds.
proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  switch -glob -- $name {
    FILLER_* { return fill }
    TAP_* - PHY_EDGE_ROW_* { return taps }
    input* - output* { return port_buffers }
    clkbuf_* - store_clock_buffer { return clock_tree }
    hold* { return hold_buffers }
    load_slew* - wire* - max_length* - max_cap* - split* { return design_repair }
    rebuffer* - remap* - clone* - gate_clone* { return setup_repair }
    spare* { return spares }
  }
  if {[string match TIE* $master]} {
    return ties
  }
  return logic
}

set kinds [dict create]
foreach inst [$block getInsts] {
  dict incr kinds [cell_kind $inst]
}
foreach kind [lsort [dict keys $kinds]] {
  puts [format "CENSUS cells %-14s %7d" $kind [dict get $kinds $kind]]
}

# HOLD BUFFER CLASSES
# Each chain of hold buffers is followed back to the pin that drives it and on to the pins that it
# feeds, and the pair decides the class.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# Port buffers and repair buffers pass the signal unchanged, so a chain is traced through them.
proc is_repeater {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pattern {input* output* load_slew* rebuffer* wire* max_length* split*} {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc chain_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set driver_inst [$driver getInst]
    if {![is_hold $driver_inst] && ![is_repeater $driver_inst]} {
      return "pin [$driver_inst getName]/[[$driver getMTerm] getName] [[$driver_inst getMaster] getName]"
    }
    set inst $driver_inst
  }
  return "none"
}

proc chain_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend pending $load
      } else {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName] [[$load getMaster] getName]"
      }
    }
    foreach bterm [[[$current findITerm Y] getNet] getBTerms] {
      lappend sinks "port [$bterm getName]"
    }
  }
  return $sinks
}

proc port_group {name} {
  regsub {\[.*} $name {} base
  regsub {_.*} $base {} group
  return $group
}

proc hold_class {source sink} {
  lassign $source source_kind source_name source_master
  lassign $sink sink_name sink_master
  if {$source_kind eq "port"} {
    return "port_input:[port_group $source_name]"
  }
  if {[string match u_lane* $sink_name]} {
    return "spine_to_lane:[port_group [lindex [split $sink_name /] 1]]"
  }
  if {[string match u_lane* $source_name]} {
    return "lane_to_spine:[port_group [lindex [split $source_name /] 1]]"
  }
  if {[string match */SI $sink_name]} {
    return "scan_shift"
  }
  if {[string match */ENA $sink_name] || [string match */SE $sink_name]} {
    return "clock_gate_enable"
  }
  if {[string match u_pix_* $sink_name]} {
    return "pixel_stage"
  }
  if {[string match fakeram* $sink_master] || [string match fakeram* $source_master]} {
    return "sequencer_store"
  }
  return "other"
}

set classes [dict create]
set chains 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue
  incr chains
  set source [chain_source $inst]
  set buffers 1
  set pending [list $inst]
  set seen [dict create]
  foreach sink [chain_sinks $inst] {
    set class [hold_class $source $sink]
    dict incr classes $class
  }
}

# Buffers are counted once, under the class of the chain's first sink.
set buffer_classes [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set head $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} break
    set head [$driver getInst]
  }
  set sinks [chain_sinks $head]
  set class [hold_class [chain_source $head] [lindex $sinks 0]]
  dict incr buffer_classes $class
  if {[info exists ::env(CENSUS_EXAMPLES)] && [dict get $buffer_classes $class] <= $::env(CENSUS_EXAMPLES)} {
    puts "CENSUS example $class: [chain_source $head] -> [lindex $sinks 0]"
  }
}

puts "CENSUS hold chains $chains"
foreach class [lsort [dict keys $buffer_classes]] {
  set ends [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  puts [format "CENSUS hold %-28s buffers %6d  ends %6d" $class [dict get $buffer_classes $class] $ends]
}
