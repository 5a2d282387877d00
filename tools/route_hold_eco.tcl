# HOLD ECO ON THE ROUTED TOP
# The last hold misses are mended on extracted parasitics, where the global-route estimate of the clock
# wires no longer biases them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set extraction [list -ext_model_file $::env(RCX_RULES) -for_timing]
extract_parasitics {*}$extraction
report_worst_slack -min

# REPAIR
# The first repair takes every end to the hold margin.
set repair [list repair_routed_timing -rounds 2 -skip_layers -hold_margin $::env(CORE_ECO_HOLD_MARGIN) \
  -extract_args $extraction -hold_args {-hold_missed_only}]
{*}$repair

# PROJECT CONSTRAINTS FOR A SECOND REPAIR
# A flow script may then tighten the targets of some ends, such as the hold margin of some registers, for
# a second repair.
if {[info exists ::env(CORE_ECO_CONSTRAINTS)] && $::env(CORE_ECO_CONSTRAINTS) ne ""} {
  source $::env(CORE_ECO_CONSTRAINTS)
  report_worst_slack -min
  {*}$repair
}
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
