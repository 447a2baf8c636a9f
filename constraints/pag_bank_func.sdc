# Bank partition, functional mode

# Core clock
create_clock -name clk -period 941 [get_ports clk]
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

# Hold scan_en low, so that every scan flop and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set data_inputs [get_ports -filter "direction == input" {req_* rst_n scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

# Leave the clock port undriven while the views are written, because
# write_timing_model counts its driver into every arc
if {![info exists ::views_without_clock_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# Hub boundary
# Both sides count from the clock edge at their registers, since the top
# balances the bank's tree with the hub's. The 520 ps outside hold the hub's
# register, 310 ps of wire to a north bank, OCV and the clock arrival
# difference, and leave 941 - 520 - 28 = 393 ps for a port register next to
# its pin. The 35 ps minimum is a launch register's clock to output at FF.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set hub_inputs [get_ports -filter "direction == input" {req_* rst_n scan_in*}]
set hub_outputs [get_ports -filter "direction == output" {rsp_* scan_out*}]
set_input_delay {*}$core -max 520 $hub_inputs
set_input_delay {*}$core -min 35 $hub_inputs
set_output_delay {*}$core -max 520 $hub_outputs
set_output_delay {*}$core -min 0 $hub_outputs
