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
