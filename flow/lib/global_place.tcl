# Global placement stage

source flow/lib/stage.tcl

load_libraries ss
load_stage scan
timing_setup
read_sdc_strict $::env(SDC_FILE)
set_flow_dont_use

# Drop synthesis buffers and buffer the ports
remove_buffers
buffer_ports -inputs -outputs

# Place, timing driven
global_placement -timing_driven -density $cfg(place_density) \
  -pad_left $cfg(place_pad) -pad_right $cfg(place_pad)

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global_place
