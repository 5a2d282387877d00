source constraints/dsc_core_func.sdc

# The layout flow leaves the scan enable and the test mode free, so that scan_en gets a timed buffer tree
# and the shift paths get hold repair. The sign-off modes hold both by case analysis. In shift the enable has
# half of a 10 ns period, so here it takes no port budget and is timed to one core period.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
