# ldpc_top clock trees, with the SRAM clocks hung on the register tree, then setup and hold repair

source [file join [file dirname [info script]] setup.tcl]

read_db $layout_dir/2_place.odb
read_constraints $sdc_files
set_kit_rc
estimate_with_rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

# SRAM clocks off the tree
# Left on, the tree builder puts the SRAM clock pins on a macro tree of their own and clocks
# them far from the registers that talk to them. They come back onto the register tree
# of their branch gate once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  lappend sram_clocks $inst [[$inst findITerm rclk] getNet]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# Trees
# clk reaches the 16 engine clock pins, whose insertion delay the tree takes from the
# engine's timing view, the branch gates of the channels and the top's own registers.
# axi_clk reaches the register file. Skew is bounded as in the engine.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  {*}[tree_skew_options $tree_skew]

# SRAM clocks onto the register tree
# The two clock pins of an SRAM load 50 fF, more than a leaf of the tree drives well, so each
# SRAM gets a buffer of its own, and the four of a channel hang on one buffer at its branch
# gate's output. That clocks the SRAMs about with the engine's own registers, which write
# and read them. Hung lower in the branch, they came 115 ps after the engine's registers at
# the fast corner, and their 50 ps of hold on the inputs failed. Hung on the gate itself,
# four buffers and their wires slowed the gate (ICGx1, which repair may not resize) by
# 150 ps, and the whole branch with it.
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set sram_buffer_master [$db findMaster $sram_clock_buffer]
set sram_root_master [$db findMaster $sram_root_buffer]
set sram_roots {}
foreach {sram gate_net} $sram_clocks {
  if {![dict exists $sram_roots $gate_net]} {
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    set name "[$gate getName].sram_clock"
    set root [odb::dbInst_create $block $sram_root_master $name]
    set root_net [odb::dbNet_create $block $name]
    [$root findITerm A] connect $gate_net
    [$root findITerm Y] connect $root_net
    lassign [$gate getLocation] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    dict set sram_roots $gate_net $root_net
  }
  set name "[$sram getName].clock"
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set clock_net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect [dict get $sram_roots $gate_net]
  [$buffer findITerm Y] connect $clock_net
  [$sram findITerm rclk] connect $clock_net
  [$sram findITerm wclk] connect $clock_net
  set pin [[$sram findITerm rclk] getBBox]
  $buffer setLocation [expr {[$pin xMin] - round($sram_pin_side_room * $units)}] [$pin yMin]
  $buffer setPlacementStatus PLACED
}
global_connect
puts "SRAM clocks: [expr {[llength $sram_clocks] / 2}] SRAMs back on [dict size $sram_roots] branch gates"

# Port budgets count from the mean clock arrival at the registers, which the SDC takes
# from the tree once it exists.
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]

# axi_clk in step with clk
# The tree builder balances each clock on its own, and axi_clk's small tree came out 485 ps
# ahead of clk's, which the engines' insertion delay makes long. The two clocks meet between
# the register file and the configuration pipeline and frame counters, so buffers go in at
# axi_clk's root until its mean register arrival at the fast corner is within half the skew
# bound of clk's. Balanced at the slow corner, the small buffers left axi_clk 27 ps ahead at
# the fast corner, and the register file's writes into the configuration pipeline lacked
# about 40 ps of hold. Balanced at the fast corner, axi_clk comes about 45 ps behind clk
# at the slow corner, where those paths kept over 150 ps of setup at global route.
estimate_parasitics -placement
set axi_pin [[$block findBTerm axi_clk] getBBox]
set axi_location [list [expr {double([$axi_pin xMax]) / $units + 2.0}] [expr {double([$axi_pin yMin]) / $units}]]
set delay_buffers 0
while {[mean_clock_arrival clk fast] - [mean_clock_arrival axi_clk fast] > $tree_skew / 2.0} {
  set delay [insert_buffer -buffer_cell $axi_delay_buffer -net [get_nets axi_clk] -location $axi_location \
    -buffer_name axi_clk_delay -net_name axi_clk_delay]
  set_dont_touch $delay
  estimate_parasitics -placement
  if {[incr delay_buffers] > 100} {
    fail "axi_clk is still [expr {[mean_clock_arrival clk fast] - [mean_clock_arrival axi_clk fast]}] ps ahead of clk after 100 buffers"
  }
}
puts [format "axi_clk: %d buffers at the root; mean arrivals clk %.1f and axi_clk %.1f ps at the slow corner, %.1f and %.1f at the fast" \
  $delay_buffers [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow] \
  [mean_clock_arrival clk fast] [mean_clock_arrival axi_clk fast]]

# Trees as built, each corner on its own
report_clock_skew -digits 1 > $report_dir/3_clock.skew.rpt
foreach corner {slow fast} {
  report_clock_latency -scene $corner -digits 1 > $report_dir/3_clock.latency_$corner.rpt
}

# Repair
# Setup is repaired in functional mode: with scan_en free, its tree from the west edge to
# every register missed the 1,176 ps period by 3 ns, which only the shift mode's 10 ns asks
# it to meet.
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use $hold_delay_cells
repair_hold_both_modes $hold_margin $hold_buffer_percent
set_dont_use $hold_delay_cells
detailed_placement
check_placement

estimate_parasitics -placement
check_constraints 3_clock
check_supplies {VDD VSS}
check_macros
report_stage 3_clock
save_stage 3_clock
