# Idle and full-load power of one level, from pin activity of the idle and workload runs

set design $::env(DESIGN)
set activity_dir $::env(ACTIVITY_DIR)
set parts_file $::env(PARTS)
package require json

# Kit views at the typical corner
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}

# Engine and SRAM views of the top
# The kit has the SRAM at one corner alone, 0.7 V and 25 C, which is the typical one.
if {$design eq "ldpc_top"} {
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(SRAM_LIB)
  read_lef $::env(ENGINE_LEF)
  read_liberty $::env(ENGINE_LIB)
}

# Routed netlist with its parasitics
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set spef $::env(SPEF)
if {$spef ne ""} {
  read_spef $spef
  # Every driver that reaches a load must have its wires from the parasitics: a net left on
  # no wire load would understate the switching power.
  source [file join [file dirname [info script]] annotation.tcl]
  set annotation [parasitic_gaps]
  foreach pin [dict get $annotation loadless] {
    puts "unannotated driver without load: $pin"
  }
  set gaps [dict get $annotation gaps]
  puts "parasitics: [llength $gaps] drivers with loads unannotated or partially annotated, [llength [dict get $annotation loadless]] without load"
  if {[llength $gaps] > 0} {
    puts [join $gaps "\n"]
    error "$spef leaves [llength $gaps] drivers unannotated or partially annotated"
  }
} else {
  puts "WARNING: $design without parasitics, development run"
}

# Reads one activity file, which must annotate every pin on a net
# Activity of an earlier file stays on the pins that a later one leaves out, so each file must
# annotate as many pins as are annotated in all.
proc read_activity {saif} {
  global design activity_dir
  # The body runs in another scope and its errors are caught, so it takes values, and the count
  # below stands for its result.
  with_output_to_variable message [list read_saif -scope $design $saif]
  puts -nonewline $message
  set annotation $activity_dir/annotation.txt
  report_activity_annotation -report_unannotated > $annotation
  set text [read [open $annotation]]
  if {![regexp {unannotated\s+(\d+)} $text -> unannotated] || ![regexp {saif\s+(\d+)} $text -> annotated]} {
    error "no annotation counts for $saif"
  }
  if {![regexp {Annotated (\d+) pin activities} $message -> from_file]} {
    error "no count of the pins that $saif annotates"
  }
  if {$from_file != $annotated} {
    error "$saif annotates $from_file pins, [expr {$annotated - $from_file}] fewer than an earlier file"
  }
  set listed [regexp -all -line {^ \S+$} $text]
  if {$listed != $unannotated} {
    error "$unannotated pins without activity from $saif, but $listed listed"
  }

  # A pin on no net, such as a full adder's unused carry, has nothing to annotate. The timer
  # gives such a pin the net NULL.
  set on_nets 0
  set floating 0
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && $net ne "NULL"} {
      incr on_nets
      puts "no activity: $name"
    } else {
      incr floating
    }
  }
  if {$on_nets > 0} {
    error "$saif leaves $on_nets pins on nets without activity"
  }
  puts "$saif: $annotated pins annotated, $floating on no net"
}

# Total power in watts of the design, or of the instances given
proc total_power {{instances {}}} {
  global activity_dir
  set power_file $activity_dir/power.json
  if {[llength $instances] == 0} {
    report_power -format json -digits 6 > $power_file
    return [dict get [json::json2dict [read [open $power_file]]] Total total]
  }
  report_power -instances $instances -format json -digits 6 > $power_file

  # The report escapes brackets in instance names, which JSON does not allow.
  set text [string map {"\\\[" "\[" "\\\]" "\]"} [read [open $power_file]]]
  set sum 0.0
  foreach instance [json::json2dict $text] {
    set sum [expr {$sum + [dict get $instance total]}]
  }
  return $sum
}

set parts [open $parts_file w]
puts $parts "parasitics [expr {$spef eq {} ? {none} : $spef}]"

# Every engine in both runs
if {$design eq "ldpc_engine"} {
  set engines [lsort -dictionary [glob -nocomplain -tails -directory $activity_dir idle_*.saif]]
  if {[llength $engines] == 0} {
    error "no activity files of the engines in $activity_dir"
  }
  foreach idle_file $engines {
    if {![regexp {^idle_(\d+)\.saif$} $idle_file -> engine]} {
      error "$idle_file in $activity_dir names no engine"
    }
    foreach run {idle workload} {
      read_activity $activity_dir/${run}_$engine.saif
      puts $parts "engine.$engine $run [total_power]"
    }
  }
}

# The top's own cells and its SRAMs in both runs
# The engines' instances are taken off the total as well, so that a view with power data would
# not count them twice.
if {$design eq "ldpc_top"} {
  set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
  set engines [get_cells -filter "ref_name == ldpc_engine" *]
  puts $parts "count.srams [llength $srams]"
  puts $parts "count.engines [llength $engines]"
  if {[llength $srams] == 0 || [llength $engines] == 0} {
    error "no SRAM or engine instances in $::env(NETLIST)"
  }
  foreach run {idle workload} {
    read_activity $activity_dir/${run}_top.saif
    set total [total_power]
    set sram_power [total_power $srams]
    set engine_power [total_power $engines]
    puts $parts "top_cells $run [expr {$total - $sram_power - $engine_power}]"
    puts $parts "srams $run $sram_power"
    puts $parts "engine_views $run $engine_power"
  }
}
close $parts
