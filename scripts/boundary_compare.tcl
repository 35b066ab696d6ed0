# Slack across the engines' pins: the top on the engine's views against flat timing

# KIND=views times the top on the views and writes the ten worst pins of each check to PINS.
# KIND=flat reads PINS, times the same pins with both levels' netlists and parasitics, and
# writes the table of both slacks to TABLE. The session fails on a pin without a path.
set kind $::env(KIND)
set corner $::env(CORNER)
set mode $::env(MODE)
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : {setup hold}}]
set failed 0

proc fault {message} {
  global failed
  puts "FAIL: $message"
  set failed 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}

# Libraries of this corner alone
source [file join [file dirname [info script]] .. flow lib kit.tcl]
set extra [list $::env(SRAM_LIB)]
if {$kind eq "views"} {
  lappend extra $::env(ENGINE_LIB)
}
foreach file $extra {
  need_file $file
}
read_kit_corners [list $corner] [dict create $corner $extra]

# Netlists
need_file $::env(TOP_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {$kind eq "flat"} {
  need_file $::env(ENGINE_NETLIST)
  read_verilog $::env(ENGINE_NETLIST)
}
link_design ldpc_top
set engines [get_cells -hierarchical -filter "ref_name == ldpc_engine"]
if {[llength $engines] != 16} {
  fault "[llength $engines] engine instances, not 16"
}

# Constraints as the flat timing check reads them, then parasitics
report_worst_slack > /dev/null
set ::clock_tree_built 1
need_file $::env(SDC)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
need_file $::env(TOP_SPEF)
read_spef $::env(TOP_SPEF)
if {$kind eq "flat"} {
  need_file $::env(ENGINE_SPEF)
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $::env(ENGINE_SPEF)
  }
}

# Worst path through one pin: slack in ps, start and end
proc through {pin delay} {
  set paths [find_timing_paths -path_delay $delay -through $pin -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [format %.1f [expr {[$path slack] * 1e12}]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {$kind eq "views"} {
  # Ten worst pins of each check, clock pins left out
  set channel [open $::env(PINS) w]
  foreach {check delay property} {setup max slack_max hold min slack_min} {
    if {$check ni $checks} continue
    set ranked {}
    foreach pin [get_pins -of_objects $engines] {
      if {[llength [get_property $pin clocks]] > 0} continue
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        lappend ranked [list $slack [get_full_name $pin]]
      }
    }
    if {[llength $ranked] < 10} {
      fault "only [llength $ranked] engine pins with a $check slack"
    }
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 9] {
      set name [lindex $candidate 1]
      set found [through [get_pins $name] $delay]
      if {$found eq ""} {
        fault "no $check path through $name on the views"
        continue
      }
      puts $channel [list $check $name {*}$found]
    }
  }
  close $channel
} else {
  # The same pins, flat
  need_file $::env(PINS)
  set channel [open $::env(PINS) r]
  set table [open $::env(TABLE) w]
  puts $table [format "%-6s %-48s %9s %9s %7s  %s" check pin "views ps" "flat ps" "diff" "flat path"]
  while {[gets $channel line] >= 0} {
    lassign $line check name views_slack views_start views_end
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set found [through [get_pins $name] $delay]
    if {$found eq ""} {
      fault "no $check path through $name in flat timing"
      continue
    }
    lassign $found flat_slack flat_start flat_end
    puts $table [format "%-6s %-48s %9.1f %9.1f %7.1f  %s -> %s" $check $name $views_slack $flat_slack \
      [expr {$flat_slack - $views_slack}] $flat_start $flat_end]
  }
  close $channel
  close $table
}

if {$failed} {
  exit 1
}
puts "boundary compare: $kind, $mode, $corner done"
