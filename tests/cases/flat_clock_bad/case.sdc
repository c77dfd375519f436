# Constraints of the flat timing and clock skew bad case, in ps and fF.
# The period is shorter than the block's input path.
create_clock -name clk -period 200 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_input_delay 20 -clock clk [get_ports din]
set_output_delay 20 -clock clk [get_ports dout]
set_load 5 [get_ports dout]
