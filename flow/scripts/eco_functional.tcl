# FUNCTIONAL NETLIST OF THE ECO'D LANE
# The equivalence check compares functional mode against an RTL whose scan outputs are tied
# low, so this copy of the final netlist leaves the scan outputs out.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_FUNCTIONAL)
