# Settling time of scan_en at the top's port, which the sign-off holds constant in both modes
#
# scan_en is freed from its case analysis and given an input delay of 0 on both clocks, so
# that a change at the port counts from a clock edge there. Setup gives the time that the
# change needs before the next rising edge (the shift period less the worst slack), hold the
# time it must stay after the edge (none when the slack is positive). One corner, mode
# shift, with the top's final netlist, the sign-off run's parasitics at that corner, the
# engines' views and the SRAM's view. The engines' views carry their own scan_en arcs.

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}

foreach name {NETLIST SPEF SDC CORNER EXTRA_LIBS TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(EXTRA_LIBS)] {
  need_file $path
}

source [file join [file dirname [info script]] .. flow lib kit.tcl]
set corner $::env(CORNER)
read_kit_corners [list $corner] [dict create $corner $::env(EXTRA_LIBS)]
read_verilog $::env(NETLIST)
link_design ldpc_top
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Free scan_en, timed from the edge at the port
set port [get_ports scan_en]
unset_case_analysis $port
set_input_delay -clock clk 0 $port
set_input_delay -clock axi_clk 0 -add_delay $port
set period [get_property [get_clocks clk] period]

set channel [open $::env(TABLE) w]
puts $channel [format "%-6s %-8s %9s %9s %9s  %s" check clock endpoints slack needed endpoint]
foreach {check delay} {setup max hold min} {
  foreach clock {clk axi_clk} {
    set paths [find_timing_paths -path_delay $delay -from $port -to [get_clocks $clock] \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "FAIL: no $check path from scan_en to $clock"
      exit 1
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    if {![string is double -strict $slack]} {
      puts "FAIL: no $check slack from scan_en to $clock"
      exit 1
    }
    if {$check eq "setup"} {
      set needed [expr {$period - $slack}]
    } else {
      set needed [expr {$slack < 0 ? -$slack : 0.0}]
    }
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts $channel [format "%-6s %-8s %9d %9.1f %9.1f  %s" $check $clock [llength $paths] $slack $needed $endpoint]
  }
}
close $channel
puts "scan_en settling written to $::env(TABLE)"
