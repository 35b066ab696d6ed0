# ldpc_top routing: global route with repair, then detailed route to M7

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_aids.tcl]

set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  read_db $layout_dir/3_clock.odb
  block_sram_pin_vias
} else {
  read_db $layout_dir/4_1_global_route.odb
}
read_constraints_with_tree $sdc_files
set_kit_rc
estimate_with_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

if {$step eq "global"} {
  # Global route
  # Overflow stops the stage, so that detailed routing never starts on a congested route.
  global_route -congestion_report_file $report_dir/4_1_global_route.congestion.rpt

  # Repair on the routes
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  unset_dont_use $hold_delay_cells
  repair_hold_both_modes $hold_margin $hold_buffer_percent
  set_dont_use $hold_delay_cells

  # Hold buffers load the nets of setup paths (with the engines' derated views, about 15,000
  # went in here and took egr_ready's path into the egress head gates from +12.7 to -28.7 ps),
  # so setup is repaired again on the same routes.
  repair_timing -setup -setup_margin 0
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $report_dir/4_1_global_route.congestion.rpt

  estimate_parasitics -global_routing
  check_constraints 4_1_global_route
  check_supplies {VDD VSS}
  check_macros
  report_stage 4_1_global_route
  save_stage 4_1_global_route

  # Detailed routing starts only from a route that nearly meets setup.
  set worst [expr {[sta::worst_slack_cmd max] / 1e-12}]
  if {$worst < $route_setup_floor} {
    fail [format "setup slack %.1f ps on the global routes, below the %.1f ps that detailed routing starts from" \
      $worst $route_setup_floor]
  }

} else {
  # Detailed route
  set drc_report $report_dir/4_2_route.drc.rpt
  file delete $drc_report
  set violations [route_to_end $drc_report 3]

  # The database and DEF are written before extraction, which drops the router's patches.
  save_stage 4_2_route

  extract_for_timing $platform/rcx_patterns.rules $layout_dir/4_2_route.spef
  check_constraints 4_2_route
  report_stage 4_2_route
  set channel [open $report_dir/4_2_route.figures a]
  puts $channel "router_violations $violations"
  close $channel
  puts "router_violations $violations"
}
