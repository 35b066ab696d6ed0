# ldpc_top, scan shift mode

# Clocks
# The tester runs both clock ports at the shift rate, in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift: every scan flop takes its scan input and every clock gate is open.
# scan_en is held constant in both modes (1 here, 0 in functional mode), so no path from it is
# timed in either mode and its input delay below times nothing. The block's sign-off leaves
# scan_en untimed; the integration notes (Scan) give the settling time that it needs.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# Timing views of this level are written with SDC_NO_DRIVING_CELL set, without the driver.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The frame SRAMs have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# clk: ingress
set ingress_in [get_ports {ing_valid* ing_data*}]
set ingress_out [get_ports ing_ready*]
set_input_delay {*}$core -max 530 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 530 $ingress_out
set_output_delay {*}$core -min 0 $ingress_out

# clk: egress
set egress_in [get_ports egr_ready*]
set egress_out [get_ports {egr_valid* egr_data* egr_last* egr_status*}]
set_input_delay {*}$core -max 590 $egress_in
set_input_delay {*}$core -min 0 $egress_in
set_output_delay {*}$core -max 590 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# clk: reset, scan enable, scan chains 0 to 15
# The functional budgets are kept in shift, where they are easy to meet; scan_en is held
# constant (see Mode).
set core_in [get_ports {rst_n scan_en}]
set core_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 530 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 530 $core_out
set_output_delay {*}$core -min 0 $core_out

# axi_clk: AXI4-Lite and interrupt
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi -max 1290 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 1290 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# axi_clk: reset, scan chain 16
# The AXI reset comes with the bus and the register file's chain runs on axi_clk, so both
# take the AXI4-Lite budget.
set axi_side_in [get_ports {axi_rst_n scan_in[16]}]
set axi_side_out [get_ports {scan_out[16]}]
set_input_delay {*}$axi -max 1290 $axi_side_in
set_input_delay {*}$axi -min 0 $axi_side_in
set_output_delay {*}$axi -max 1290 $axi_side_out
set_output_delay {*}$axi -min 0 $axi_side_out
