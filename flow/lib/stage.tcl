# Stage bookkeeping for both levels: constraints, checks, reports, saved views

set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

# Options that only one layout tool has, given by procs of its own hook file
if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)]} {
  error "LAYOUT_HOOKS must name the layout tool's hook file"
}
source $::env(LAYOUT_HOOKS)

proc fail {message} {
  puts "FAIL: $message"
  error $message
}

# Reads the SDC and stops on any warning it raises, such as a name that matches nothing
proc read_constraints {sdc_files} {
  foreach sdc $sdc_files {
    tee -quiet -variable sdc_log [list read_sdc $sdc]
    puts -nonewline $sdc_log
    set warnings [regexp -all -line {^\[(WARNING|ERROR)} $sdc_log]
    if {$warnings > 0} {
      fail "$sdc raised $warnings warnings while being read"
    }
  }
}

# Constraints behind a built clock tree, where port budgets take their reference pins from
# the tree. Timing is brought up to date on the ideal clock first, so that the libraries'
# own warnings, which come with the first update, are not taken for the SDC's.
proc read_constraints_with_tree {sdc_files} {
  read_constraints $sdc_files
  report_worst_slack > /dev/null
  set ::clock_tree_built 1
  read_constraints $sdc_files
  set_propagated_clock [all_clocks]
}

# Hold repair with scan_en free, so that the QN to SI hops of the chains, which the
# functional case analysis leaves out, are repaired too. Setup keeps the functional case:
# the scan enable tree only has to meet the shift mode's period.
proc repair_hold_both_modes {margin {buffer_percent 20}} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  set_case_analysis 0 [get_ports scan_en]
}

# Worst hold slack in seconds with scan_en free, as repair_hold_both_modes sees it
proc worst_hold_both_modes {} {
  unset_case_analysis [get_ports scan_en]
  set worst [sta::worst_slack_cmd min]
  set_case_analysis 0 [get_ports scan_en]
  return $worst
}

# Extracted parasitics for the timer, through a SPEF file of the stage
proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# Every endpoint timed, every register clocked, no loop
proc check_constraints {stage} {
  global report_dir
  set report $report_dir/$stage.check_setup.rpt

  # Timing is brought up to date first, so that the libraries' own warnings, which come
  # with the first update, stay out of the report.
  report_worst_slack > $report
  check_setup -verbose > $report
  set text [string trim [read_file $report]]
  if {$text ne ""} {
    puts $text
    fail "the constraints leave gaps ($report)"
  }
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Every supply pin of every cell and block on its net, and each supply net one connected grid
proc check_supplies {nets {when ""}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not connected"
  }
  foreach net $nets {
    check_power_grid -net $net -fed_at_ports {*}$when
  }
}

# Blocks placed, fixed, on the manufacturing grid, inside the core and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "block $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "block $name is off the manufacturing grid at $x $y"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "block $name leaves the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "block $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults > 0} {
    fail "$faults faults in block placement"
  }
  return [expr {[llength $boxes] / 2}]
}

# Figures of a stage, one per line, for the run records
proc report_stage {stage} {
  global report_dir
  set path $report_dir/$stage

  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $path.setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 > $path.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path.electrical.rpt

  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set scan_flops 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
    if {[string match DFF* $name]} { incr flops }
    if {[string match SDF* $name]} { incr flops; incr scan_flops }
  }

  set figures [list \
    stage $stage \
    setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] / 1e-9}]] \
    setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] / 1e-9}]] \
    hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] / 1e-9}]] \
    cells $cells flops $flops scan_flops $scan_flops \
    slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
    cell_area_um2 [format %.1f [cell_area]] \
    core_area_um2 [format %.1f [core_area]] \
    utilization_pct [format %.1f [expr {100.0 * [cell_area] / [core_area]}]]]

  set channel [open $path.figures w]
  foreach {key value} $figures {
    puts $channel "$key $value"
    puts [format "%-16s %s" $key $value]
  }
  close $channel
}

# Standard cells, taps included, plus blocks, in square microns
proc cell_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILL* $name] || [string match DECAP* $name]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

proc core_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $units / $units}]
}

proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  write_verilog $layout_dir/$stage.v
}

# Port names that match glob patterns; for a bus, the bits from low to high only
proc ports_matching {patterns {low ""} {high ""}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set base $name
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    foreach pattern $patterns {
      if {$low ne ""} {
        if {$base eq $pattern && $index ne "" && $index >= $low && $index <= $high} { lappend names $name }
      } elseif {[string match $pattern $name] || [string match $pattern $base]} {
        lappend names $name
      }
    }
  }
  return [lsort -unique -dictionary $names]
}

# Merged x spans, in microns, of the vertical straps that the nets have on a layer
proc strap_columns {nets layer margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set spans {}
  foreach name $nets {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getDY] <= [$box getDX]} continue
        lappend spans [list [expr {double([$box xMin]) / $units - $margin}] [expr {double([$box xMax]) / $units + $margin}]]
      }
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}
