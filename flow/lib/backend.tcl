# Helpers of the stages after placement

source flow/lib/stage.tcl
if {[file exists flow/$::env(LEVEL)/clock.tcl]} {
  source flow/$::env(LEVEL)/clock.tcl
}

# Read the kit and the macros with one scene for each corner
proc load_corners {corners} {
  global cfg
  set ::flow_corners $corners
  define_corners {*}$corners
  read_lef [platform_tech_lef]
  foreach lef [platform_cell_lefs $cfg(vts)] {
    read_lef $lef
  }
  foreach lef [macro_lefs $cfg(macros)] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat [platform_libs $corner $cfg(vts)] [macro_libs $cfg(macros)]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the SDC and leave the ports that repair must see free
proc read_flow_sdc {} {
  read_sdc_strict $::env(SDC_FILE)
  foreach port $::cfg(repair_free_ports) {
    unset_case_analysis [get_ports $port]
  }
  apply_hold_margins
}

# Give the repair extra hold margin only where its reason holds, on top of
# the SDC's uncertainty, and none elsewhere. Sign-off reads the SDC alone.
#  cfg(macro_hold_margin): at the memories' clock pins, since their views
#    are typical only and their write pins want 50 ps of hold
#  cfg(block_hold_margin): at hardened blocks' clock pins, the checks at
#    the blocks' input pins
#  cfg(port_hold_margin): at the level's own data ports, on the hold
#    budgets of cfg(port_budgets), since a block placed in its parent
#    reads hold across its boundary a little worse than alone
proc apply_hold_margins {} {
  global cfg
  set margins [dict create]
  foreach name {macro_hold_margin block_hold_margin port_hold_margin} {
    dict set margins $name [expr {[info exists cfg($name)] ? $cfg($name) : 0}]
  }
  set uncertainty [sdc_hold_uncertainty $::env(SDC_FILE)]
  set blocks [expr {[info exists cfg(blocks)] ? $cfg(blocks) : {}}]
  set counts [dict create macro 0 block 0 port 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set kind [expr {[$master getName] in $blocks ? "block" : "macro"}]
    set margin [dict get $margins ${kind}_hold_margin]
    if {$margin == 0} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && ([get_property $pin is_clock] || [get_property $pin is_register_clock])} {
        set_clock_uncertainty -hold [expr {$uncertainty + $margin}] $pin
        dict incr counts $kind
      }
    }
  }
  set margin [dict get $margins port_hold_margin]
  if {$margin != 0} {
    set budgets [read_port_budgets $cfg(port_budgets)]
    set reference [at_mean_arrival [get_full_name [lindex [all_clocks] 0]]]
    foreach port [get_ports *] {
      set name [regsub {\[\d+\]$} [get_full_name $port] ""]
      if {![dict exists $budgets $name]} {
        continue
      }
      lassign [dict get $budgets $name] direction budget
      if {$direction eq "input"} {
        set_input_delay {*}$reference -min [expr {$budget - $margin}] $port
      } else {
        set_output_delay {*}$reference -min [expr {$budget - $margin}] $port
      }
      dict incr counts port
    }
  }
  puts "Hold margins for repair: [dict get $counts macro] macro clock pins at\
    [dict get $margins macro_hold_margin] ps, [dict get $counts block] block clock pins at\
    [dict get $margins block_hold_margin] ps, [dict get $counts port] ports at\
    [dict get $margins port_hold_margin] ps"
}

# The hold uncertainty of the SDC's clocks, which must all agree
proc sdc_hold_uncertainty {file} {
  set sdc [open $file]
  set text [read $sdc]
  close $sdc
  set values [lsort -unique [lmap {match value} \
    [regexp -all -inline {set_clock_uncertainty\s+-hold\s+([\d.]+)} $text] {set value}]]
  if {[llength $values] != 1} {
    error "expected one hold uncertainty in $file, found [llength $values]: $values"
  }
  return [lindex $values 0]
}

# Port, direction, func hold budget and func setup budget of each data
# port in a budgets file. A bus's bits take its row, with the bit index
# stripped from the pin's name.
proc read_port_budgets {file} {
  set budgets [dict create]
  set csv [open $file]
  set header ""
  foreach line [split [read $csv] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line ","]
    if {$header eq ""} {
      set header $fields
      set port_column [lsearch -exact $header port]
      set direction_column [lsearch -exact $header direction]
      set min_column [lsearch -exact $header func_min_ps]
      set max_column [lsearch -exact $header func_max_ps]
      if {$port_column < 0 || $direction_column < 0 || $min_column < 0 || $max_column < 0} {
        error "no port, direction, func_min_ps or func_max_ps column in $file"
      }
      continue
    }
    set budget [lindex $fields $min_column]
    if {$budget ne ""} {
      dict set budgets [lindex $fields $port_column] \
        [list [lindex $fields $direction_column] $budget [lindex $fields $max_column]]
    }
  }
  close $csv
  if {[dict size $budgets] == 0} {
    error "no hold budgets in $file"
  }
  return $budgets
}

# The budgets row of a block pin's port
proc budget_port {pin_name} {
  return [regsub {\[\d+\]$} $pin_name ""]
}

proc worst_slack_at {corner delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
  if {$path_end eq ""} {
    return 0.0
  }
  return [get_property $path_end slack]
}

# Print setup and hold slack of each corner in one line each
proc report_corner_slack {title} {
  foreach corner $::flow_corners {
    puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $title $corner \
      [worst_slack_at $corner max] [worst_slack_at $corner min]]
  }
  puts [format "%s: setup TNS %.1f ps, hold TNS %.1f ps, violating endpoints %d setup, %d hold" $title \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Load a routed stage at the repair corners with its extracted wires and
# the built tree. The extraction step (ECO_STEP=extract) only writes the
# SPEF and ends the session, since extraction drops the router's patches
# from the database that the repair later writes.
proc load_extracted {stage spef} {
  if {$::env(ECO_STEP) eq "extract"} {
    load_libraries ss
    load_stage $stage
    write_extracted_spef $spef
    exit
  }
  load_corners $::cfg(repair_corners)
  load_stage $stage
  timing_setup
  # The parasitics come before the SDC, whose port delays count from the
  # register nearest the mean clock arrival when it is read
  foreach corner $::cfg(repair_corners) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_flow_sdc
  set_propagated_clock [all_clocks]
}

# Note each cell's master, for legalize_changed
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize with every placed cell that still has the master noted in
# masters locked in place, so that only new and resized cells move
proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Legalized with [llength $locked] unchanged cells locked"
}

# Cells within reach of each changed cell in its row and in the rows above
# and below, whose pins' access can change with a new neighbour
proc cells_beside {changed reach} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set neighbours {}
  foreach inst $changed {
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach row [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
      if {![dict exists $rows $row]} {
        continue
      }
      foreach other [dict get $rows $row] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach} {
          lappend neighbours $other
        }
      }
    }
  }
  return $neighbours
}

# The signal nets on some cells, as a dict by name
proc signal_nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# The pins over the slew limit, as {pin slew} pairs, from the report of
# the checks. A bank's bus pin is found by its name as printed, a
# register's pin by its name with the brackets of the register's name
# escaped: in run pag-12 the escaped name alone missed all 166 bank pins
# in the list. A port is left out.
proc slew_violators {} {
  tee -variable report {report_check_types -max_slew -violators}
  set violators {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {$pin eq ""} {
        puts "Port $name left as it is"
        continue
      }
      lappend violators [list $pin $slew]
    }
  }
  return $violators
}

# The point a distance (um) outside a block's edge nearest to one of its
# pins, in database units, where the legalizer finds a row for a buffer
proc outside_block_point {iterm distance} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
    west { set x [expr {[$box xMin] - [dbu $distance]}] }
    east { set x [expr {[$box xMax] + [dbu $distance]}] }
    south { set y [expr {[$box yMin] - [dbu $distance]}] }
    north { set y [expr {[$box yMax] + [dbu $distance]}] }
  }
  return [list $x $y]
}

# Guard strips around the wide obstructions on a layer, for the detailed
# route only. The router keeps a wire the minimum spacing (32 nm on M6)
# from an obstruction, while its check, and sign-off's, ask the spacing of
# a wide shape (72 nm): full routes of runs pag-13 and pag-15 left an M6
# jog 37 nm from the M6 reserved past a bank's edge. A strip of minimum
# width, 40 nm outside each edge, leaves no room for a wire in between and
# keeps every wire 104 nm from the obstruction. The strips stop short of
# the supply shapes on the layer by the minimum spacing, and the caller
# removes them after the route.
proc add_obstruction_guards {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set space [$layer getSpacing]
  set gap [expr {$width + 8}]
  # Supply shapes on the layer, as boxes
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set on_layer 0
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set on_layer [expr {$via ne "NULL" && $layer_name in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
        } else {
          set on_layer [expr {[[$sbox getTechLayer] getName] eq $layer_name}]
        }
        if {$on_layer} {
          lappend supplies [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set wide {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && min([$box getDX], [$box getDY]) > 2 * $width} {
      lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set guards {}
  foreach box $wide {
    lassign $box x1 y1 x2 y2
    set outer [expr {$gap + $width}]
    # West and east strips run along y, south and north strips along x
    set strips [list \
      [list y [expr {$x1 - $outer}] [expr {$x1 - $gap}] [expr {$y1 - $outer}] [expr {$y2 + $outer}]] \
      [list y [expr {$x2 + $gap}] [expr {$x2 + $outer}] [expr {$y1 - $outer}] [expr {$y2 + $outer}]] \
      [list x [expr {$y1 - $outer}] [expr {$y1 - $gap}] [expr {$x1 - $outer}] [expr {$x2 + $outer}]] \
      [list x [expr {$y2 + $gap}] [expr {$y2 + $outer}] [expr {$x1 - $outer}] [expr {$x2 + $outer}]]]
    foreach strip $strips {
      lassign $strip along low high start end
      # Cut the strip around each supply shape that comes within spacing
      set cuts {}
      foreach supply $supplies {
        lassign $supply sx1 sy1 sx2 sy2
        if {$along eq "y"} {
          set across [list $sx1 $sx2]
          set span [list $sy1 $sy2]
        } else {
          set across [list $sy1 $sy2]
          set span [list $sx1 $sx2]
        }
        if {[lindex $across 1] + $space > $low && [lindex $across 0] - $space < $high &&
            [lindex $span 1] + $space > $start && [lindex $span 0] - $space < $end} {
          lappend cuts [list [expr {[lindex $span 0] - $space}] [expr {[lindex $span 1] + $space}]]
        }
      }
      set position $start
      foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $end $end]]] {
        lassign $cut cut_start cut_end
        if {$cut_start - $position >= $width} {
          if {$along eq "y"} {
            lappend guards [odb::dbObstruction_create $block $layer $low $position $high $cut_start]
          } else {
            lappend guards [odb::dbObstruction_create $block $layer $position $low $cut_start $high]
          }
        }
        set position [expr {max($position, $cut_end)}]
      }
    }
  }
  puts "Guarded [llength $wide] wide $layer_name obstructions with [llength $guards] strips"
  return $guards
}

proc remove_obstruction_guards {guards} {
  foreach guard $guards {
    odb::dbObstruction_destroy $guard
  }
}
