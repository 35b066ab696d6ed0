# Final netlists of a routed block, without and with its supply pins

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$::env(DESIGN_ODB) holds [$block getName], not $design"
}

write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/$design.pwr.v
