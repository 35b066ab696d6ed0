# ldpc_engine floorplan: outline, pins, taps, power grid, scan flops

source [file join [file dirname [info script]] setup.tcl]

read_kit_lefs
read_verilog $netlist
link_design $design
read_constraints $sdc_files
set_kit_rc

# Outline
# Cell area after the scan swap, grown by the share that tree and repair will add, sets the
# core at 52%. The top is 2:1 when its height, 2h + band + 2m, is half its width, 8w + 7c + 2m,
# so h = 2w + (7c - 2 band - 2m)/4, and with a = w - 2 core_margin the core area gives a quadratic in a.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set synthesized_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set synthesized_area [expr {$synthesized_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + ([$scan_master getWidth] - [$master getWidth]) * double([$master getHeight]) / $units / $units}]
  }
}
set core_area [expr {($synthesized_area + $scan_growth) * (1.0 + $growth_after_synthesis) / $target_utilization}]

set offset [expr {(($array_columns - 1) * $array_channel - 2 * $array_band - 2 * $array_margin) / 4.0 + 2 * $core_margin}]
set core_width [expr {(-$offset + sqrt($offset * $offset + 8 * $core_area)) / 4.0}]

# Width on a 0.432 um step, the common pitch of the site (0.054), M3 (0.036) and M5 (0.048),
# so that pins and straps of every placed copy fall on the top's tracks. Height in pairs of rows.
set width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
set core_height [expr {$core_area / ($width - 2 * $core_margin)}]
set height [expr {ceil(($core_height + 2 * $core_margin) / 0.54) * 0.54}]
puts [format "engine outline: cells %.0f um2 (scan swap +%.0f), core %.0f um2, die %.3f x %.3f um" \
  $synthesized_area $scan_growth $core_area $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
make_kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops
swap_scan_flops scan_en

# Pins
# Every signal pin is on the north edge, which faces the top's band in both rows (the north row
# is mirrored). From west to east: ingress, the four SRAM ports with the configuration bus and
# the common controls between them, and egress. The top places SRAM j just east of group j.
# Each group gets edge length in proportion to its pins.
set pin_groups [list \
  ingress            [ports_matching ing_*] \
  memory_0           [concat [ports_matching mem_rdata 0 63] [ports_matching mem_wdata 0 31]] \
  configuration_low  [ports_matching cfg_threshold_table 0 55] \
  memory_1           [concat [ports_matching mem_rdata 64 127] [ports_matching mem_wdata 32 63]] \
  control            [ports_matching {clk rst_n scan_* mem_raddr mem_ren mem_waddr mem_wen mem_wch cfg_enable cfg_iteration_limit* cfg_first_threshold* sts_*}] \
  memory_2           [concat [ports_matching mem_rdata 128 191] [ports_matching mem_wdata 64 95]] \
  configuration_high [ports_matching cfg_threshold_table 56 111] \
  memory_3           [concat [ports_matching mem_rdata 192 255] [ports_matching mem_wdata 96 127]] \
  egress             [ports_matching egr_*]]

set grouped {}
foreach {group ports} $pin_groups {
  lappend grouped {*}$ports
}
set all_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} { lappend all_ports [$bterm getName] }
}
if {[llength [lsort -unique $grouped]] != [llength $grouped] || [llength $grouped] != [llength $all_ports]} {
  fail "pin groups hold [llength $grouped] pins ([llength [lsort -unique $grouped]] distinct), the engine has [llength $all_ports]"
}

set edge_margin 0.5
set pitch [expr {($width - 2 * $edge_margin) / [llength $grouped]}]
set start $edge_margin
foreach {group ports} $pin_groups {
  set end [expr {$start + $pitch * [llength $ports]}]
  set_io_pin_constraint -pin_names $ports -region [format "top:%.3f-%.3f" $start $end]
  puts [format "pins %-18s %3d on north edge %.2f to %.2f um" $group [llength $ports] $start $end]
  set start $end
}

# Taps at the kit's distance
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Power grid
# M1 and M2 rails on every row, M5 straps up and M6 straps across. The M6 straps are the
# block's supply pins, where the top's M7 straps land.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# A pin above an M5 strap would have to jog before it could drop into the core, so the
# strap columns, with a spacing on each side, are closed to pins.
set strap_keepout 0.1
foreach column [strap_columns {VDD VSS} M5 $strap_keepout] {
  lassign $column left right
  lappend exclusions -exclude [format "top:%.3f-%.3f" $left $right]
}
place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance $edge_margin {*}$exclusions

check_constraints 1_floorplan
check_supplies {VDD VSS} -floorplanning
report_stage 1_floorplan
save_stage 1_floorplan
