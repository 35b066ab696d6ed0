# ldpc_top ECO on the routed database: names, crossing drivers and the margins that sign-off asks for

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_aids.tcl]

read_db $layout_dir/4_2_route.odb
read_constraints_with_tree $sdc_files
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Instance names
# The SRAM clock buffers were given the names of the nets they drive, which a netlist reader
# refuses (a cell and a wire of one name), and sign-off then lost those nets' parasitics.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] eq "NULL"} continue
  $inst rename "[$inst getName]_buffer"
  incr renamed
}
puts "eco: $renamed instances named after a net renamed"

extract_for_timing $platform/rcx_patterns.rules $layout_dir/4_3_eco.spef
report_stage 4_3_eco.before

# Repair round
# Sign-off's extraction gives the long M6 and M7 wires about 20% more delay and slew than
# this flow's: on the first routed top it found setup 7.6 ps worse (-3.6 ps at a branch gate's
# enable from egr_ready) and the slew at four output buffers at 346 ps against 320. The round
# aims at those margins. Cells that keep their place and size are locked around legal
# placement, so that only new and resized cells move.
set eco_setup_margin 20
set eco_slew_margin 20
# The crossing limit keeps room for the gap to sign-off, which read the far end of a crossing
# net 1.21 times this flow's final figure (355 ps against 294 at egr_data[947]'s output
# buffer, on the first layout with the core's south and north margins). The extraction that
# this round starts from can read a long crossing net far lighter than the final one (that
# net: 31 fF here, 48 fF after the round, on the same route, so 182 ps here against 294), so
# a net that runs further than crossing_long_net also takes the strong driver. The long nets
# are those that cross the band as well as an engine row (about 200 um); the others cross
# one engine row (about 125 um).
set crossing_slew_limit 200
set crossing_long_net 170
set crossing_strong_buffer BUFx8_ASAP7_75t_R

set places {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
global_route -start_incremental

# Crossing drivers
# The stream nets over the engines are left whole by repair, so a driver whose far end
# slews over the limit that this flow's estimate allows takes the strong buffer.
set strong_master [[ord::get_db] findMaster $crossing_strong_buffer]
set upsized 0
foreach net [$block getNets] {
  if {![string match crossing* [$net getName]]} continue
  set driver ""
  set worst 0.0
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / [$block getDbUnitsPerMicron]}]
  if {$driver eq "" || ($worst <= $crossing_slew_limit && $span <= $crossing_long_net)} continue
  if {[[$driver getMaster] getName] eq $crossing_strong_buffer} continue
  $driver swapMaster $strong_master
  incr upsized
}
puts "eco: $upsized crossing drivers upsized to $crossing_strong_buffer"

# Slew is repaired with scan_en free. Held at 0 by the functional case, its nets carry no
# slew here, while sign-off times their slew in both modes: on the layout of commit 118501f
# it found 41 scan enable pins at up to 334 ps against the 320 ps limit, which this flow,
# with scan_en free, reads as 342 ps.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
# Hold is repaired only where it fails here. Sign-off read hold 3.7 ps better than this
# flow on the first routed top, and a repair to the full margin put in 4,562 buffers whose
# new wires cost setup more than the round had gained.
if {[worst_hold_both_modes] < 0} {
  unset_dont_use $hold_delay_cells
  repair_hold_both_modes $hold_margin $hold_buffer_percent
  set_dont_use $hold_delay_cells
}

set locked {}
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq [lindex $place 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  if {![dict exists $places $name] && [$inst getPlacementStatus] ne "PLACED"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

set drc_report $report_dir/4_3_eco.drc.rpt
file delete $drc_report
set violations [route_to_end $drc_report 3]
puts "router_violations $violations"

save_stage 4_3_eco
extract_for_timing $platform/rcx_patterns.rules $layout_dir/4_3_eco.spef
check_constraints 4_3_eco
report_stage 4_3_eco
set channel [open $report_dir/4_3_eco.figures a]
puts $channel "router_violations $violations"
close $channel
