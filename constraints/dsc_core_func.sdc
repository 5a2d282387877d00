# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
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
# Scan enable and test mode are held low in functional mode. The shift mode times the chains.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival clk_ring]

# AXI4 MANAGER
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 445 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 445 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# COMMAND PORT
set cmd_in [get_ports {cmd_valid cmd_data[*]}]
set cmd_out [get_ports {cmd_ready cmd_irq}]
set_input_delay {*}$core -max 555 $cmd_in
set_input_delay {*}$core -min 0 $cmd_in
set_output_delay {*}$core -max 555 $cmd_out
set_output_delay {*}$core -min 0 $cmd_out

# PIXEL-TILE BUS
set pix_in [get_ports pix_in_*]
set pix_out [get_ports pix_out_*]
set_input_delay {*}$core -max 390 $pix_in
set_input_delay {*}$core -min 0 $pix_in
set_output_delay {*}$core -max 390 $pix_out
set_output_delay {*}$core -min 0 $pix_out

# REGISTER RING
set ring_in [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# SCAN PORTS
# The chains carry no data in this mode, but the ports keep a budget so that none is left untimed. Chains 0 to 18
# take the AXI4 budget, which leaves the lanes' scan inputs their share, and chain 19, the ring chain, takes the
# ring's.
for {set chain 0} {$chain < 19} {incr chain} {
  set_input_delay {*}$core -max 445 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$core -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$core -max 445 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$core -min 0 [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]

# RESETS
# Both resets are asynchronous and enter two-stage synchronizers in both clock domains. Bound the wire to each
# first stage by one core period, the shorter of the two, and skip hold, which the synchronizer makes
# meaningless. rst_n also holds axi_arvalid, axi_awvalid and axi_wvalid low through one gate each while it
# is low; the same bound, less the ports' output delay, covers that path, and its hold is meaningless too,
# since the valids' registers are cleared before the pin rises.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# CLOCK CROSSINGS
# The ring node crosses between clk and clk_ring through Gray-pointer FIFOs and reset synchronizers. Keep every
# path between the two clocks within one core period, so a pointer settles before the next core edge, and
# skip hold, which has no meaning between asynchronous clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

