# ldpc_engine settings and libraries

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/array.tcl

set design ldpc_engine
set netlist $::env(NETLIST)
set sdc_files $::env(SDC_FILES)

set_thread_count 4

# Outline
# The engine is sized for 52% utilization once tree and repair have added their cells. The
# width is chosen so that the top, eight engines and seven channels wide and two engines
# and the band high, comes out as a 2:1 rectangle.
set target_utilization 0.52
set growth_after_synthesis 0.08
set core_margin 0.54

# Clock tree and repair, in ps
# The skew bound leaves the port registers well within the 59 ps (5% of the period) that
# sign-off allows them around the mean arrival, with the 5% derates on top. The hold
# margin covers the few ps by which flat timing of the top reads hold inside an engine
# worse than the engine alone.
set tree_skew 25
set hold_margin 10

# Routing
# The platform's 25% reserve on every layer. Detailed routing starts only from global routes
# within 2% of the period of setup.
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M3 M5}
set routing_adjustment 0.25
set route_setup_floor -24

# Fill
set fill_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# Corners
read_kit_corners {slow fast}
set_kit_dont_use
