# CLOCK
create_clock -name clk -period 1111

# INPUTS
# The registers that the group reads arrive by about 450 ps with the lane's clock insertion and
# the wire to the group. The memory flags and the refill's second-word flags arrive later, from
# their fan-out trees and the streams' refill logic, and so choose the rows after the compares.
set_input_delay 450 -clock clk [all_inputs]
set_input_delay 600 -clock clk [get_ports {read_memory[*] read_second[*]}]

# OUTPUTS
# The grant must have its hold by 750 ps, since a granted refill still passes the fill count's
# adders before its registers.
set_output_delay 361 -clock clk [all_outputs]
