# Top level, functional mode

# Core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock, in phase with every other core clock edge
create_clock -name clk_axi -period 1882 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 28 [get_clocks clk_axi]
set_clock_uncertainty -hold 8 [get_clocks clk_axi]

# Add the skew between the two clock pins to paths between the clocks
# The chip brings clk and s_axi_aclk from separate branches, and the two pins
# may be up to 20 ps apart, which neither clock's own uncertainty covers.
set_clock_uncertainty -from clk -to clk_axi -setup 48
set_clock_uncertainty -from clk -to clk_axi -hold 28
set_clock_uncertainty -from clk_axi -to clk -setup 48
set_clock_uncertainty -from clk_axi -to clk -hold 28

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the delay-line memories by 10 % each way, since their Liberty is a typical view only
set macros [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Hold scan_en low, so that every scan flop and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set data_inputs [get_ports -filter "direction == input" {in0_* in1_* out0_* out1_* rst_n scan_* s_axi_aw* s_axi_ar* s_axi_w* s_axi_b* s_axi_r*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk s_axi_aclk}]
set_load 10 [all_outputs]

# The banks' timing views give their pins no slew limit, while the cells
# behind those pins take the kit's 320 ps: hold every pin to it, so that
# repair and sign-off see the banks' pins as the banks' own Liberty would
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# Ingress and egress lanes
set lane_inputs [get_ports -filter "direction == input" {in0_* in1_* out0_* out1_*}]
set lane_outputs [get_ports -filter "direction == output" {in0_* in1_* out0_* out1_*}]
set_input_delay {*}$core -max 380 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 380 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Core reset and scan chains
set_input_delay {*}$core -max 380 [get_ports {rst_n scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$core -max 380 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# The banks' chains start at the scan_in ports, wired straight to the banks'
# scan_in pins as in the RTL. In func mode scan_en is held low, so every scan
# flop in a bank takes its functional input and those pins reach no
# register: the bank's RTL leaves scan_in unread, and the bank's sign-off
# proves its netlist equal to that RTL with scan_en at 0. The setup check
# from the ports through those pins is therefore false in this mode; the
# chains are timed in scan_shift mode, and hold stays checked here. A north
# bank's pin lies about 450 um from its port, 100 ps beyond the port's
# budget. The exception names the pins with -through, so that it also ends
# these paths in flat timing, where they go on into the bank's chain.
set_false_path -setup -from [get_ports scan_in*] -through [get_pins u_bank*/scan_in*]

# AXI4-Lite slave
set axi_inputs [get_ports -filter "direction == input" {s_axi_aw* s_axi_ar* s_axi_w* s_axi_b* s_axi_r*}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_aw* s_axi_ar* s_axi_w* s_axi_b* s_axi_r*}]
set_input_delay {*}$axi -max 1030 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1030 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
