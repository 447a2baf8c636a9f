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
