# LIMITS ONCE MORE BEFORE DETAILED ROUTING
# Hook ahead of detailed routing (PRE_DETAIL_ROUTE_TCL), used by the late change's lane only
# (LANE_ROUTE_SLEW_REPAIR=1 in lane-eco). Global route's timing repair ends the stage, and on the
# patched lane it left one of its own buffers behind a driver too weak for it: rebuffer3628/A at
# 326.5 ps of slew at SS against sign-off's 320 ps (run lane-eco-2). The limits are repaired once
# more on global-route parasitics, the cells that moved are legalized, and their nets are routed
# again globally, before the detailed router starts from these guides.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
repair_design -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
