# Local patch of a repaired level: the nets that the ECO's full route left
# over a limit get new cells and new wires, and every other wire stays.
#
# The ECO stage routes every net again. In run pag-15 that route left one
# miss each of slew, clock-pin slew and routing, each on one net, and a
# second full route (76 minutes) can leave others of the same kind. Here
# the stage measures the misses on the level's own extracted wires, makes
# one edit for each, and routes again only the nets of the changed cells,
# their neighbours' and the nets near a routing miss.
#
# ECO_STEP=extract  writes the extracted wires of $PATCH_FROM
# ECO_STEP=measure  lists the misses at CORNER (ss: slew, tt: clock pins)
# ECO_STEP=patch    makes the edits, routes and saves the patched stage
#                   (PATCH_TO names it, patched by default)
#
# The patch step also sizes the cells on the late paths into a block's
# input pins where they come later than the block's setup budget, with
# ideal clocks, as the own targets check reads them (run pag-18:
# u_bank2/req_cm0_valid at 528.4 ps against 520 at SS), and puts a
# chain of buffers of its own where sizing is not enough. On a level that sets
# cfg(patch_hold_margin) it also repairs the level's own setup and hold.

source flow/lib/backend.tcl
if {[file exists flow/$::env(LEVEL)/patch.tcl]} {
  source flow/$::env(LEVEL)/patch.tcl
}

set from $::env(PATCH_FROM)
set spef $out/${from}_patch.spef

# A second round names its database, its lists and its router report
# apart, and reads the first round's router report for its misses
set to [expr {[info exists ::env(PATCH_TO)] ? $::env(PATCH_TO) : "patched"}]
set prefix [expr {$to eq "patched" ? "patch" : $to}]
set block_list $out/reports/${prefix}_misses_
set route_markers $out/reports/[expr {$from eq "patched" ? "patch_drc.rpt" : "eco_drc.rpt"}]
set route_report $out/reports/${prefix}_drc.rpt

# The kit's slew limit holds at SS, and sign-off's clock-pin slew limit of
# 60 ps at TT. The flow's extraction reads the wires a little differently
# from sign-off's, so the stage acts from 95 % of each limit.
set slew_limit 320.0
set clock_slew_limit 60.0
set act_from 0.95

# A slow net gets a strong buffer at its driver; in run pag-12 a BUFx4f at
# the driver of a long net left its far load at 409 ps.
set patch_buffer BUFx12f_ASAP7_75t_L

# A block's input pins (the budgets table's func_max_ps, 520 ps for every
# data input) are sized for from 10 ps under the budget, which the route
# of the changed nets may use up
set budget_margin 10.0
set budget_repeater_span 120.0
set budget_changes_per_pin 8

switch $::env(ECO_STEP) {
  extract {
    load_libraries ss
    load_stage $from
    write_extracted_spef $spef
    exit
  }
  measure {
    set corner $::env(CORNER)
    load_libraries $corner
    load_stage $from
    timing_setup
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc_strict $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set misses [open $block_list$corner.txt.tmp w]
    set block [ord::get_db_block]
    if {$corner eq "ss"} {
      # Signal pins over the limit, by the report of the checks, as the ECO
      # stage reads them
      set_max_transition [expr {$act_from * $slew_limit}] [current_design]
      foreach violator [slew_violators] {
        lassign $violator pin slew
        set name [get_full_name $pin]
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] eq "CLOCK"} {
          puts "Clock pin $name left to the clock-pin check"
          continue
        }
        puts "Slew $slew ps at $name"
        puts $misses "slew [$net getName]"
      }
    } else {
      # Clock pins of registers, clock gates and macros over the limit at
      # this corner; the tree's own buffers and its dummy loads are left out
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
            continue
          }
          if {![$master isBlock] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
          }
          set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
          set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
          if {$slew > $act_from * $clock_slew_limit} {
            puts [format "Clock-pin slew %.1f ps at %s" $slew [get_full_name $pin]]
            puts $misses "clock [$net getName]"
          }
        }
      }
    }
    close $misses
    file rename -force $block_list$corner.txt.tmp $block_list$corner.txt
    exit
  }
  patch {
  }
  default {
    error "ECO_STEP must be extract, measure or patch"
  }
}

# SS and FF: the budget sizing reads the late arrivals at SS and keeps
# the early ones at FF above the hold budgets
load_corners {ss ff}
load_stage $from
set block [ord::get_db_block]
set_flow_dont_use

proc late_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc early_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# The timed input pins of the level's blocks whose port has a row in
# budgets, as {pin row}, bus bits included
proc block_input_pins {budgets} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      set row [budget_port $port]
      if {[$iterm isInputSignal] && [dict exists $budgets $row] && [$iterm getNet] ne "NULL"} {
        lappend pins [list [get_pins "[$inst getName]/$port"] $row]
      }
    }
  }
  return $pins
}

# The block input pins whose data come later than their setup budget less
# the margin, as {pin arrival budget}, worst first
proc budget_late_pins {budgets margin} {
  set late {}
  foreach item [block_input_pins $budgets] {
    lassign $item pin row
    set budget [dict get $budgets $row]
    set arrival [late_arrival $pin]
    if {abs($arrival) < 1e6 && $arrival > $budget - $margin} {
      lappend late [list $pin $arrival $budget]
    }
  }
  return [lsort -real -decreasing -index 1 $late]
}

# Each block input pin with its hold budget and its early arrival now, as
# {pin budget arrival}
proc hold_baseline {hold_pins hold_budgets} {
  set baseline {}
  foreach item $hold_pins {
    lassign $item pin row
    lappend baseline [list $pin [lindex [dict get $hold_budgets $row] 1] [early_arrival $pin]]
  }
  return $baseline
}

# The first block input pin whose data come earlier than its hold budget
# plus the floor and earlier than before the sizing, or an empty string.
# A pin already under the floor may stay there, but not fall further.
proc hold_budget_short {baseline floor} {
  foreach item $baseline {
    lassign $item pin budget before
    set arrival [early_arrival $pin]
    if {abs($arrival) < 1e6 && $arrival < $budget + $floor && $arrival < $before - 0.05} {
      return [get_full_name $pin]
    }
  }
  return ""
}

# Stronger buffers and inverters of the same family as a cell, in the
# kit's plain sizes and not barred from the flow
proc stronger_cells {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^(BUF|INV)x(\d+)} $name -> family size]} {
    return {}
  }
  set candidates {}
  foreach cell [get_lib_cells */${family}x*] {
    set other [get_name $cell]
    if {![regexp "^${family}x(\\d+)f?_ASAP7_75t_(L|R|SL)\$" $other -> other_size] || $other_size < $size ||
        $other eq $name} {
      continue
    }
    set barred 0
    foreach pattern $::cfg(dont_use) {
      if {[string match $pattern $other]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend candidates $other
    }
  }
  return [lsort -unique $candidates]
}

# Resize buffers and inverters on the worst path into a pin, one cell at a
# time, taking the change that brings the arrival down most, until the
# arrival is at most the target or no change helps. A change that brings
# any block input under its hold budget plus the floor is not taken.
# Returns the changes as {cell from to}.
proc size_path_to {pin target max_changes baseline floor} {
  set changes {}
  while {[llength $changes] < $max_changes} {
    set arrival [late_arrival $pin]
    if {$arrival <= $target} {
      break
    }
    # The path's cells, read before any change, which makes the path stale
    set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
    set cells {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] eq "output"} {
        lappend cells [get_full_name [get_cells -of_objects $point_pin]]
      }
    }
    set best ""
    set best_arrival $arrival
    foreach name $cells {
      set inst [get_cells $name]
      set original [get_name [get_lib_cells -of_objects $inst]]
      foreach candidate [stronger_cells [get_lib_cells -of_objects $inst]] {
        replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
        set trial [late_arrival $pin]
        if {$trial < $best_arrival - 0.5 && [hold_budget_short $baseline $floor] eq ""} {
          set best [list $name $original $candidate]
          set best_arrival $trial
        }
      }
      replace_cell $inst [lindex [get_lib_cells */$original] 0]
    }
    if {$best eq ""} {
      break
    }
    lassign $best name original candidate
    replace_cell [get_cells $name] [lindex [get_lib_cells */$candidate] 0]
    puts [format "Budget: %s from %s to %s, %s %.1f -> %.1f ps" $name $original $candidate [get_full_name $pin] \
      $arrival $best_arrival]
    lappend changes $best
  }
  return $changes
}

# Worst setup and hold slack of the level on its extracted wires, with the
# tree built and the clocks propagated, over the corners loaded
proc propagated_slacks {} {
  set ::clock_tree_built 1
  read_sdc_strict $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set slow_nets {}
set clock_nets {}
foreach corner {ss tt} {
  set file [open $block_list$corner.txt]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(slew|clock) (\S+)$} $line -> kind name]} {
      error "unread line in $block_list$corner.txt: $line"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    if {$kind eq "slew"} {
      lappend slow_nets $net
    } else {
      lappend clock_nets $net
    }
  }
  close $file
}
set slow_nets [lsort -unique $slow_nets]
set clock_nets [lsort -unique $clock_nets]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set masters [cell_masters]

# 0. The late request pins of the blocks. Sizing reads the extracted
# wires with ideal clocks, as the own targets check does. It runs before
# the incremental global route starts, which would take the wires off the
# nets of every cell that a trial changed and changed back; a resized
# cell counts as changed below all the same. The slack of the
# whole level, with the tree's clocks, is read before and after; where the
# sizing leaves it worse and under zero, every size goes back.
set budget_changes {}
set budget_nets {}
if {[info exists cfg(blocks)] && [llength $cfg(blocks)] > 0} {
  timing_setup
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  lassign [propagated_slacks] setup_before hold_before
  puts [format "Budget: before sizing, setup %.1f ps, hold %.1f ps, tree built" $setup_before $hold_before]
  set ::clock_tree_built 0
  read_sdc_strict $::env(SDC_FILE)
  unset_propagated_clock [all_clocks]
  set hold_budgets [read_port_budgets $cfg(block_budgets)]
  set setup_budgets [dict create]
  dict for {row budget} $hold_budgets {
    lassign $budget direction minimum maximum
    if {$direction eq "input" && $maximum ne ""} {
      dict set setup_budgets $row $maximum
    }
  }
  set baseline [hold_baseline [block_input_pins $hold_budgets] $hold_budgets]
  set budget_report [open $out/reports/patch_budget.txt w]
  foreach item [budget_late_pins $setup_budgets $budget_margin] {
    lassign $item pin arrival budget
    set target [expr {$budget - $budget_margin}]
    set changes [size_path_to $pin $target $budget_changes_per_pin $baseline $cfg(block_budget_floor)]
    set budget_changes [concat $budget_changes $changes]
    puts $budget_report [format "%s: %.1f ps against %.1f, %.1f after %d changes: %s" [get_full_name $pin] \
      $arrival $budget [late_arrival $pin] [llength $changes] $changes]
  }
  if {[llength $budget_changes] > 0} {
    lassign [propagated_slacks] setup_after hold_after
    puts [format "Budget: after %d changes, setup %.1f ps, hold %.1f ps, tree built" \
      [llength $budget_changes] $setup_after $hold_after]
    if {($setup_after < 0 && $setup_after < $setup_before) || ($hold_after < 0 && $hold_after < $hold_before)} {
      foreach change [lreverse $budget_changes] {
        lassign $change name original candidate
        replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
      }
      puts $budget_report [format "every change taken back: setup %.1f and hold %.1f ps after it, %.1f and %.1f before" \
        $setup_after $hold_after $setup_before $hold_before]
      set budget_changes {}
    }
  }
  set ::clock_tree_built 0
  read_sdc_strict $::env(SDC_FILE)
  unset_propagated_clock [all_clocks]

  # Drive a pin that is still late from a chain of its own. The chain
  # starts at the output of the last cell on the pin's path that is not a
  # buffer, which keeps the pin's polarity, and has a buffer there and one
  # every budget_repeater_span along the way to the pin. The buffers that
  # fed the pin alone go. In a trial on run pag-18's wires, sizing alone
  # took u_bank2/rst_n from 640.9 to 557.6 ps: the reset's buffer tree
  # reached the pin through 500 um of wire and nine buffers, for a straight
  # distance of 330 um. The chain's wires are estimated only once routed,
  # so the arrival is read again by the own targets check, not here.
  set repeaters 0
  foreach item [budget_late_pins $setup_budgets 0.0] {
    lassign $item pin arrival budget
    set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
    set start ""
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_full_name $point_pin] eq [get_full_name $pin]} {
        break
      }
      set iterm [sta::sta_to_db_pin $point_pin]
      if {$iterm ne "NULL" && $iterm ne "" && [get_property $point_pin direction] eq "output"
          && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set start $iterm
      }
    }
    if {$start eq ""} {
      puts $budget_report "no chain for [get_full_name $pin]: no cell output on its path"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [$start getNet]

    # Take out the buffers left without a load
    set net $old_net
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set next [[$driver findITerm A] getNet]
      puts $budget_report "removed [$driver getName], left without a load"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $next
    }
    if {$net ne "NULL"} {
      lappend budget_nets $net
    }

    lassign [$start getAvgXY] found x0 y0
    lassign [$iterm getAvgXY] found x1 y1
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double([dbu $budget_repeater_span]))))}]
    for {set index 0} {$index < $count} {incr index} {
      set location [list [microns [expr {$x0 + ($x1 - $x0) * $index / $count}]] \
        [microns [expr {$y0 + ($y1 - $y0) * $index / $count}]]]
      insert_buffer -buffer_cell $patch_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name budget_chain -net_name budget_chain_net -location $location
      incr repeaters
    }
    puts $budget_report [format "chain of %d buffers for %s from %s/%s" $count [get_full_name $pin] \
      [[$start getInst] getName] [[$start getMTerm] getName]]
  }
  puts "Budget: $repeaters chain buffers"
  set left [budget_late_pins $setup_budgets 0.0]
  foreach item $left {
    lassign $item pin arrival budget
    puts $budget_report [format "left over the budget: %s %.1f ps against %.1f" [get_full_name $pin] $arrival $budget]
  }
  puts $budget_report "[llength $budget_changes] cells resized, $repeaters chain buffers"
  close $budget_report
  puts "Budget: [llength $budget_changes] cells resized, $repeaters chain buffers, [llength $left] block pins left over their budget before the chains' wires"
}

# 0b. Setup and hold of the level's own paths on its extracted wires, at
# SS and FF with the tree's clocks and the flow's hold margins, as sign-off
# reads them, on a level that sets cfg(patch_hold_margin): its ECO's full
# route can leave hold short (the top's settings in flow/pag/patch.tcl
# give a case). Hold is met by buffers, to the margins and
# cfg(patch_hold_margin) for the changed nets' new wires; a level that
# also sets cfg(patch_setup_margin) first repairs setup by sizing alone,
# and the hold repair keeps that setup margin. This too runs before the
# incremental global route.
if {[info exists cfg(patch_hold_margin)]} {
  timing_setup
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_flow_sdc
  set_propagated_clock [all_clocks]
  report_corner_slack "Timing before repair"
  set setup_margin 0
  if {[info exists cfg(patch_setup_margin)]} {
    set setup_margin $cfg(patch_setup_margin)
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
      -skip_pin_swap -repair_tns 100
  }
  repair_timing -hold -hold_margin $cfg(patch_hold_margin) -setup_margin $setup_margin \
    -max_buffer_percent $cfg(hold_buffer_percent)
  report_corner_slack "Timing after repair"
}

set_routing_layers -signal $cfg(route_layers) -clock $cfg(clock_route_layers)
global_route -start_incremental

# 1. A slow net gets a strong buffer at its driver. A block's pin gets it
# 1 um outside the block's nearest edge, where the legalizer finds a row.
foreach net $slow_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "Net [$net getName] has no driving cell pin, left as it is"
    continue
  }
  lassign [$driver getAvgXY] found x y
  if {[[[$driver getInst] getMaster] isBlock]} {
    lassign [outside_block_point $driver 1.0] x y
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    error "no timing net for [$net getName]"
  }
  insert_buffer -buffer_cell $patch_buffer -net $sta_net -buffer_name patch_slew \
    -net_name patch_slew_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "Buffered [$net getName] at [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# 2. A slow clock net's buffer moves to the middle of its sinks, and the
# tree's dummy loads on that net go with it. In run pag-15 the tree put a
# gate's leaf buffer beside its own dummy load, 48 um from the 8 registers
# that it drove over M2 to M4 (93.5 ps at TT against 60).
foreach net $clock_nets {
  set driver ""
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "" || [llength $xs] == 0} {
    puts "Clock net [$net getName] has no driving cell or no sinks, left as it is"
    continue
  }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  puts "Moving [$driver getName] from [$driver getLocation] to $cx $cy, with [llength $dummies] dummy loads"
  $driver setLocation $cx $cy
  dict unset masters [$driver getName]
  set offset 0
  foreach dummy $dummies {
    incr offset [dbu 2.0]
    $dummy setLocation [expr {$cx - $offset}] $cy
    dict unset masters [$dummy getName]
  }
}

legalize_changed $masters
check_placement -verbose

# Nets to route again: those of new, moved and resized cells, and of the
# cells within 0.5 um of them in their row and the rows above and below,
# whose pins' access can change with a new neighbour
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || ![dict exists $masters $name] ||
      [dict get $before $name] ne [$inst getLocation] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set neighbours [cells_beside $changed [dbu 0.5]]
set touched [signal_nets_of [concat $changed $neighbours]]
foreach net $budget_nets {
  dict set touched [$net getName] $net
}
puts "[llength $changed] cells changed, [llength [lsort -unique $neighbours]] cells beside them"

# The markers of a router report, as {kind sources x1 y1 x2 y2 layer}. A
# report whose markers do not all parse stops the stage.
proc read_markers {file} {
  set report [open $file]
  set text [read $report]
  close $report
  set markers {}
  foreach {all kind sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
    {^violation type: (.*)\n\s*srcs:(.*)\n(?:\s*comment:.*\n)?\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
    $text] {
    lappend markers [list [string trim $kind] [string trim $sources] $x1 $y1 $x2 $y2 $layer]
  }
  set count [regexp -all -line {^violation type:} $text]
  if {$count != [llength $markers]} {
    error "$file: [llength $markers] of $count markers read"
  }
  return $markers
}

# The signal nets that a marker's sources name
proc marker_nets {sources} {
  set nets {}
  foreach {all name} [regexp -all -inline {(?:^|\s)net:(\S+)} $sources] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "no net $name of a router marker"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# 3. A net that the ECO's route left against an obstruction is routed again
# with a keepout along that side of the obstruction, 0.4 um wide, for as
# long as this route runs; so is every other net with a guide on that layer
# in the keepout. The router keeps 32 nm from an obstruction and its check
# asks 72 nm, the spacing of a wide shape. In run pag-15 a repeater's net
# reached its M7 track in the channel beside u_bank0 by an M6 jog 37 nm
# from the M6 reserved past the bank's edge, and the ECO's 60 rounds left
# that miss; a trial keepout 12 um long moved it to just past its end.
#
# A marker between nets alone (a short or a spacing miss between two
# wires, with no obstruction among its sources) has its signal nets
# routed again.
set tech [ord::get_db_tech]
set keepouts {}
foreach marker [read_markers $route_markers] {
  lassign $marker kind sources x1 y1 x2 y2 layer_name
  if {![string match *obstruction* $sources]} {
    foreach net [marker_nets $sources] {
      puts "Routing [$net getName] again, a net of the $kind marker at $x1 $y1 on $layer_name"
      dict set touched [$net getName] $net
    }
    continue
  }
  set layer [$tech findLayer $layer_name]
  set mx1 [dbu $x1]
  set my1 [dbu $y1]
  set mx2 [dbu $x2]
  set my2 [dbu $y2]
  set near [dbu 0.1]
  set width [dbu 0.4]
  set box ""
  foreach obstruction [$block getObstructions] {
    set o [$obstruction getBBox]
    if {[$o getTechLayer] ne $layer} {
      continue
    }
    if {abs($mx1 - [$o xMax]) <= $near && $my2 >= [$o yMin] && $my1 <= [$o yMax]} {
      set box [list [$o xMax] [$o yMin] [expr {[$o xMax] + $width}] [$o yMax]]
    } elseif {abs($mx2 - [$o xMin]) <= $near && $my2 >= [$o yMin] && $my1 <= [$o yMax]} {
      set box [list [expr {[$o xMin] - $width}] [$o yMin] [$o xMin] [$o yMax]]
    } elseif {abs($my1 - [$o yMax]) <= $near && $mx2 >= [$o xMin] && $mx1 <= [$o xMax]} {
      set box [list [$o xMin] [$o yMax] [$o xMax] [expr {[$o yMax] + $width}]]
    } elseif {abs($my2 - [$o yMin]) <= $near && $mx2 >= [$o xMin] && $mx1 <= [$o xMax]} {
      set box [list [$o xMin] [expr {[$o yMin] - $width}] [$o xMax] [$o yMin]]
    }
  }
  if {$box eq ""} {
    error "no obstruction on $layer_name beside the marker at $x1 $y1"
  }
  lappend keepouts [odb::dbObstruction_create $block $layer {*}$box]
  puts "Keepout on $layer_name at $box for: $sources"
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      if {[$guide getLayer] eq $layer && [$guide_box xMax] >= [lindex $box 0] && [$guide_box xMin] <= [lindex $box 2] &&
          [$guide_box yMax] >= [lindex $box 1] && [$guide_box yMin] <= [lindex $box 3]} {
        dict set touched [$net getName] $net
        break
      }
    }
  }
}
puts "Routing [dict size $touched] nets again"
file delete $out/reports/patch_congestion.rpt
global_route -end_incremental -congestion_report_file $out/reports/patch_congestion.rpt
# The incremental global route takes the wires off every net whose cells
# it saw change. In run pag-19's first patch the budget sizing ran inside
# it, and its trials (each taken back) left 16 nets without a wire that,
# not being touched, lost their guides below: the route left nets
# unrouted. Every signal net without a wire is routed again.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [dict exists $touched [$net getName]] ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  dict set touched [$net getName] $net
  incr unwired
}
puts "$unwired more nets without a wire after the incremental global route, routed again: [dict size $touched] in all"

# The nets that an earlier session's stop listed (see the route below) are
# routed again as well, with their guides from the database
set again_file [expr {[info exists ::env(PATCH_AGAIN_FILE)] ? $::env(PATCH_AGAIN_FILE) : ""}]
set again [dict create]
if {$again_file ne "" && [file exists $again_file]} {
  set file [open $again_file]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in $again_file"
    }
    dict set again $name 1
    dict set touched $name $net
  }
  close $file
}
set again_read [dict size $again]
puts "$again_read nets of an earlier session's stop routed again: [dict size $touched] in all"
if {[dict size $touched] == 0} {
  # Nothing to patch: the stage passes the database on as it is
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  close [open $route_report w]
  save_stage $to
  exit
}

# Each touched net's guides, as the area to check after the route
set areas [dict create]
dict for {name net} $touched {
  set area {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {$area eq ""} {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $area x1 y1 x2 y2
      set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
  if {$area ne ""} {
    dict set areas $name $area
  }
}

# Route in detail. Only the touched nets keep guides: the router keeps the
# wires of a net that has none. On run pag-15's layout the first two
# rounds took 15 and 18 minutes at 12 threads and later ones under two,
# and after five rounds one of the router's six markers stood on a check
# grid of any offset (an M4 spacing miss to VSS in the hub); the rounds
# after the fifth work on such stubborn markers alone.
set route_rounds 12
set rules [dict create]
set kept_guides [dict create]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    set saved {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
      odb::dbGuide_destroy $guide
    }
    dict set kept_guides [$net getName] $saved
    # The router reads a kept clock wire against its rule's double spacing
    # and lists it beside the supply rails on M1 and M2 (164 and 478
    # markers in the trial), though its route had met that rule: the kept
    # nets lose their rules for this route and get them back after it.
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
}
puts "[dict size $rules] kept nets without their rules for the route"

# Stop before the route where a net to route has no guides, which the
# router would leave unrouted
set unguided {}
dict for {name net} $touched {
  if {[llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "[llength $unguided] nets to route have no guides: [lrange $unguided 0 9]"
}
# The router can stop on a pin without an access point (DRT-1231), as in
# run pag-18 (the SE pin of a capture register of bank 2, after 1.4
# minutes) and run pag-20 (the SE pin of g_bank[0].u_capture.cm_bytes[54]).
# It can also end its rounds with markers between nets alone (no
# obstruction among their sources). Either stops the stage; markers against
# an obstruction (the keepouts and guard strips of this route, and the
# reserves over the banks) are counted in the summary and judged by
# sign-off.
#
# A route again in the same session is not taken: in run pag-20 each one
# began with the stopped attempt's markers (226, then 906), which were not
# wires of the nets it routed, and in run pag_bank-20 one ended with the
# same 38 markers between nets that the first route had left. Instead the
# stop writes the nets to route again to PATCH_AGAIN_FILE, where
# flow/lib/patch_sessions.sh sets it, and that script runs the stage again
# in a fresh session, which routes them from its first route on (they are
# read after the incremental global route above). At a pin without an
# access point they are the signal nets of that cell and of its neighbours
# within 0.5 um, in its row and the rows above and below, whose kept wires
# may block the pin; at a marker between nets, its signal nets.
# PATCH_FIRST_ROUTE_ROUNDS gives the route fewer rounds, which serves only
# to see the stop act on a bad input (the script passes it to the first
# session alone).
proc write_again {nets} {
  global again again_file
  foreach net $nets {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set again [$net getName] 1
    }
  }
  if {$again_file eq ""} {
    return
  }
  set file [open $again_file.tmp w]
  foreach name [lsort [dict keys $again]] {
    puts $file $name
  }
  close $file
  file rename -force $again_file.tmp $again_file
  puts "[dict size $again] nets to route again in a fresh session, in $again_file"
}
set rounds [expr {[info exists ::env(PATCH_FIRST_ROUTE_ROUNDS)] ? $::env(PATCH_FIRST_ROUTE_ROUNDS) : $route_rounds}]
set guards [add_obstruction_guards M6]
set route_log $out/reports/${prefix}_route_log.txt
file delete $route_report
# tee takes its command as it stands, with no substitution: the values go
# in here
set command [list detailed_route -droute_end_iter $rounds -output_drc $route_report -verbose 1]
if {[catch {tee -file $route_log $command} message]} {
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
  if {$message eq "DRT-1231" && [llength $cells] > 0} {
    set nets {}
    foreach inst [lsort -unique [concat $cells [cells_beside $cells [dbu 0.5]]]] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    write_again $nets
    set names {}
    foreach inst $cells {
      lappend names [$inst getName]
    }
    error "the patch's detailed route stopped on a pin without an access point, of [join $names {, }]"
  }
  error "the patch's detailed route stopped: $message"
}
if {![file exists $route_report]} {
  error "the patch's detailed route wrote no report $route_report"
}
set between {}
foreach marker [read_markers $route_report] {
  if {![string match *obstruction* [lindex $marker 1]]} {
    lappend between $marker
  }
}
puts "Patch route: [llength $between] markers between nets"
if {[llength $between] > 0} {
  set nets {}
  set lines {}
  foreach marker $between {
    lassign $marker kind sources x1 y1 x2 y2 layer_name
    lappend nets {*}[marker_nets $sources]
    if {[llength $lines] < 10} {
      lappend lines "$kind on $layer_name at $x1 $y1: $sources"
    }
  }
  write_again $nets
  save_stage ${to}_markers
  error "the patch's detailed route left [llength $between] markers between nets (database ${to}_markers): [join $lines {; }]"
}
remove_obstruction_guards $guards

# Read the incremental route as any route: the global route's overflow,
# as its congestion report lists it, and the detailed route's markers
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}
set overflow [count_markers $out/reports/patch_congestion.rpt]
set markers [count_markers $route_report]
set summary [open $out/reports/patch_route.txt w]
puts $summary "incremental global route: $overflow congested grid cells"
puts $summary "detailed route: $markers router markers, none between nets alone, with $again_read nets of an earlier session's stop"
close $summary
puts "Patch route: $overflow congested grid cells, $markers router markers, with $again_read nets of an earlier session's stop"
if {$overflow > 0} {
  error "the incremental global route left $overflow congested grid cells"
}
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# Give the kept nets their guides back. A second round routes the
# neighbours of its changed cells again, and their guides come only from
# here, since the incremental global route sees no change on them: the
# first try of the bank's second round left 6 such nets unrouted.
dict for {name saved} $kept_guides {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] > 0} {
    continue
  }
  foreach guide $saved {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
}
if {![design_is_routed]} {
  design_is_routed -verbose
  error "nets are left unrouted"
}
save_stage $to

# The router's check around each net that was routed again, on a grid of
# 2 um, for the log (sign-off's routing check judges the layout). In the
# first trial one of these checks stopped the session after the save.
set grid [$block getGCellGrid]
set die [$block getDieArea]
set pitch [dbu 2.0]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $pitch}] $pitch
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $pitch}] $pitch
set count 0
set unchecked 0
dict for {name area} $areas {
  lassign $area x1 y1 x2 y2
  incr count
  if {[catch {
    drt::check_drc -box [list [expr {$x1 - [dbu 1.0]}] [expr {$y1 - [dbu 1.0]}] [expr {$x2 + [dbu 1.0]}] [expr {$y2 + [dbu 1.0]}]] \
      -output_file $out/reports/patch_check_$count.rpt -marker_name patch_check_$count
    set markers [[$block findMarkerCategory patch_check_$count] getMarkerCount]
  } message]} {
    puts "Router check around $name not run: $message"
    incr unchecked
    continue
  }
  puts "Router check around $name: $markers markers"
}
puts "Router check: $unchecked of $count areas not checked"
