# CLOCK WIRES
# The tree is routed on M4 and M5; the platform's clock wire estimate
# (51 ohm/um) is far above M5's 19 ohm/um and would inflate the tree.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, clocked well
# ahead of the flops, which costs hold buffers on every SRAM input. Their
# clock pins leave the clock net here and join the register tree after it
# is built.
set block [ord::get_db_block]
set ::lane_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::lane_sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
