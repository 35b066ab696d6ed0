# ldpc_engine in functional mode with clk 300 ps faster, a bad input of flat-timing-fails
source constraints/ldpc_engine.func.sdc
create_clock -name clk -period 876 [get_ports clk]
