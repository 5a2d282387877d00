# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry 10% on both sides.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORT LOADS AND DRIVERS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# PORT BUDGETS
# Every functional port is registered on both sides of the boundary. The
# outside takes 55% of the period and the lane keeps 45%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_share 611

# micro-op broadcast
set_input_delay {*}$outside -max $outside_share [get_ports {uop_valid uop_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {uop_valid uop_data[*]}]
set_output_delay {*}$outside -max $outside_share [get_ports {uop_credit uop_done}]
set_output_delay {*}$outside -min 0 [get_ports {uop_credit uop_done}]

# fabric requests, write data, fills and write responses
set_input_delay {*}$outside -max $outside_share [get_ports {fab_req_credit fab_wd_credit fab_rd_* fab_wr_*}]
set_input_delay {*}$outside -min 0 [get_ports {fab_req_credit fab_wd_credit fab_rd_* fab_wr_*}]
set_output_delay {*}$outside -max $outside_share [get_ports {fab_req_valid fab_req_write fab_req_stream[*] fab_req_line[*] fab_wd_valid fab_wd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fab_req_valid fab_req_write fab_req_stream[*] fab_req_line[*] fab_wd_valid fab_wd_data[*]}]

# register ring node
set_input_delay {*}$outside -max $outside_share [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $outside_share [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rvalid cfg_rdata[*]}]

# reset, synchronous to clk at the lane
set_input_delay {*}$outside -max $outside_share [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The chains carry no functional data, but scan_in and scan_out keep the
# functional budget so that no port is left untimed in this mode.
set_input_delay {*}$outside -max $outside_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $outside_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
