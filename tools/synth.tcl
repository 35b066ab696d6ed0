# Synthesis of one level, run as: gatesyn tools/synth.tcl NAME=VALUE ...

# Arguments
array set arg {macro_libs {} blackboxes {} resets {} sdc_dir {} threads 4 effort medium}
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
    error "argument '$word' is not NAME=VALUE"
  }
  set arg($name) $value
}
foreach name {top lists sdc out libs} {
  if {![info exists arg($name)]} {
    error "argument $name= is missing"
  }
}

set_thread_count $arg(threads)
file mkdir $arg(out)

# Libraries
# The first file sets the time unit, so cells (ps) come before the SRAM and block views.
read_liberty {*}$arg(libs)
if {[llength $arg(macro_libs)] > 0} {
  read_liberty {*}$arg(macro_libs)
}

# Flops must keep a scan twin (SDFH), so DFFHQx4 and the negative-edge flops stay out.
# Scan flops and clock gates come only from the scan swap and the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}

# LVT is the main flavour and SLVT serves the late paths. With RVT free, synthesis took it
# for 98% of the engine to save leakage and left the engine at -31 ps by ideal clocks,
# against +62 ps in LVT at the same area, so RVT gives only the RTL's clock gate cell.
set_dont_use {*_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

# Sources
set sources {}
foreach list $arg(lists) {
  set channel [open $list r]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
      continue
    }
    if {[string match "-*" $line] || [string match "+*" $line]} {
      error "$list: option '$line' is not read by this script"
    }
    if {$line ni $sources} {
      lappend sources $line
    }
  }
  close $channel
}

set rtl_options [list -top $arg(top) -ignore_assertions]
foreach box $arg(blackboxes) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# Settings
# Registers keep their RTL names and are never merged, so that the netlist pairs with the RTL
# register by register. Every module keeps its border, so that cells count by unit. With
# logic optimised across borders, the lanes, bypass and update (no registers of their own)
# were merged into the aligner, for no gain in area or slack.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all
if {[llength $arg(resets)] > 0} {
  set_reset_inputs $arg(resets)
}

# Constraints, functional mode
if {$arg(sdc_dir) ne ""} {
  read_sdc -read_dir $arg(sdc_dir) $arg(sdc)
} else {
  read_sdc $arg(sdc)
}

# Instantiated clock gates stay, also where an enable looks constant.
set gates {}
foreach cell [get_cells -hierarchical -quiet *u_icg] {
  if {[get_property $cell ref_name] eq "ICGx1_ASAP7_75t_R"} {
    lappend gates $cell
  }
}
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -effort $arg(effort) -stages $arg(out)/stages

# Reports
report_results > $arg(out)/results.txt
report_cell_usage > $arg(out)/cell_usage.txt
report_estimate > $arg(out)/estimate.txt
report_checks -path_count 20 > $arg(out)/paths.txt
report_check_types > $arg(out)/design_rules.txt
write_register_record -flat $arg(out)/registers.tsv

write_netlist -flat -paths $arg(out)/$arg(top).v
