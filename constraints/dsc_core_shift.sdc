# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM models have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# TEST MODE
# Scan shift: every scan flop takes its scan input, and clock gates are held open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival clk_ring]

# CORE CLOCK PORTS
# Chains 0 to 18 and every functional port but the ring are on clk.
set core_in [get_ports -filter "direction == input" {axi_* cmd_* pix_in_*}]
set core_out [get_ports -filter "direction == output" {axi_* cmd_* pix_out_*}]
for {set chain 0} {$chain < 19} {incr chain} {
  set core_in [concat $core_in [get_ports scan_in\[$chain\]]]
  set core_out [concat $core_out [get_ports scan_out\[$chain\]]]
}
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# RING CLOCK PORTS
# Chain 19 is the ring chain.
set ring_in [get_ports {ring_in_* scan_in[19]}]
set ring_out [get_ports {ring_out_* scan_out[19]}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# RESETS
# Both resets are asynchronous and enter two-stage synchronizers in both clock domains. Bound the wire to each
# first stage by one period, and skip hold, which the synchronizer makes meaningless. rst_n also holds
# axi_arvalid, axi_awvalid and axi_wvalid low through one gate each, under the same bound and for the same
# reason without hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# CLOCK CROSSINGS
# No chain crosses between the clocks, but the ring node's functional crossings stay in the netlist. Bound
# them by one period and skip hold, as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
