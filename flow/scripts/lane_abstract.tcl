# LANE VIEWS
# One corner a session: with several corners loaded, every view would take
# the slow corner's clock-to-output. The constraints leave out
# set_driving_cell, which the timing model would otherwise count into every
# arc from the clock port.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(LANE_ABSTRACT_STAGE)
read_db $::env(LANE_RESULTS)/$stage.odb

# After the tree, the port budgets count from the mean arrival of the built
# tree and the views carry its latency.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(LANE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# The final lane is timed on the parasitics that its export extracted.
if {$stage eq "6_final"} {
  read_spef $::env(LANE_VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
set out $::env(LANE_ABSTRACT)

# no source latency in the model
set_clock_latency -source 0 [all_clocks]
# The final lane's Liberty views come from flow/scripts/lane_views.tcl instead (LANE_VIEW_LIBERTY=0),
# because this timer, with one corner loaded, reads the lane's adder chains about 78 ps slower than
# sign-off does on the same files.
if {![info exists ::env(LANE_VIEW_LIBERTY)] || $::env(LANE_VIEW_LIBERTY)} {
  write_timing_model -scene $corner -library_name dsc_lane_$corner $out/dsc_lane_$corner.lib
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/dsc_lane.lef
}
