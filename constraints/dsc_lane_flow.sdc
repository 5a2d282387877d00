source constraints/dsc_lane_func.sdc

# The layout flow leaves the scan enable and the test mode free, so that
# scan_en gets a timed buffer tree and the shift paths get hold repair. The
# sign-off modes hold both by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $outside_share [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
