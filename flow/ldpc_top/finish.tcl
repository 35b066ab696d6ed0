# ldpc_top finish: fill, checks, the final database, netlist and parasitics

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_aids.tcl]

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

# Net names
# The port buffers leave the scan outputs' inner nets with the ports' names, which the
# netlist writer would change, so that netlist and parasitics would disagree. The inner
# nets take new names and the ports' nets the ports' names.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
  set port_net [$bterm getNet]
  set name [$net getName]
  $net rename "[regsub -all {[][]} $name _]unbuffered"
  $port_net rename $name
  puts "renamed the inner net $name, and [$port_net getName] now names its port"
}

# Final views
unblock_sram_pin_vias
# The database and DEF are written before extraction, which drops the router's patches.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

extract_for_timing $platform/rcx_patterns.rules $layout_dir/final.spef
check_constraints 5_final
report_stage 5_final
