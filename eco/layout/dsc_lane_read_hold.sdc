# CLOCK
create_clock -name clk -period 1111

# INPUTS AND OUTPUTS
# The group reads registers whose outputs, with the lane's clock insertion and their own fan-out,
# arrive by about 400 ps, and the grant must have its hold by 650 ps, before the read selects.
set_input_delay 400 -clock clk [all_inputs]
set_output_delay 461 -clock clk [all_outputs]
