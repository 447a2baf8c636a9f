# Repair on extracted parasitics

source flow/lib/backend.tcl
if {[file exists flow/$::env(LEVEL)/eco.tcl]} {
  source flow/$::env(LEVEL)/eco.tcl
}

# The delay buffers directly ahead of a block's own clock buffer
# (clkbuf_block_<name>, beside its clock pin), nearest the root first, and
# the pin at which the chain starts: the first delay buffer's input, else
# the block buffer's. Delay buffers are cfg(clock_delay_buffer) cells named
# clkbuf_delay_* (the clock tree stage's) or clkbuf_balance_* (this
# stage's). Repair may have put repeaters further up the branch, so the
# chain ends at the first cell of any other kind.
proc block_branch {iterm} {
  set block [ord::get_db_block]
  set name [string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]
  set buffer [$block findInst clkbuf_block_$name]
  if {$buffer eq "NULL"} {
    error "no clock buffer clkbuf_block_$name ahead of [[$iterm getInst] getName]"
  }
  set delays {}
  set head [$buffer findITerm A]
  while {1} {
    set driver ""
    foreach other [[$head getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $::cfg(clock_delay_buffer) ||
        !([string match clkbuf_delay_* [$driver getName]] || [string match clkbuf_balance_* [$driver getName]]) ||
        [llength [[$head getNet] getITerms]] != 2} {
      return [list $delays $head]
    }
    set delays [linsert $delays 0 $driver]
    set head [$driver findITerm A]
  }
}

# The blocks' clock pins, by instance name
proc block_clock_iterms {} {
  set iterms [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::cfg(blocks)} {
      dict set iterms [$inst getName] [$inst findITerm clk]
    }
  }
  return $iterms
}

# One corner's delay of each delay buffer on the blocks' clock branches,
# on the routed wires (ECO_STEP=delay, CORNER). The timing is read as the
# own clock check reads it.
if {$::env(ECO_STEP) eq "delay"} {
  load_libraries $::env(CORNER)
  load_stage routed
  timing_setup
  read_spef $out/routed.spef
  set ::clock_tree_built 1
  read_sdc_strict $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  # Every delay buffer that drives one pin, as a buffer added ahead of a
  # block's clock buffer does
  foreach inst [[ord::get_db_block] getInsts] {
    set buffer_name [$inst getName]
    if {[[$inst getMaster] getName] ne $cfg(clock_delay_buffer) ||
        !([string match clkbuf_delay_* $buffer_name] || [string match clkbuf_balance_* $buffer_name]) ||
        [llength [[[$inst findITerm Y] getNet] getITerms]] != 2} {
      continue
    }
    set delay [expr {[get_property [get_pins $buffer_name/Y] arrival_max_rise] - [get_property [get_pins $buffer_name/A] arrival_max_rise]}]
    puts [format "DELAY buffer=%s ps=%.2f" $buffer_name $delay]
  }
  exit
}

# Read the TARGET lines of a measurement log: a list of name and fields
proc target_lines {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach line [split $text "\n"] {
    if {![string match "TARGET *" $line]} {
      continue
    }
    set fields [dict create]
    foreach pair [lrange [split [string trim $line]] 2 end] {
      if {![regexp {^(\w+)=(\S+)$} $pair -> key value]} {
        error "unparsed line in $file: $line"
      }
      dict set fields $key $value
    }
    lappend found [lindex [split $line] 1] $fields
  }
  return $found
}

# Measure each block's registers against the level's at each balance
# corner on the routed wires, in sessions of their own, and return a dict
# of corner -> {differences {block ps ...} step ps}
proc measure_block_balance {} {
  global cfg out
  lassign $cfg(eco_balance_bank) bank_design bank_spef bank_sdc
  set openroad openroad
  set commands {}
  set logs [dict create]
  foreach corner $cfg(eco_balance_corners) {
    set log_bank $out/reports/eco_balance_bank_$corner.txt
    set log_top $out/reports/eco_balance_top_$corner.txt
    set log_delay $out/reports/eco_balance_delay_$corner.txt
    dict set logs $corner [list $log_bank $log_top $log_delay]
    lappend commands "env LEVEL=[lindex $cfg(blocks) 0] OUT_DIR=$out/reports TASK=clock CORNER=$corner DESIGN=$bank_design SPEF=[format $bank_spef $corner] SDC_FILE=$bank_sdc PROPAGATED=1 THREADS=2 $openroad -no_init -exit scripts/check_targets.tcl > $log_bank 2>&1"
    lappend commands "env LEVEL=$::env(LEVEL) OUT_DIR=$out/reports TASK=clock CORNER=$corner DESIGN=$out/routed.odb SPEF=$out/routed.spef SDC_FILE=$::env(SDC_FILE) PROPAGATED=1 THREADS=2 $openroad -no_init -exit scripts/check_targets.tcl > $log_top 2>&1"
    lappend commands "env LEVEL=$::env(LEVEL) OUT_DIR=$out ECO_STEP=delay CORNER=$corner SDC_FILE=$::env(SDC_FILE) THREADS=2 $openroad -no_init -exit flow/lib/eco.tcl > $log_delay 2>&1"
  }
  # Run the sessions side by side; each must end well
  set script ""
  foreach command $commands {
    append script "( $command ) & pids=\"\$pids \$!\"\n"
  }
  append script "status=0; for pid in \$pids; do wait \$pid || status=1; done; exit \$status\n"
  puts "Measuring the blocks' clock balance in [llength $commands] sessions"
  if {[catch {exec sh -c $script} message]} {
    error "a clock balance measurement stopped ($message): see $out/reports/eco_balance_*.txt"
  }
  set result [dict create]
  dict for {corner files} $logs {
    lassign $files log_bank log_top log_delay
    set bank_mean ""
    foreach {name fields} [target_lines $log_bank] {
      if {$name eq "clock" && [dict get $fields group] eq "registers" && [dict exists $fields mean_ps]} {
        set bank_mean [dict get $fields mean_ps]
      }
    }
    set hub_mean ""
    set pins [dict create]
    foreach {name fields} [target_lines $log_top] {
      if {$name eq "clock" && [dict get $fields group] eq "registers" && [dict exists $fields mean_ps]} {
        set hub_mean [dict get $fields mean_ps]
      } elseif {$name eq "bank_clock"} {
        dict set pins [dict get $fields instance] [dict get $fields arrival_ps]
      }
    }
    if {$bank_mean eq "" || $hub_mean eq "" || [dict size $pins] == 0} {
      error "the clock balance measurement at $corner is incomplete: see $log_bank and $log_top"
    }
    set delays {}
    set handle [open $log_delay]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^DELAY .* ps=(\S+)$} $line -> delay]} {
        lappend delays $delay
      }
    }
    close $handle
    if {[llength $delays] == 0} {
      error "no delay buffer driving one pin to measure at $corner: see $log_delay"
    }
    set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set differences [dict create]
    dict for {name arrival} $pins {
      dict set differences $name [expr {$arrival + $bank_mean - $hub_mean}]
    }
    puts [format "At %s: hub registers %.1f ps, blocks' own registers %.1f ps, delay buffer %.1f ps (mean of %d)" \
      $corner $hub_mean $bank_mean $step [llength $delays]]
    dict set result $corner [dict create differences $differences step $step]
  }
  return $result
}

# Add or remove delay buffers ahead of each block's clock buffer, so that
# the worse corner of its measured difference comes nearest to zero
proc balance_blocks {measured} {
  global cfg
  set block [ord::get_db_block]
  set corners [dict keys $measured]
  set report [open $::out/reports/eco_balance.txt w]
  puts $report "# Blocks' mean register arrival minus the level's, routed and extracted (ps)"
  dict for {name iterm} [block_clock_iterms] {
    lassign [block_branch $iterm] delays head
    foreach corner $corners {
      if {![dict exists $measured $corner differences $name]} {
        error "no clock balance measurement of $name at $corner"
      }
    }
    set best 0
    set best_cost ""
    set costs [dict create]
    for {set count [expr {-[llength $delays]}]} {$count <= $cfg(eco_balance_max_buffers)} {incr count} {
      set cost 0.0
      foreach corner $corners {
        set value [expr {[dict get $measured $corner differences $name] + $count * [dict get $measured $corner step]}]
        set cost [expr {max($cost, abs($value))}]
      }
      dict set costs $count $cost
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $count
        set best_cost $cost
      }
    }
    if {[dict get $costs 0] - $best_cost < $cfg(eco_balance_gain)} {
      set best 0
    }
    set line "$name:"
    foreach corner $corners {
      set value [dict get $measured $corner differences $name]
      append line [format " %s %+.1f -> %+.1f" $corner $value [expr {$value + $best * [dict get $measured $corner step]}]]
    }
    append line " ([format %+d $best] buffers)"
    puts $line
    puts $report $line
    # A new buffer stands where the branch's first cell stands, and the
    # legalization moves it beside that cell
    if {$best > 0} {
      set box [[$head getInst] getBBox]
      set root_net [$head getNet]
      for {set index 0} {$index < $best} {incr index} {
        set number 0
        while {[$block findInst clkbuf_balance_$number] ne "NULL"} {
          incr number
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cfg(clock_delay_buffer)] clkbuf_balance_$number]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block clknet_balance_$number]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm Y] connect $output
        $head disconnect
        $head connect $output
        puts "Put clkbuf_balance_$number ahead of $name"
        set head [$buffer findITerm A]
      }
    } elseif {$best < 0} {
      foreach buffer [lrange $delays 0 [expr {-$best - 1}]] {
        set input_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm Y] getNet]
        set loads {}
        foreach load [$output_net getITerms] {
          if {[$load getInst] ne $buffer} {
            lappend loads $load
          }
        }
        puts "Removing [$buffer getName] ahead of $name"
        odb::dbInst_destroy $buffer
        foreach load $loads {
          $load disconnect
          $load connect $input_net
        }
        odb::dbNet_destroy $output_net
      }
    }
  }
  close $report
}

if {[info exists cfg(eco_balance_blocks)] && $cfg(eco_balance_blocks) && $::env(ECO_STEP) ne "extract"} {
  set balance_measured [measure_block_balance]
}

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
if {[info exists balance_measured]} {
  balance_blocks $balance_measured
}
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
# extracted. A level without a repair after that route keeps
# cfg(eco_hold_extra) over its own margin here.
repair_timing -setup -setup_margin $cfg(route_setup_margin) -repair_tns 100
repair_timing -hold -hold_margin [expr {$cfg(hold_margin) + $cfg(eco_hold_extra)}] \
  -setup_margin $cfg(route_setup_margin)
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
