# ldpc_top floorplan: engines in two rows facing the band, SRAMs in the band, pins, taps, power grid

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl

read_kit_lefs
read_lef $sram_lef
read_lef $engine_views/ldpc_engine.lef
read_verilog $netlist
link_design $design
read_constraints $sdc_files
set_kit_rc

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Outline
# Eight engines and seven channels across, two engines and the band up, with the margin
# all round. The engine's outline was chosen to make this 2:1.
set engine_master [$db findMaster ldpc_engine]
set engine_width [um [$engine_master getWidth]]
set engine_height [um [$engine_master getHeight]]
set width [expr {$array_columns * $engine_width + ($array_columns - 1) * $array_channel + 2 * $array_margin}]
set height [expr {2 * $engine_height + $array_band + 2 * $array_margin}]
puts [format "top outline: %.3f x %.3f um (%.2f:1), engines %.3f x %.3f um" \
  $width $height [expr {$width / $height}] $engine_width $engine_height]

# The rows stop one row short of the south and north edges. The rails of an edge row, their
# vias, the straps that end on it and the edge cells' GCut reach about 23 nm past a row's
# edge; with the rows on the die's edge they reached past the outline into a neighbour's
# space. The west and east edges end the rows on the die's edge with nothing past it.
set core_margin_y 0.27
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin_y $width [expr {$height - $core_margin_y}]]
make_kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# Engines
# Channel k sits in column k mod 8. Channels 0 to 7 form the south row (R0) and 8 to 15 the
# north row, mirrored (MX), so that every engine turns its pin edge to the band.
set band_bottom [expr {$array_margin + $engine_height}]
set band_top [expr {$band_bottom + $array_band}]
set engines 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ldpc_engine"} continue
  if {![regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel]} {
    fail "engine [$inst getName] has no channel number"
  }
  set column [expr {$channel % $array_columns}]
  set x [expr {$array_margin + $column * ($engine_width + $array_channel)}]
  if {$channel < $array_columns} {
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $array_margin]
  } else {
    $inst setOrient MX
    $inst setLocation [dbu $x] [dbu $band_top]
  }
  $inst setPlacementStatus FIRM
  set engine_x($channel) $x
  incr engines
}
if {$engines != 16} {
  fail "found $engines engines, expected 16"
}

# SRAMs
# SRAM j of an engine stands in the band just east of the engine's pin group for it, with
# its pin edge (west) facing those pins across a gap for the hold buffers. Where the groups
# lie close, an SRAM moves east to keep the gap.
set sram_master [$db findMaster fakeregfile_128x64]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
for {set slot 0} {$slot < 4} {incr slot} {
  set group_east 0.0
  foreach mterm [$engine_master getMTerms] {
    if {![regexp {^mem_(rdata|wdata)\[(\d+)\]$} [$mterm getName] -> bus bit]} continue
    set bits [expr {$bus eq "rdata" ? 64 : 32}]
    if {$bit / $bits != $slot} continue
    set group_east [expr {max($group_east, [um [[$mterm getBBox] xMax]])}]
  }
  set sram_offset($slot) [expr {$group_east + $sram_pin_side_room}]
  if {$slot > 0} {
    set least [expr {$sram_offset([expr {$slot - 1}]) + $sram_width + $sram_pin_side_room}]
    set sram_offset($slot) [expr {max($sram_offset($slot), $least)}]
  }
  set sram_offset($slot) [expr {ceil($sram_offset($slot) / 0.054) * 0.054}]
}

# The SRAMs of the south row stand on the band's floor and those of the north row hang from
# its ceiling, each a halo away from its engine, on a 2.16 um step in y so that their M4 pins
# meet the top's M4 tracks and rows.
set south_sram_y [expr {ceil(($band_bottom + $engine_halo + $sram_halo) / 2.16) * 2.16}]
set north_sram_y [expr {floor(($band_top - $engine_halo - $sram_halo - $sram_height) / 2.16) * 2.16}]
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {g_channel\\?\[(\d+)\\?\].*u_ram(\d)} [$inst getName] -> channel slot]} {
    fail "SRAM [$inst getName] has no channel and slot"
  }
  set x [expr {$engine_x($channel) + $sram_offset($slot)}]
  set y [expr {$channel < $array_columns ? $south_sram_y : $north_sram_y}]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  incr srams
}
if {$srams != 64} {
  fail "found $srams SRAMs, expected 64"
}
puts [format "SRAM slots east of the engine's origin: %.3f %.3f %.3f %.3f um; rows at y %.3f and %.3f um" \
  $sram_offset(0) $sram_offset(1) $sram_offset(2) $sram_offset(3) $south_sram_y $north_sram_y]

# Scan flops
swap_scan_flops scan_en

# Pins
# Ingress of both engines of a column enters on the south edge under that column, egress
# leaves on the north edge over it; both run on M7 across the engines. Everything else
# enters on the west edge at the band's height, next to the register file.
set placed 0
for {set channel 0} {$channel < 16} {incr channel} {
  set column [expr {$channel % $array_columns}]
  set ingress [concat [ports_matching {ing_valid ing_ready} $channel $channel] \
    [ports_matching ing_data [expr {128 * $channel}] [expr {128 * $channel + 127}]]]
  set egress [concat [ports_matching {egr_valid egr_ready egr_last} $channel $channel] \
    [ports_matching egr_data [expr {128 * $channel}] [expr {128 * $channel + 127}]] \
    [ports_matching egr_status [expr {9 * $channel}] [expr {9 * $channel + 8}]]]
  lappend ingress_region($column) {*}$ingress
  lappend egress_region($column) {*}$egress
  incr placed [expr {[llength $ingress] + [llength $egress]}]
}
for {set column 0} {$column < $array_columns} {incr column} {
  set left [format %.3f [expr {$engine_x($column) + 1.0}]]
  set right [format %.3f [expr {$engine_x($column) + $engine_width - 1.0}]]
  set_io_pin_constraint -pin_names $ingress_region($column) -region bottom:$left-$right
  set_io_pin_constraint -pin_names $egress_region($column) -region top:$left-$right
}
set side [ports_matching {s_axi_* irq clk axi_clk rst_n axi_rst_n scan_*}]
set_io_pin_constraint -pin_names $side -region [format "left:%.3f-%.3f" [expr {$band_bottom + 1.0}] [expr {$band_top - 1.0}]]
incr placed [llength $side]
if {$placed != [llength [$block getBTerms]]} {
  fail "pin regions hold $placed pins, the top has [llength [$block getBTerms]]"
}

# Taps, with rows cut around every block
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $engine_halo -halo_width_y $engine_halo

# Power grid
# In the band and channels the cells get the engine's grid (M1 and M2 rails, M5 and M6
# straps), which stops at the blocks. M7 straps run over everything and take the engines'
# M6 pins, M8 and M9 feed them from above.
# The SRAMs draw about ten times the current of logic for their area. With only the core's
# M5 straps (one or two a rail over each SRAM) and M8 and M9 at 21.6 um, sign-off read a
# static drop of 2.46% at the band's SRAMs against the top's 2%. A model of the band alone
# (eight SRAMs, 4.7 mW each, fed over M9) put 2.19% there, the largest currents in the M8
# straps between M9 straps and in the single M5 strap over an SRAM. M8 and M9 at 10.8 um and
# wide M5 straps at 2.7 um over each SRAM (their own grid, clear of the pin edge by 0.8 um)
# brought that model to 0.67%. M8 and M9 carry no signals, so the denser straps cost no
# tracks; over the SRAMs M5 keeps about three quarters of its tracks.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name engines -macro -cells ldpc_engine -voltage_domains Core -halo $engine_halo
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains Core -halo $sram_halo
add_pdn_stripe -grid srams -layer M5 -width 0.312 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

place_pins -hor_layers $side_pin_layers -ver_layers $edge_pin_layers -corner_avoidance 1.0

check_constraints 1_floorplan
check_supplies {VDD VSS} -floorplanning
check_macros
report_stage 1_floorplan
save_stage 1_floorplan
