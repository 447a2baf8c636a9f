# Global route and repair stage

source flow/lib/backend.tcl

load_corners $cfg(repair_corners)
load_stage cts
timing_setup
# Define the clocks before any parasitics are estimated: estimated without
# them, the clock nets were timed as signal nets, and a trial on run
# pag_bank-14's tree found 1,123 hold misses after global route where the
# same route with the clocks defined found 205. The port delays count from
# the clock itself until the SDC is read again below.
set ::clock_tree_built 0
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use

# Route globally, supplies stay on their own layers up to M6
set_routing_layers -signal $cfg(route_layers) -clock $cfg(clock_route_layers)
set_global_routing_layer_adjustment $cfg(route_layers) $cfg(route_adjustment)
global_route -congestion_report_file $out/reports/global_route_congestion.rpt -verbose

# Read the SDC again once the wires have parasitics. Its port delays count
# from the register whose clock arrival is nearest the mean when it is
# read; read on bare wires, that register came 75 ps after the mean on the
# routes' estimates, and input ports missed setup by that much (a trial on
# run pag-13's global route). The parasitics are estimated once more after
# it, since the SDC's loads are timed wrongly until they are.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corner_slack "global route"

# A level may repair on the routes' parasitics as a fixed file, with new
# and changed nets estimated from their placement. Repair on the router's
# own estimates routes each change as it is made, single-threaded, which
# at the top's 40,000 nets ran for over 80 minutes without finishing.
if {[info exists cfg(route_repair_from_file)] && $cfg(route_repair_from_file)} {
  estimate_parasitics -global_routing -spef_file $out/global_route.spef
  estimate_parasitics -placement
  foreach corner $::flow_corners {
    read_spef -corner $corner $out/global_route_$corner.spef
  }
  report_corner_slack "global route, read back"
}

# Repair on the routes' parasitics, then route the changes. Extracted
# wires are slower than these estimates, so slew and load keep a margin.
global_route -start_incremental
set masters [cell_masters]
repair_design -slew_margin $cfg(slew_margin) -cap_margin $cfg(cap_margin)
repair_timing -setup -setup_margin $cfg(route_setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $cfg(hold_margin) -setup_margin $cfg(route_setup_margin) \
  -max_buffer_percent $cfg(hold_buffer_percent)

# Legalize. A level that keeps its unchanged cells in place locks every
# cell that the repair left as it was, so that only new and resized cells
# move. In run pag-11's first global route, legalizing every cell after
# 643 hold buffers moved cells up to 38.9 um, and setup at SS went from
# +6.8 ps after its repair to -124.7 ps, on the delay-line memories' read
# data into the insert registers. Setup is then repaired once more on the
# legalized cells.
if {[info exists cfg(route_keep_unchanged)] && $cfg(route_keep_unchanged)} {
  legalize_changed $masters
  report_corner_slack "global route, legalized"
  set masters [cell_masters]
  repair_timing -setup -setup_margin $cfg(route_setup_margin) -repair_tns 100
  legalize_changed $masters
} else {
  detailed_placement
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/global_route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_corner_slack "global route repaired"

# Check antennas. The kit's LEF has no antenna rules, so this only shows
# that none are broken by the rules that exist.
check_antennas -report_file $out/reports/antennas.rpt
save_stage global_route
