# ldpc_engine, functional mode

# Clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift is off in functional mode.
# scan_en is held constant in both modes (0 here, 1 in scan shift), so no path from it is
# timed in either mode and its input delay below times nothing. The block's sign-off leaves
# scan_en untimed; the integration notes (Scan) give the settling time that it needs.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Timing views of the engine are written with SDC_NO_DRIVING_CELL set, without the driver,
# because the top times its own drivers into them. The load stands for the top's buffer
# and the short wire to it.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# The engine's pin edge faces the top's band, where its SRAMs and stream buffers stand, so
# every port meets a top register or an SRAM pin within a few tens of microns. At SS:
#   top register to engine pin: clock-to-output 50, top buffer and wire 40, clock arrival
#     difference between the top register and the engine's mean 50; 140, so 150 ps
#   SRAM read data: clock-to-output 218 in the typical-only view, 240 with its 10% derate,
#     wire and buffer 40, clock arrival difference 50; 330, so 350 ps
#   engine pin to top register: buffer and wire 40, setup 20, clock difference 50; 110,
#     so 150 ps
#   engine pin to SRAM pins: wire and buffers to the four SRAMs 60, SRAM setup 55 with
#     derate, clock difference 50; 165, so 200 ps
# Minimum delays are 0. The SRAM pins' 50 ps hold is repaired on the top's wires.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Stream ports, configuration, status, reset and scan (scan_en is held constant; see Mode)
set register_in [get_ports {rst_n scan_en scan_in ing_valid ing_data* egr_ready cfg_*}]
set register_out [get_ports {scan_out ing_ready egr_valid egr_data* egr_last egr_status* sts_*}]
set_input_delay {*}$core -max 150 $register_in
set_input_delay {*}$core -min 0 $register_in
set_output_delay {*}$core -max 150 $register_out
set_output_delay {*}$core -min 0 $register_out

# Frame SRAMs
set sram_in [get_ports mem_rdata*]
set sram_out [get_ports {mem_raddr* mem_ren mem_waddr* mem_wen mem_wdata* mem_wch}]
set_input_delay {*}$core -max 350 $sram_in
set_input_delay {*}$core -min 0 $sram_in
set_output_delay {*}$core -max 200 $sram_out
set_output_delay {*}$core -min 0 $sram_out
