# Constraints of the boundary test hierarchy, in ps and fF
create_clock -name clk -period 300 [get_ports clk]
set_input_delay 40 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports o]
