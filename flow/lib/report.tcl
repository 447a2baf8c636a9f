# Timing and area report at the slow corner, placed, estimated parasitics

source flow/lib/stage.tcl

load_libraries ss
load_stage $::env(STAGE)
timing_setup
read_sdc_strict $::env(SDC_FILE)
estimate_parasitics -placement

set reports $out/reports
set summary [open $reports/summary.txt w]
proc note {text} {
  puts $::summary $text
  puts $text
}

# Summarize slack
note "level $cfg(top), stage $::env(STAGE), corner ss (0.63 V, 100 C), estimated parasitics, ideal clocks"
proc worst_slack {delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0]
  return [get_property $path_end slack]
}
note [format "setup WNS %.1f ps" [worst_slack max]]
note [format "setup TNS %.1f ps" [sta::total_negative_slack_cmd max]]
note [format "hold WNS %.1f ps" [worst_slack min]]
note [format "setup violating endpoints %d" [sta::endpoint_violation_count max]]
note [format "hold violating endpoints %d" [sta::endpoint_violation_count min]]

# Count area: cells with taps, and macros over the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
note [format "core %.1f um2, cells %.1f um2, taps %.1f um2, macros %.1f um2" $core_area $cell_area $tap_area $macro_area]
note [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# List the worst paths with their logic depth
note "worst setup paths (slack ps, cells on path, start, end)"
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
    }
  }
  note [format "  %8.1f %3d  %s -> %s" [get_property $path_end slack] $cells \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Write the path reports
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt

# Route globally for congestion, after the reports above, which stay on
# placement estimates. Slack on the routes' parasitics is noted for comparison.
set_routing_layers -signal $cfg(route_layers) -clock $cfg(route_layers)
set_global_routing_layer_adjustment $cfg(route_layers) $cfg(route_adjustment)
tee -variable route_log "global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt"
set overflow unknown
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
note "global route overflow $overflow ($cfg(route_layers), adjustment $cfg(route_adjustment))"
estimate_parasitics -global_routing
note [format "setup WNS %.1f ps with global-route parasitics" [worst_slack max]]
close $summary
