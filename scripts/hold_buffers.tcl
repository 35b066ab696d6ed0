# Hold buffers of the top, each traced to the hold path that it serves and counted by class

source [file join [file dirname [info script]] .. flow ldpc_top setup.tcl]

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Parasitics from a SPEF, or for a stage before detailed routing from that stage's estimate
# (placement or global_routing)
set parasitics $::env(PARASITICS)
set inputs {DB TREE_NETLIST}
if {$parasitics ni {placement global_routing}} { lappend inputs PARASITICS }
foreach name $inputs {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name ($::env($name)) is missing or empty"
  }
}

read_db $::env(DB)
read_constraints_with_tree $sdc_files
set_kit_rc
if {$parasitics in {placement global_routing}} {
  estimate_with_rules $platform/rcx_patterns.rules
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -$parasitics
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Buffers of each repair
# Hold repair names its buffers holdN. Those in the netlist that the clock stage wrote came
# from the repair after the tree, the rest from global route and later stages.
set tree_names {}
set channel [open $::env(TREE_NETLIST) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*\S+_ASAP7_75t_\S+\s+(hold\d+)\s*\(} $line -> name]} {
    dict set tree_names $name 1
  }
}
close $channel
if {[dict size $tree_names] == 0} {
  fail "no hold buffer in $::env(TREE_NETLIST)"
}

proc is_hold {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} { lappend buffers $inst }
}
if {[llength $buffers] == 0} {
  fail "no hold buffer in $::env(DB)"
}

# Both modes, as the repair sees them
unset_case_analysis [get_ports scan_en]
set ps 1e-12

# Loads that a buffer's output reaches through logic, up to registers, blocks and ports
proc reached_endpoints {inst} {
  set ends {}
  set seen [dict create [$inst getName] 1]
  set front [list [[$inst findITerm Y] getNet]]
  while {[llength $front] && [dict size $ends] < 5000} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        dict set ends [$bterm getName] 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        set cell [$master getName]
        if {[$master isBlock] || [regexp {^(S?DFF|SDF|ICG|DHL|DLL)} $cell]} {
          dict set ends "[$load getName]/[[$iterm getMTerm] getName]" 1
          continue
        }
        if {[dict exists $seen [$load getName]]} continue
        dict set seen [$load getName] 1
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  return [dict keys $ends]
}

# Class of a hold path by its two ends
proc path_class {start end} {
  set end_inst [join [lrange [split $end /] 0 end-1] /]
  set end_pin [lindex [split $end /] end]
  if {[regexp {^(ing_|egr_)} $start] || [regexp {^(ing_|egr_)} $end]} {
    return "stream ports"
  }
  set master ""
  set inst [[ord::get_db_block] findInst $end_inst]
  if {$inst ne "NULL"} { set master [[$inst getMaster] getName] }
  if {$master eq "ldpc_engine"} { return "engine inputs" }
  if {[string match fakeregfile* $master]} { return "SRAM pins" }
  if {[regexp {^(u_register_file|u_config_pipeline|u_axi_slave)\.} $end_inst] ||
      [regexp {^s_axi_} $start]} {
    return "register file and configuration pipeline"
  }
  if {$end_pin eq "SI"} { return "others: scan hops" }
  if {$start in {scan_en rst_n axi_rst_n}} { return "others: $start" }
  if {[string match *u_engine/* $start]} { return "others: engine outputs to top registers" }
  if {[string match *u_macro/* $start]} { return "others: SRAM outputs" }
  return "others: between top registers"
}

# Trace
set table [open $out_dir/hold_buffers.tsv w]
puts $table [join {buffer cell area_um2 stage class start end slack_ps required_ps arrival_ps
  capture_clock_ps launch_clock_ps library_hold_ps uncertainty_ps crpr_ps buffer_delay_ps need_ps
  slow_slack_ps endpoints_reached} \t]
set records {}
set untimed {}
foreach inst $buffers {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set stage [expr {[dict exists $tree_names $name] ? "tree" : "route"}]
  set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -corner fast -group_path_count 1]
  if {[llength $ends] == 0} {
    lappend untimed $name
    dict lappend records untimed [list $stage $area {} {} {} {} {} {} {} {}]
    continue
  }
  set path_end [lindex $ends 0]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set capture [expr {[$path_end target_clk_delay] / $ps}]
  set crpr [expr {[$path_end crpr] / $ps}]
  set margin [expr {[$path_end margin] / $ps}]
  set required [expr {[$path_end required] / $ps}]
  set arrival [expr {[$path_end arrival] / $ps}]
  set slack [expr {[$path_end slack] / $ps}]
  set uncertainty [expr {$required - $capture - $crpr - $margin}]

  # Launch clock: the register's or block's clock pin, or for a port the time that its
  # input delay counts from
  set points [get_property $path_end points]
  if {[get_property [lindex $points 0] pin] ne "" &&
      [sta::Pin_is_top_level_port [get_property [lindex $points 0] pin]]} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set launch [expr {[$path_end clk_skew] / $ps + $capture + $uncertainty + $crpr}]
  }

  # Delay that hold buffers add on this path
  set added 0.0
  set before ""
  foreach point $points {
    set pin_name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold\d+)/Y$} $pin_name] && $before ne ""} {
      set added [expr {$added + [get_property $point arrival] - $before}]
    }
    set before [get_property $point arrival]
  }
  set need [expr {$required + $hold_margin - ($arrival - $added)}]
  set slow_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -corner slow -group_path_count 1] 0]
  set slow_slack [expr {$slow_end eq "" ? "nan" : [format %.1f [expr {[$slow_end slack] / $ps}]]}]
  set class [path_class $start $end]
  set reached [llength [reached_endpoints $inst]]

  puts $table [join [list $name [$master getName] [format %.4f $area] $stage $class $start $end \
    [format %.1f $slack] [format %.1f $required] [format %.1f $arrival] [format %.1f $capture] \
    [format %.1f $launch] [format %.1f $margin] [format %.1f $uncertainty] [format %.1f $crpr] \
    [format %.1f $added] [format %.1f $need] $slow_slack $reached] \t]
  dict lappend records $class [list $stage $area $end $margin $uncertainty $crpr $launch $capture $need $start]
}
close $table

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} { return nan }
  if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Summary by class
set mean_fast [mean_clock_arrival clk fast]
set report [open $out_dir/hold_buffers.txt w]
set lines {}
lappend lines "database $::env(DB), parasitics $parasitics"
lappend lines [format "hold buffers %d, %.1f um2; clk mean register arrival at the fast corner %.1f ps" \
  [llength $buffers] [tcl::mathop::+ {*}[lmap inst $buffers {
    expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $units / $units}
  }]] $mean_fast]
set row "%-42s %6s %6s %6s %8s %6s %8s %6s %15s %15s %6s"
lappend lines [format $row class tree route all area_um2 ends hold_req crpr launch capture need]
set classes {"stream ports" "engine inputs" "SRAM pins" "register file and configuration pipeline"}
foreach class [lsort [dict keys $records]] {
  if {$class ni $classes} { lappend classes $class }
}
set total_tree 0
set total_route 0
set total_area 0.0
foreach class $classes {
  if {![dict exists $records $class]} {
    lappend lines [format $row $class 0 0 0 0.0 0 - - - - -]
    continue
  }
  set tree 0
  set route 0
  set area 0.0
  set ends {}
  set requirement {}
  set crprs {}
  set launches {}
  set captures {}
  set needs {}
  foreach record [dict get $records $class] {
    lassign $record stage cell_area end margin uncertainty crpr launch capture need
    if {$stage eq "tree"} { incr tree } else { incr route }
    set area [expr {$area + $cell_area}]
    if {$end eq ""} continue
    dict set ends $end 1
    lappend requirement [expr {$margin + $uncertainty}]
    lappend crprs $crpr
    lappend launches $launch
    lappend captures $capture
    lappend needs $need
  }
  incr total_tree $tree
  incr total_route $route
  set total_area [expr {$total_area + $area}]
  if {[llength $launches] == 0} {
    lappend lines [format $row $class $tree $route [expr {$tree + $route}] [format %.1f $area] 0 - - - - -]
    continue
  }
  lappend lines [format $row $class $tree $route [expr {$tree + $route}] [format %.1f $area] [dict size $ends] \
    [format %.1f [median $requirement]] [format %.1f [median $crprs]] \
    [format "%.0f (%.0f-%.0f)" [median $launches] [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches]] \
    [format "%.0f (%.0f-%.0f)" [median $captures] [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]] \
    [format %.1f [median $needs]]]
}
lappend lines [format $row total $total_tree $total_route [expr {$total_tree + $total_route}] \
  [format %.1f $total_area] "" "" "" "" "" ""]
if {[llength $untimed]} {
  lappend lines "untimed: [llength $untimed] buffers on no constrained hold path (first [lindex $untimed 0])"
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if {$total_tree + $total_route != [llength $buffers]} {
  fail "counted [expr {$total_tree + $total_route}] of [llength $buffers] hold buffers"
}
