# Repair on extracted parasitics

source flow/lib/backend.tcl

load_extracted routed $out/routed.spef
set_flow_dont_use
set block [ord::get_db_block]

# Report the slew misses that the extracted wires show. The kit's limit
# is 320 ps. The slew buffers are strong ones: in run pag-12 a BUFx4f at
# the driver of a long net left its far load at 409 ps.
set slew_limit 320
set eco_buffer BUFx12f_ASAP7_75t_L
report_check_types -max_slew -violators
report_corner_slack "routed, extracted"

# Note every cell's place and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set masters [cell_masters]

# Buffer the slow nets and legalize. Slews now come from the extracted
# wires, so a small margin serves.
set_routing_layers -signal $cfg(route_layers) -clock $cfg(clock_route_layers)
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin $cfg(cap_margin)

# Buffer each net that is still slow on its extracted wires, at its driver.
# In run 08, repair_design left such a net as it was (an AOI21x1 with one
# load at 387 ps), and it stayed over the limit after routing.
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
set slow_nets [dict create]
foreach violator [slew_violators] {
  set net [get_nets -of_objects [lindex $violator 0]]
  dict set slow_nets [get_full_name $net] $net
}
dict for {name net} $slow_nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts "Net $name has no driving pin or is a clock, left as it is"
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $eco_buffer -net $net -buffer_name eco_slew -net_name eco_slew_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "Buffered $name after [get_full_name $driver]"
}

# Repair setup and hold on the extracted wires as well. In run 09 the
# global route's estimate read hold at FF at -50.8 ps, after its repair
# had left +15 ps.
# The wires are routed again after this repair, and new wires move hold:
# in run pag_bank-16, repaired to the SDC's uncertainty alone, 41
# endpoints came back at up to -3.8 ps at FF once routed again and
# extracted. The repair here keeps 5 ps over the level's own margin.
repair_timing -setup -setup_margin $cfg(route_setup_margin) -repair_tns 100
repair_timing -hold -hold_margin [expr {$cfg(hold_margin) + 5}] -setup_margin $cfg(route_setup_margin)
report_corner_slack "extracted, repaired"

# Legalize. A level that keeps its untouched wires, or that keeps its
# unchanged cells in their places after global route, also keeps every cell
# that the repair left as it was in its place, so that only new and resized
# cells move and the fewest nets need new wires.
if {([info exists cfg(eco_keep_wires)] && $cfg(eco_keep_wires)) ||
    ([info exists cfg(route_keep_unchanged)] && $cfg(route_keep_unchanged))} {
  legalize_changed $masters
} else {
  detailed_placement
}
check_placement -verbose

# Unroute each net with a new, moved or resized cell on it, so that both
# routers redo it. A level that keeps its untouched wires also unroutes the
# nets of the cells within 0.5 um of a changed one, in its row and the rows
# above and below: their pins' access can change with a new neighbour. In
# run pag-09 the router stopped on such a pin (DRT-1231) in its third round,
# on a net that it had not been given; in run pag-10, with the same row
# alone, it stopped on a pin of a cell beside no change in that row.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} name
  return $name
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation] &&
      [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]} {
    continue
  }
  lappend changed $inst
}
set neighbours {}
if {[info exists cfg(eco_keep_wires)] && $cfg(eco_keep_wires)} {
  set neighbours [cells_beside $changed [dbu 0.5]]
}
set touched [signal_nets_of [concat $changed $neighbours]]
puts "[llength $changed] cells changed, [llength [lsort -unique $neighbours]] cells beside them"
puts "Rerouting [dict size $touched] nets globally"
global_route -end_incremental

# Route in detail on the guides. A level whose whole detailed route takes
# hours keeps the untouched nets' wires and routes only the touched nets.
# The router can then stop on a pin without an access point (DRT-1231), on
# a net that the repair did not touch (run pag-09): the wires of that pin's
# cell are taken away too, and the route runs again, a few times at most.
# Destroying every wire instead did not converge in run pag-09 (1,504
# violations after 30 rounds). Other levels route every net again.
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set guards [add_obstruction_guards M6]
if {[info exists cfg(eco_keep_wires)] && $cfg(eco_keep_wires)} {
  destroy_wires [dict values $touched]
  set attempts 0
  while {1} {
    set route_log $out/reports/eco_route_$attempts.txt
    if {![catch {tee -file $route_log {detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1}} message]} {
      break
    }
    set file [open $route_log]
    set text [read $file]
    close $file
    set cells {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst ne "NULL"} {
        lappend cells $inst
      }
    }
    incr attempts
    if {$message ne "DRT-1231" || [llength $cells] == 0 || $attempts > 4} {
      error "the detailed route of the touched nets stopped: $message"
    }
    foreach inst $cells {
      puts "Taking away the wires of [$inst getName], whose pin has no access point"
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          destroy_wires [list [$iterm getNet]]
        }
      }
    }
  }
} else {
  destroy_wires [$block getNets]
  detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
}
remove_obstruction_guards $guards
if {![design_is_routed]} {
  error "nets are left unrouted"
}
save_stage eco
