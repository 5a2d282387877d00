source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# A trial global route of the placed top, for the congestion map only; the routed result is not kept.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(CONGESTION_REPORT)
