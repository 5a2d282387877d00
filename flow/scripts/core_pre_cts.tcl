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
