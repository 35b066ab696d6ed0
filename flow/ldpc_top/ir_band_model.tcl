# Static drop of a slice of the top's band, as a model for choosing the grid over the SRAMs
#
# Eight SRAMs, four standing on the band's floor and four hanging from its ceiling, at the
# spacing of one engine column, each drawing a fixed 4.7 mW (its Liberty power under load).
# The core grid is the top's; GRID=before gives the SRAMs no grid of their own and M8 and M9
# a 21.6 um pitch, GRID=after the floorplan's present settings. The net is fed over all of
# M9, as sign-off feeds the top over its M9 pins. Resistances are the platform's wire values
# (M8 and M9 those of the extraction rules), so the figures compare grids; sign-off's own
# figure on the whole top was 1.12 times this model's for the grid before.
# Writes OUT/drop.txt (the drop report lines) and OUT/currents.csv.

set grid $::env(GRID)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set netlist [open $out/band.v w]
puts $netlist "// Written by flow/ldpc_top/ir_band_model.tcl: eight SRAMs, no nets"
puts $netlist "module band ();"
for {set i 0} {$i < 8} {incr i} {
  puts $netlist "  fakeregfile_128x64 ram$i ();"
}
puts $netlist "endmodule"
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $out/band.v
link_design band
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1

# A column's width (engine and channel) and the band with its halos
initialize_floorplan -site asap7sc7p5t -die_area {0 0 129.6 99.36} -core_area {0 0 129.6 99.36}
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set i 0
foreach {orient y} {R0 10.8 MX 54.96} {
  foreach x {40.0 50.544 61.074 71.604} {
    set inst [$block findInst ram$i]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
    incr i
  }
}
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
set upper_pitch [expr {$grid eq "before" ? 21.6 : 10.8}]
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $upper_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $upper_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains Core -halo 1.08
if {$grid eq "after"} {
  add_pdn_stripe -grid srams -layer M5 -width 0.312 -spacing 0.096 -pitch 2.7 -offset 1.0
  add_pdn_connect -grid srams -layers {M5 M6}
}
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

foreach inst [$block getInsts] {
  set_pdnsim_inst_power -inst [$inst getName] -power 4.7e-3
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
analyze_power_grid -net VDD -source_type FULL -enable_em -em_outfile $out/currents.csv
