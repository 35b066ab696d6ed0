# ldpc_top ECO on the routed database: repair what the extracted wires still miss

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_aids.tcl]

read_db $layout_dir/4_2_route.odb
read_constraints_with_tree $sdc_files
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_for_timing $platform/rcx_patterns.rules $layout_dir/4_3_eco.spef
report_stage 4_3_eco.before
set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss [expr {[worst_hold_both_modes] < 0}]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

if {$setup_miss || $hold_miss || $limit_misses > 0} {
  # Repair round
  # Cells that keep their place and size are locked around legal placement, so that only
  # new and resized cells move.
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_hold_both_modes $hold_margin $hold_buffer_percent
  set locked {}
  set block [ord::get_db_block]
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental

  set drc_report $report_dir/4_3_eco.drc.rpt
  file delete $drc_report
  set violations [route_to_end $drc_report 3]
  puts "router_violations $violations"
  extract_for_timing $platform/rcx_patterns.rules $layout_dir/4_3_eco.spef
} else {
  puts "eco: the routed top meets setup, hold and the limits; nothing to repair"
}

save_stage 4_3_eco
check_constraints 4_3_eco
report_stage 4_3_eco
