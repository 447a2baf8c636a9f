# Top level, scan shift mode

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name clk_axi -period 10000 [get_ports s_axi_aclk]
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

# Hold scan_en high, so that every scan flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# Lanes, core reset and scan chains
set core_inputs [get_ports -filter "direction == input" {in0_* in1_* out0_* out1_* rst_n scan_in*}]
set core_outputs [get_ports -filter "direction == output" {in0_* in1_* out0_* out1_* scan_out*}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-Lite slave
set axi_inputs [get_ports -filter "direction == input" {s_axi_aw* s_axi_ar* s_axi_w* s_axi_b* s_axi_r*}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_aw* s_axi_ar* s_axi_w* s_axi_b* s_axi_r*}]
set_input_delay {*}$axi -max 3000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 3000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
