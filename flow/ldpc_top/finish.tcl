# ldpc_top finish: fill, checks, the final database, netlist and parasitics

source [file join [file dirname [info script]] setup.tcl]

read_db $layout_dir/4_3_eco.odb
read_constraints_with_tree $sdc_files
set_kit_rc

# Fill
# Plain fillers only: the decap cells carry M1 shapes that could meet the routed wires.
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}
check_macros

# Antennas
# The kit's LEF has no antenna rules, so this finds nothing by construction.
check_antennas -report_file $report_dir/5_final.antenna.rpt

# Final views
# The database and DEF are written before extraction, which drops the router's patches.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

extract_for_timing $platform/rcx_patterns.rules $layout_dir/final.spef
check_constraints 5_final
report_stage 5_final
