# ldpc_top settings and libraries

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/array.tcl

set design ldpc_top
set netlist $::env(NETLIST)
set sdc_files $::env(SDC_FILES)
set engine_views $::env(ENGINE_VIEWS)
set sram_lef $platform/lef/fakeregfile_128x64.lef

set_thread_count 4

# Stream ports
# The driver of each wire across an engine, 130 to 210 um of M7, and the layers of that wire:
# M7 over the engine, M6 for the jogs in the band and the edge strips. On M7 alone the jogs
# had no way, and the band overflowed.
set crossing_buffer BUFx4_ASAP7_75t_R
set crossing_layers M6-M7

# Clock trees and repair, in ps
# The same skew bound and hold margin as in the engine. Each SRAM's clock pins get a buffer
# of their own behind one for the channel, and axi_clk's root a chain of small buffers. Every input port and every
# path between an engine and the top's registers needs hold buffers, about 2.5 for each of
# the top's 52,000 cells, past the repair's default cap of a fifth.
set tree_skew 25
set hold_margin 10
set hold_buffer_percent 50
# Each SRAM's own buffer drives the 50 fF of its two clock pins. A BUFx6f took 40 ps there
# at the fast corner, and the SRAMs' inputs then lacked about 11 ps of hold against the
# engine's registers that write them; a BUFx12f takes about 27 ps.
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set sram_root_buffer BUFx12_ASAP7_75t_R
set axi_delay_buffer BUFx2_ASAP7_75t_R

# Routing
# The top routes up to M7. M8 and M9 carry the grid only. Detailed routing starts only from
# global routes within 2% of the period of setup.
set signal_layers M2-M7
set clock_layers M4-M7
set edge_pin_layers {M7}
set side_pin_layers {M4 M6}
set routing_adjustment 0.25
set route_setup_floor -24

# Fill
set fill_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# Keep-outs
# Rows stop engine_halo from every block, SRAMs included, since the tap step takes one halo
# for all. The SRAMs keep sram_halo more from the engines. The SRAM's pin side needs room
# for the hold buffers on its inputs, which repair puts right at the pins.
set engine_halo 1.08
set sram_halo 1.08
set sram_pin_side_room 2.16

# Corners
# The SRAM has a typical view only, which stands in at both corners (the SDC derates it).
read_kit_corners {slow fast} [dict create \
  slow [list $platform/lib/NLDM/fakeregfile_128x64.lib $engine_views/ldpc_engine_SS.lib] \
  fast [list $platform/lib/NLDM/fakeregfile_128x64.lib $engine_views/ldpc_engine_FF.lib]]
set_kit_dont_use

# Hold delay cells
# The platform bars the kit's delay cells (HB1xp67 to HB4xp67) with the rest of its *xp*
# cells, so hold repair strung BUFx2 and BUFx4 in chains of up to twelve. One HB4xp67 gives
# about the delay of three BUFx2 at the fast corner in 1.4 times the area of one. The RVT
# ones are freed around each hold repair alone: freed for every repair, they served as slew
# and setup buffers too, and an HB1xp67 driving scan_en's branch to engine 9's egress
# registers left 353 ps of slew at sign-off, against the 320 ps limit.
set hold_delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
