# Clock latency at the registers that each group of a level's ports reaches
#
# For every bus of ports (its bits together), the registers that its paths reach (inputs) or
# start from (outputs), and the clock arrival at each one's clock pin, taken midway between
# the early and the late arrival. Prints the least, mean and most of each group, and the
# mean over all registers of each clock, which is where the port budgets count from. Blocks
# and macros are not registers here. One corner, mode func, with the level's final netlist,
# the sign-off run's parasitics at that corner and the SDC.

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}

foreach name {DESIGN NETLIST SPEF SDC CORNER TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set extra_libs [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]
foreach path [concat $::env(NETLIST) $::env(SPEF) $::env(SDC) $extra_libs] {
  need_file $path
}

source [file join [file dirname [info script]] .. flow lib kit.tcl]
set corner $::env(CORNER)
read_kit_corners [list $corner] [dict create $corner $extra_libs]
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Each register's clock pin and clock, by instance name
set clock_pin {}
set clock_of {}
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [$pin instance]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  dict set clock_pin $instance $pin
  dict set clock_of $instance [get_full_name [lindex $clocks 0]]
}
if {[dict size $clock_pin] == 0} {
  puts "FAIL: no register with one clock"
  exit 1
}

# Midway between the early and the late rising arrival, in the SDC's time unit
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    puts "FAIL: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return [expr {($late + $early) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

set groups {}
foreach port [get_ports *] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
  dict lappend groups $bus $port
}

set channel [open $::env(TABLE) w]
puts $channel [format "%-22s %-6s %-8s %9s %7s %7s %7s" ports dir clock registers least mean most]
dict for {bus ports} $groups {
  set direction [get_property [lindex $ports 0] direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths -path_delay max $option $ports -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached {}
  foreach end $ends {
    set pin [expr {$direction eq "input" ? [get_property $end endpoint] : [get_property $end startpoint]}]
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [get_full_name [$pin instance]]
    if {[dict exists $clock_pin $instance]} {
      dict set reached $instance 1
    }
  }
  set by_clock {}
  foreach instance [dict keys $reached] {
    dict lappend by_clock [dict get $clock_of $instance] [latency [dict get $clock_pin $instance]]
  }
  if {[dict size $by_clock] == 0} {
    puts $channel [format "%-22s %-6s %-8s %9d" $bus $direction - 0]
    continue
  }
  dict for {clock values} $by_clock {
    lassign [summary $values] least mean most
    puts $channel [format "%-22s %-6s %-8s %9d %7.0f %7.0f %7.0f" $bus $direction $clock [llength $values] $least $mean $most]
  }
}
set by_clock {}
dict for {instance pin} $clock_pin {
  dict lappend by_clock [dict get $clock_of $instance] [latency $pin]
}
dict for {clock values} $by_clock {
  lassign [summary $values] least mean most
  puts $channel [format "%-22s %-6s %-8s %9d %7.0f %7.0f %7.0f" "all registers" - $clock [llength $values] $least $mean $most]
}
close $channel
puts "port latency written to $::env(TABLE)"
