# ldpc_engine placement: global placement with the scan chain stitched, then repair and legal placement

source [file join [file dirname [info script]] setup.tcl]

set step $::env(PLACE_STEP)
if {$step eq "global"} {
  read_db $layout_dir/1_floorplan.odb
} else {
  read_db $layout_dir/2_1_global.odb
}
read_constraints $sdc_files
set_kit_rc

if {$step eq "global"} {
  # Global placement
  # Timing-driven, with room left for the buffers that repair will add. The density is above
  # the core's 52% so that the bypass loop, lanes and bank pack together behind the pin edge.
  global_placement -timing_driven -density 0.62

  # Scan chain by location
  stitch_scan_chain scan_in scan_out

  # Cells are not yet on their rows, so the grid is checked as at the floorplan.
  check_constraints 2_1_global
  check_supplies {VDD VSS} -floorplanning
  check_macros
  report_stage 2_1_global
  save_stage 2_1_global

} else {
  # Repair and legal placement
  # Every port gets a buffer of its own, which sign-off asks for at each port that switches.
  estimate_parasitics -placement
  buffer_ports
  repair_design
  repair_timing -setup -setup_margin 0
  detailed_placement
  improve_placement
  check_placement

  estimate_parasitics -placement
  check_constraints 2_place
  check_supplies {VDD VSS}
  report_stage 2_place
  save_stage 2_place
}
