# CLOCK
create_clock -name clk -period 1111

# INPUTS
# The registers that the group reads, the streams' memory flags among them, reach its taps by about
# 400 to 500 ps with the lane's clock insertion (run signoff-5, SS). The refill's second-word flags
# come from the streams' refill logic, some 200 ps later, and so meet only the last gates. The
# memory flags were once set late here as well, and synthesis then built the compare for them and
# left the stream words' paths to the grant some 100 ps slower (run lane-eco-4).
set_input_delay 450 -clock clk [all_inputs]
set_input_delay 650 -clock clk [get_ports {read_second[*]}]

# OUTPUTS
# The grant must have its hold by 750 ps, since a granted refill still passes the fill count's
# adders before its registers, and a held read's SRAM address still passes the pair's address
# logic.
set_output_delay 361 -clock clk [all_outputs]

# Each hold drives a wire of some 20 um to its grant and address gates beside the pair logic
# (about 8 fF, run lane-eco-4), which an x1 output gate took 45 ps to charge.
set_load 8 [all_outputs]
