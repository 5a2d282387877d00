# CLOCK WIRES
# The tree is routed on the middle layers; the platform's clock wire estimate (51 ohm/um) is far above
# M5's 19 ohm/um and would inflate the tree.
set_wire_rc -clock -layer M5

# SEQUENCER STORE CLOCK
# The tree builder would put the SRAM on the lanes' macro tree, clocked well ahead of the spine flops, which
# costs hold buffers on every SRAM input. Its clock pin leaves the clock net here and joins the register tree
# after it is built.
set block [ord::get_db_block]
set ::core_store_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set pin [$inst findITerm clk]
    lappend ::core_store_clock $inst
    $pin disconnect
  }
}
if {[llength $::core_store_clock] != 1} {
  utl::error FLW 221 "Expected one sequencer store, found [llength $::core_store_clock]"
}

# EAST MOUTH INVERTERS
# Each pixel output register drives its port buffer through an inverter that synthesis placed at the top,
# since the scan flop has only an inverted output. Left outside the east fence, the inverters stood at its
# west edge, so every bit crossed that edge three times and the global routes overflowed there. Each
# inverter joins the fence beside its register.
set joined 0
foreach bterm [$block getBTerms] {
  if {![string match pix_out_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set port_buffer [$iterm getInst]
    set fence [$port_buffer getGroup]
    set driver [[[$port_buffer findITerm A] getNet] getFirstOutput]
    if {$fence eq "NULL" || $driver eq "NULL"} continue
    set inverter [$driver getInst]
    if {[$inverter getGroup] ne "NULL" || ![string match INV* [[$inverter getMaster] getName]]} continue
    set source [[[$inverter findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL" || [[$source getInst] getGroup] ne $fence} continue
    $fence addInst $inverter
    $inverter setLocation {*}[[$source getInst] getLocation]
    incr joined
  }
}
utl::info FLW 226 "$joined output inverters joined the east fence"
detailed_placement
