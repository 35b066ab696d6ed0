# Time of one path search from each input port, or to each output port, of a level
#
# The sign-off command's timing audit searches the paths of every port in turn, so the
# length of that audit follows these times. Two bits of each bus are timed and the bus's
# time is taken as their mean times its width. One corner, one mode, with the level's
# final netlist, parasitics and SDC. Views of blocks and macros come in EXTRA_LIBS.

set started [clock seconds]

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

# The full update first, so that every search after it pays only for itself
set t [clock milliseconds]
report_worst_slack -max > /dev/null
set update_s [expr {([clock milliseconds] - $t) / 1000.0}]
puts [format "full timing update: %.1f s, %d clock infos, %d tags, %d arrivals" \
  $update_s [sta::clk_info_count] [sta::tag_count] [sta::path_count]]

set groups {}
foreach port [get_ports *] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
  dict lappend groups $bus $port
}
if {[dict size $groups] == 0} {
  puts "FAIL: no ports found"
  exit 1
}

set rows {}
set total 0.0
dict for {bus ports} $groups {
  set direction [get_property [lindex $ports 0] direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set sample [lrange $ports 0 1]
  set ms 0
  foreach port $sample {
    set t [clock milliseconds]
    find_timing_paths -path_delay min_max $option $port
    incr ms [expr {[clock milliseconds] - $t}]
  }
  set each [expr {$ms / 1000.0 / [llength $sample]}]
  set all [expr {$each * [llength $ports]}]
  set total [expr {$total + $all}]
  lappend rows [list $bus $direction [llength $ports] $each $all]
}

set channel [open $::env(TABLE) w]
puts $channel [format "%-24s %-6s %6s %12s %12s" port direction width "s a search" "s all bits"]
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row bus direction width each all
  puts $channel [format "%-24s %-6s %6d %12.2f %12.1f" $bus $direction $width $each $all]
}
puts $channel [format "one pass over every port: %.0f s (%.1f min); full update %.1f s; session %d s" \
  $total [expr {$total / 60}] $update_s [expr {[clock seconds] - $started}]]
close $channel
puts "port search times written to $::env(TABLE)"
