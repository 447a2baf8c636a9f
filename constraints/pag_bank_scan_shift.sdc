# Bank partition, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories by 10 % each way, since their Liberty is a typical view only
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Hold scan_en high, so that every scan flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set data_inputs [get_ports -filter "direction == input" {req_* rst_n scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

# Leave the clock port undriven while the views are written, because
# write_timing_model counts its driver into every arc
if {![info exists ::views_without_clock_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# Every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set hub_inputs [get_ports -filter "direction == input" {req_* rst_n scan_in*}]
set hub_outputs [get_ports -filter "direction == output" {rsp_* scan_out*}]
set_input_delay {*}$core -max 3000 $hub_inputs
set_input_delay {*}$core -min 35 $hub_inputs

# Give the chain inputs 5000 ps outside. The top feeds them from its own
# scan inputs, which its shift SDC gives 3000 ps, so that a bank budget of
# 3000 ps would leave the wire between them no time.
set_input_delay {*}$core -max 5000 [get_ports scan_in*]
set_output_delay {*}$core -max 3000 $hub_outputs
set_output_delay {*}$core -min 0 $hub_outputs
