# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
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
# Scan shift: the enable and the test mode are held high for the whole mode.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT LOADS AND DRIVERS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# PORT BUDGETS
# Shift runs at 100 MHz, and every port gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_share 5000

# scan chains
set_input_delay {*}$outside -max $outside_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $outside_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
set_input_delay {*}$outside -max $outside_share [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# functional inputs and outputs
set functional_inputs [get_ports {uop_valid uop_data[*] fab_req_credit fab_wd_credit fab_rd_* fab_wr_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set functional_outputs [get_ports {uop_credit uop_done fab_req_valid fab_req_write fab_req_stream[*] fab_req_line[*] fab_wd_valid fab_wd_data[*] cfg_rvalid cfg_rdata[*]}]
set_input_delay {*}$outside -max $outside_share $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $outside_share $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
