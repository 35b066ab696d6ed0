# ldpc_top placement: global placement around the fixed engines and SRAMs, then repair and legal placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl

set step $::env(PLACE_STEP)
if {$step eq "global"} {
  read_db $layout_dir/1_floorplan.odb
} else {
  read_db $layout_dir/2_1_global.odb
}
read_constraints $sdc_files
set_kit_rc

if {$step eq "global"} {
  # Global placement
  # The placer's own repair is kept off, so that buffers are planned once, on the final
  # placement. Its pass on the half-spread cells had added 36,000 buffers.
  # The top's cells are held to the band while they are spread. Left free, the stream
  # buffers' registers and muxes went into the channels between engines and the strips
  # along the die edge, and their wires then crossed an engine, where only M7 is open. The
  # blockages go once the cells stand, so that the port buffers can take the edge strips.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set engine_height 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ldpc_engine"} {
      set engine_height [[$inst getMaster] getHeight]
    }
  }
  set band_bottom [expr {round($array_margin * $units) + $engine_height}]
  set band_top [expr {$band_bottom + round($array_band * $units)}]
  set blockages [list \
    [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $band_bottom] \
    [odb::dbBlockage_create $block [$die xMin] $band_top [$die xMax] [$die yMax]]]
  global_placement -timing_driven -density 0.7 -keep_resize_below_overflow 0
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }

  # Scan chains
  # Chain k runs through the clk registers of channel k and then engine k. The top's shared
  # clk registers join the chain of the engine nearest to them. Each chain enters and leaves
  # through clk registers at the west edge, so that no scan port's path crosses the die.
  # Chain 16 takes every axi_clk register.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ldpc_engine"} continue
    regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel
    set engine($channel) $inst
    set engine_width [expr {double([[$inst getMaster] getWidth]) / $units}]
  }
  set engine_pitch [expr {$engine_width + $array_channel}]
  set die_middle [expr {[[$block getDieArea] yMax] / 2}]
  set chain_flops {}
  set axi_flops {}
  set clk_flops {}
  foreach flop [scan_flops] {
    set source [clock_source [$flop findITerm CLK]]
    set name [$flop getName]
    if {$source eq "axi_clk"} {
      lappend axi_flops $flop
      continue
    }
    if {$source ne "clk"} {
      fail "scan flop $name is clocked from '$source', not from a clock port"
    }
    lappend clk_flops $flop
    if {[regexp {g_channel\\?\[(\d+)\\?\]} $name -> channel]} {
      dict lappend chain_flops $channel $flop
    } else {
      lassign [$flop getLocation] x y
      set column [expr {min($array_columns - 1, max(0, int((double($x) / $units - $array_margin) / $engine_pitch)))}]
      set channel [expr {$y < $die_middle ? $column : $column + $array_columns}]
      dict lappend chain_flops $channel $flop
    }
  }

  # The 32 westmost clk registers enter and leave the chains, matched to the scan ports by
  # height. Leaving from the engine itself, chain 7's output ran 620 um across the band to
  # its port and missed the port budget by 157 ps.
  set westmost {}
  foreach flop $clk_flops {
    lappend westmost [list [lindex [$flop getLocation] 0] $flop]
  }
  set westmost [lsort -integer -index 0 $westmost]
  set ends {}
  foreach {role first} {in 0 out 16} {
    set flops {}
    foreach item [lrange $westmost $first [expr {$first + 15}]] {
      set flop [lindex $item 1]
      lappend flops [list [lindex [$flop getLocation] 1] $flop]
      lappend ends $flop
    }
    set ports {}
    for {set chain 0} {$chain < 16} {incr chain} {
      set box [[$block findBTerm "scan_$role\[$chain\]"] getBBox]
      lappend ports [list [$box yMin] $chain]
    }
    foreach flop [lsort -integer -index 0 $flops] port [lsort -integer -index 0 $ports] {
      set end_flop($role,[lindex $port 1]) [lindex $flop 1]
    }
  }

  set band_height [band_height 8]
  for {set chain 0} {$chain < 16} {incr chain} {
    set elements [list [list $end_flop(in,$chain) SI QN]]
    foreach flop [snake_order [dict get $chain_flops $chain] $band_height] {
      if {$flop ni $ends} { lappend elements [list $flop SI QN] }
    }
    lappend elements [list $engine($chain) scan_in scan_out] [list $end_flop(out,$chain) SI QN]
    link_scan_chain [port_net "scan_in\[$chain\]"] $elements "scan_out\[$chain\]"
    puts "scan chain $chain: [expr {[llength $elements] - 1}] top flops and [$engine($chain) getName]"
  }
  set elements {}
  foreach flop [snake_order $axi_flops $band_height] {
    lappend elements [list $flop SI QN]
  }
  link_scan_chain [port_net "scan_in\[16\]"] $elements "scan_out\[16\]"
  puts "scan chain 16: [llength $elements] axi_clk flops"

  check_constraints 2_1_global
  check_supplies {VDD VSS} -floorplanning
  check_macros
  report_stage 2_1_global
  save_stage 2_1_global

} else {
  # From here on, estimates follow the extraction rules, which price the M7 wires over the
  # engines as M7 rather than as the average wire.
  estimate_with_rules $platform/rcx_patterns.rules

  # Tie cells
  # Synthesis leaves one tie cell for the constant half of every SRAM's write mask, 2,048 pins
  # across the die, which repair had split behind 2,047 buffers. Each load gets a tie cell of
  # its own next to its pin instead, once the cells stand.
  repair_tie_fanout -separation 0.5

  # Port buffers
  # Every port gets a buffer of its own, which sign-off asks for at each port that switches.
  # The inputs' buffers are strong ones, because those of the streams drive a wire across
  # an engine.
  buffer_ports -inputs -buffer_cell $crossing_buffer
  buffer_ports -outputs

  # Stream nets over the engines
  # A stream port's buffer stands at the die edge and its logic in the band, so the net
  # between them crosses an engine row, where only M7 is open. Each such net gets one strong
  # driver (the input port's own buffer, or a buffer added in the band for an output), is
  # kept to M6 and M7 and is left whole by repair. Left to repair, each output net
  # had become a chain of five BUFx2 up the strip beside the engine.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set crossing {}
  foreach port [ports_matching {ing_* egr_*}] {
    set bterm [$block findBTerm $port]
    set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend crossing [[$port_buffer findITerm Y] getNet]
      continue
    }
    set load [$port_buffer findITerm A]
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found x y }
    }
    insert_buffer -buffer_cell $crossing_buffer \
      -load_pins [get_pins [string map {[ \\[ ] \\]} [$port_buffer getName]]/A] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name crossing -net_name crossing
    lappend crossing [$load getNet]
  }
  set crossing_nets {}
  foreach net $crossing {
    lappend crossing_nets [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
  }
  route_nets_on_layers $crossing_nets $crossing_layers
  set_dont_touch $crossing_nets
  puts "stream nets over the engines: [llength $crossing] on $crossing_layers, each with one driver"

  # Repair and legal placement
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 0
  detailed_placement
  improve_placement
  check_placement

  estimate_parasitics -placement
  check_constraints 2_place
  check_supplies {VDD VSS}
  check_macros
  report_stage 2_place
  save_stage 2_place
}
