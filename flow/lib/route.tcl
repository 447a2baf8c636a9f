# Detailed route stage

source flow/lib/backend.tcl

load_libraries ss
load_stage global_route
set block [ord::get_db_block]

# Route in detail on the global route's layers
set_routing_layers -signal $cfg(route_layers) -clock $cfg(clock_route_layers)
set guards [add_obstruction_guards M6]
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
remove_obstruction_guards $guards
if {![design_is_routed]} {
  error "nets are left unrouted"
}
check_antennas -report_file $out/reports/route_antennas.rpt

save_stage routed
