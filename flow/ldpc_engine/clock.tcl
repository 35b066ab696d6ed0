# ldpc_engine clock tree, then setup and hold repair on the propagated clock

source [file join [file dirname [info script]] setup.tcl]

read_db $layout_dir/2_place.odb
read_constraints $sdc_files
set_kit_rc

# Root gate and watch register
# The cells on the free clock (the root gate and the register that watches for work) are put
# right under the clock pin, so that the root buffer feeds them before the tree branches.
set block [ord::get_db_block]
set pin [[$block findBTerm clk] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
  puts "free clock: [$inst getName] under the clock pin"
}
detailed_placement

# Tree
# One tree from the clock pin through the root gate and the leaf gates, BUFx12 at the root,
# clock wires priced as M5 (kit.tcl). Skew is bounded: left free, the tree builder spread the
# registers to buy slack on data paths, which moves the port registers off the mean arrival
# that every port budget counts from and costs hold buffers.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  {*}[tree_skew_options $tree_skew]

# Port budgets count from the mean clock arrival at the registers, which the SDC takes
# from the tree once it exists.
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]

# Tree as built
# Latency at each corner on its own, since a report over both corners sets the fast
# corner's early arrivals against the slow corner's late ones.
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/3_clock.skew.rpt
foreach corner {slow fast} {
  report_clock_latency -scene $corner -digits 1 > $report_dir/3_clock.latency_$corner.rpt
}
report_checks -path_delay max -to [get_pins u_root_gate.u_icg/ENA] -format full_clock_expanded \
  -digits 1 > $report_dir/3_clock.root_gate.rpt

# Repair
# Setup at the slow corner in functional mode, then hold at both corners of this session.
repair_design
repair_timing -setup -setup_margin 0
repair_hold_both_modes $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
check_constraints 3_clock
check_supplies {VDD VSS}
report_stage 3_clock
save_stage 3_clock
