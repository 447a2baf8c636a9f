# Bank slew repair on extracted parasitics

source flow/lib/backend.tcl

# Extract in a session of its own, since extraction drops the router's
# patches from the database that the repair later writes
if {$::env(ECO_STEP) eq "extract"} {
  load_libraries ss
  load_stage routed
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/routed.spef
  exit
}

load_corners $cfg(repair_corners)
load_stage routed
timing_setup
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
foreach corner $cfg(repair_corners) {
  read_spef -corner $corner $out/routed.spef
}
set block [ord::get_db_block]

# Report the slew misses that the extracted wires show
report_check_types -max_slew -violators
report_corner_slack "routed, extracted"

# Note every cell's place and every net's pins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Buffer the slow nets and legalize. Slews now come from the extracted
# wires, so a small margin serves.
set_routing_layers -signal $cfg(route_layers) -clock $cfg(clock_route_layers)
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin $cfg(cap_margin)
detailed_placement
check_placement -verbose

# Unroute each net with a new or moved pin, so that both routers redo it
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "Rerouting [dict size $touched] nets globally"
global_route -end_incremental

# Route every net again in detail on its guides. With only the changed nets
# unrouted, the router stopped on an untouched pin (DRT-1231).
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}
save_stage eco
