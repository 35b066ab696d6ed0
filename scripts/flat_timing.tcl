# Flat timing of a design with its hardened blocks, at one corner in one mode

set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set started [clock seconds]
set faults {}

proc fault {message} {
  global faults
  lappend faults $message
  puts "FAIL: $message"
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}

# Time so far and the session's peak memory
proc step {name} {
  global started
  set peak ?
  set channel [open /proc/self/status r]
  regexp -line {^VmHWM:\s+(\d+) kB} [read $channel] -> peak
  close $channel
  puts "---- $name ([expr {[clock seconds] - $started}] s, peak $peak kB)"
}

# Runs a command and counts the warnings and errors that it prints
proc count_warnings {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return [regexp -all -line {^(\[(WARNING|ERROR)|(Warning|Error)\M)} $text]
}

# Cells and the blocks' own views at this corner alone
# Two corners in one session would mix their delays on generated and divided clocks.
step "libraries"
source [file join [file dirname [info script]] .. flow lib kit.tcl]
foreach lib $::env(EXTRA_LIBS) {
  need_file $lib
}
read_kit_corners [list $corner] [dict create $corner $::env(EXTRA_LIBS)]

# Netlists
# The hierarchy stays, so that each block's SPEF is read at its instance's path and the timer
# joins each net's parasitics across the block's pins.
step "netlists"
foreach netlist $::env(NETLISTS) {
  need_file $netlist
  read_verilog $netlist
}
link_design $design

# Block instances, by name from the netlists' text
set block_spefs {}
set instances {}
foreach pair $::env(BLOCK_SPEFS) {
  lassign [split $pair =] module spef
  need_file $spef
  set found {}
  foreach netlist $::env(NETLISTS) {
    set channel [open $netlist r]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline -line "^\\s*$module\\s+(\\S+)\\s*\\(" $text] {
      lappend found [string trimleft $name \\]
    }
  }
  if {[llength $found] == 0} {
    fault "no instance of $module in the netlists"
  }
  foreach name $found {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL"} {
      fault "instance $name of $module is not in the linked design"
      continue
    }
    lappend block_spefs $name $spef
    lappend instances $instance
  }
  puts "$module: [llength $found] instances"
}

# Parasitics, each block's once for every instance
# A warning here means that the SPEF and the netlist disagree on a name.
proc read_parasitics {} {
  global block_spefs
  set top_spef $::env(SPEF)
  need_file $top_spef
  set warnings [count_warnings [list read_spef $top_spef]]
  foreach {path spef} $block_spefs {
    incr warnings [count_warnings [list read_spef -path $path $spef]]
  }
  return $warnings
}

# Constraints, then parasitics
# Delay calculation runs once before the SDC, without parasitics, so that the libraries' own
# warnings stay out of the SDC's count. The SPEF is read after the SDC, since a load that the
# SDC sets after read_spef is timed wrongly until the SPEF is read again. Reading the top's
# SPEF alone would drop the blocks' share of each net that crosses a block's pins.
step "constraints"
report_worst_slack > /dev/null
set ::clock_tree_built 1
set sdc $::env(SDC)
need_file $sdc

# Port budgets count from the mean clock arrival at the top's own registers, as in the top's
# sign-off, where the blocks are macros and their registers are left out. In a flat session the
# blocks' registers would count too, so the SDC is read with its at_mean_arrival calls taking
# the reference register among the top's own: standard cells whose name has no block's '/'.
proc top_register {pin} {
  set instance [$pin instance]
  return [expr {[string first / [get_full_name $instance]] < 0 &&
                [string match *_ASAP7_75t_* [get_property $instance ref_name]]}]
}

proc top_mean_arrival {clock} {
  set name [get_full_name [get_clocks $clock]]
  set all [::clock_arrival::latencies]
  if {![dict exists $all $name]} {
    error "top_mean_arrival: $name reaches no register"
  }
  set times {}
  dict for {pin corners} [dict get $all $name] {
    if {[top_register $pin]} {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
  }
  if {[dict size $times] != 1} {
    error "top_mean_arrival: $name reaches no register of the top at one corner"
  }
  set values [lindex $times 1]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set best {}
  dict for {pin corners} [dict get $all $name] {
    if {![top_register $pin]} {
      continue
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off [expr {abs([lindex [dict get $rising $name] 1] - $mean)}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off $pin]
    }
  }
  if {$best eq ""} {
    error "top_mean_arrival: $name reaches no register of the top on a rising edge"
  }
  set pin [lindex $best 1]
  puts "port budgets of $name count from [get_full_name $pin], nearest the mean of [llength $values] registers of the top"
  return [list -clock $name -reference_pin $pin]
}
set channel [open $sdc r]
set sdc_text [read $channel]
close $channel
set port_sdc $out_dir/[file rootname [file tail $sdc]].ports.sdc
set channel [open $port_sdc w]
puts -nonewline $channel [string map {at_mean_arrival top_mean_arrival} $sdc_text]
close $channel
set sdc_warnings [count_warnings [list read_sdc $port_sdc]]
if {$sdc_warnings > 0} {
  fault "$sdc raised $sdc_warnings warnings while being read"
}
set_propagated_clock [all_clocks]
step "parasitics"
set spef_warnings [read_parasitics]
if {$spef_warnings > 0} {
  fault "$spef_warnings warnings while reading the parasitics"
}

# Every driver with a load annotated
step "annotation"
source [file join [file dirname [info script]] annotation.tcl]
set annotation [parasitic_gaps]
set gaps [dict get $annotation gaps]
set loadless [dict get $annotation loadless]
puts "[llength $gaps] drivers with loads unannotated or partially annotated, [llength $loadless] without load"
set unannotated_file [open $out_dir/unannotated.rpt w]
puts $unannotated_file "Drivers with loads, unannotated or partially annotated:\n[join $gaps \n]"
puts $unannotated_file "Unannotated drivers without load, which have no wire:\n[join $loadless \n]"
close $unannotated_file
if {[llength $gaps] > 0} {
  fault "[llength $gaps] unannotated or partially annotated drivers with loads"
}

# Slack
step "slack"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $out_dir/hold.rpt

set figures {}
set paths {}
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set failing [sta::endpoint_violation_count $delay]
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0 || abs($worst) > 1e-6} {
    fault "no $check path"
    continue
  }
  set path [lindex $ends 0]
  if {abs([$path slack] - $worst) > 1e-13} {
    fault "the worst $check path's slack differs from the worst slack"
  }
  set slack [format %.3f [expr {$worst * 1e9}]]
  lappend figures ${check}_${mode}_${corner}_ns $slack ${check}_failing_${mode}_${corner} $failing
  lappend paths $check [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  if {$worst < 0} {
    fault "$check slack $slack ns, $failing failing endpoints ($mode, $corner)"
  }
}

# Paths through a block's boundary pins
# The top's own layout runs time these on the blocks' Liberty views, which only approximate them.
# Every path through a boundary pin passes a leaf pin on its far side, the block's own loads
# of an input and the parent's loads of an output, and every path through such a load crossed
# the boundary. The worst path through the boundary is therefore the worst path through any
# far-side load, and one search through all of them finds it. Clock pins are left out: clock
# paths are judged at the flops.
# Ranking the loads by their own slack first, as this script once did, cost a required time at
# every far-side load: 36 minutes for setup in mode func at the top, against about 7 for the
# one search, which raises the session's peak memory from about 29 to 36.5 GB.
proc boundary_loads {instances} {
  set loads {}
  foreach instance $instances {
    foreach pin [get_pins -of_objects $instance] {
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set net [[$pin term] net]
      } elseif {$direction eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        fault "boundary pin [get_full_name $pin] has direction $direction"
        continue
      }
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net] {
        if {[$load is_hierarchical] || [get_property $load direction] ne "input"} {
          continue
        }
        if {[llength [get_property $load clocks]] > 0} {
          continue
        }
        lappend loads $load
      }
    }
  }
  return $loads
}

# Appends a path that a search found to a report, as report_checks would print it
proc report_path {path file} {
  set options {-format full_clock_expanded -digits 3}
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_file_append_begin $file
  sta::report_path_ends [list $path]
  sta::redirect_file_end
}

if {[llength $instances] > 0} {
  step "block boundaries"
  set boundary [get_pins -of_objects $instances]
  set loads [boundary_loads $instances]
  puts "[llength $boundary] boundary pins of [llength $instances] blocks, [llength $loads] far-side loads"
  if {[llength $boundary] == 0 || [llength $loads] == 0} {
    fault "no boundary pins or no loads beyond them found"
  }
  foreach {check delay} {setup max hold min} {
    # A list given to one -through takes paths through any of its pins.
    step "$check: one search through the [llength $loads] far-side loads"
    set worst_path ""
    if {[llength $loads] > 0} {
      foreach path [find_timing_paths -path_delay $delay -through $loads -sort_by_slack -group_path_count 1] {
        if {$worst_path eq "" || [$path slack] < [$worst_path slack]} {
          set worst_path $path
        }
      }
    }
    if {$worst_path eq ""} {
      fault "no $check path through a block boundary"
      continue
    }
    set slack [format %.3f [expr {[$worst_path slack] * 1e9}]]
    lappend figures crossing_${check}_${mode}_${corner}_ns $slack
    lappend paths crossing_$check [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]
    report_path $worst_path $out_dir/crossing.rpt
  }
}

# Figures and worst paths
step "figures"
puts "timing data: [sta::clk_info_count] clock infos, [sta::tag_count] tags, [sta::path_count] arrivals"
set channel [open $out_dir/figures.txt w]
foreach {name value} $figures {
  puts $channel "FIGURE flat_$name $value"
  puts "FIGURE flat_$name $value"
}
close $channel
set channel [open $out_dir/paths.txt w]
foreach {check from to} $paths {
  puts $channel "$check from $from to $to"
}
close $channel

step "done"
if {[llength $faults] > 0} {
  exit 1
}
