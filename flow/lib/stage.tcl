# OpenROAD session helpers

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

set out $::env(OUT_DIR)
file mkdir $out/reports

set_thread_count $::env(THREADS)
suppress_message STA 1212

# Read the kit and the macros for one corner
proc load_libraries {corner} {
  global cfg
  read_lef [platform_tech_lef]
  foreach lef [platform_cell_lefs $cfg(vts)] {
    read_lef $lef
  }
  foreach lef [macro_lefs $cfg(macros)] {
    read_lef $lef
  }
  foreach lib [platform_libs $corner $cfg(vts)] {
    read_liberty $lib
  }
  foreach lib [macro_libs $cfg(macros)] {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_db $::out/$name.odb
}

# Write through a temporary file, so that a failed stage leaves no database
proc save_stage {name} {
  write_db $::out/$name.odb.tmp
  file rename -force $::out/$name.odb.tmp $::out/$name.odb
}

# Read an SDC and stop on any name that matches nothing
proc read_sdc_strict {file} {
  tee -variable ::sdc_log [list read_sdc $file]
  set misses {}
  foreach line [split $::sdc_log "\n"] {
    if {[regexp {STA-(0363|0364|0365|0366|0367|0368|0473|0474)|not found} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    error "[llength $misses] unmatched names in $file"
  }
}

# Wire RC, OCV derates and the macros' typical-view margin. Clock wires
# are estimated on M5, since the platform's figure for them is too high.
# Call it ahead of read_sdc, so that derates in the SDC take precedence.
proc timing_setup {{derate 1}} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  # A level may scale the signal wires' estimate per micron, where its
  # extraction read the long nets heavier than their placement estimate
  if {[info exists ::cfg(signal_wire_scale)]} {
    set scale $::cfg(signal_wire_scale)
    set corner [sta::cmd_scene]
    set r [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $corner] * 1e-6 * $scale}]]
    set c [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $corner] * 1e-6 * $scale}]]
    set_wire_rc -signal -resistance $r -capacitance $c
    puts [format "Signal wires estimated at %.5g and %.5g per um (x %s)" $r $c $scale]
  }
  if {!$derate} {
    return
  }
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind 0.95
    set_timing_derate -late $kind 1.05
  }
  foreach macro $::cfg(macros) {
    set cells [get_lib_cells */$macro]
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
  # A hardened block's view has one arc a pin, from its late paths; a level
  # may scale the early delays of its blocks' arcs for the flow's repair
  if {[info exists ::cfg(block_early_derate)]} {
    foreach block $::cfg(blocks) {
      set cells [get_lib_cells */$block]
      if {[llength $cells] == 0} {
        error "no timing view of block $block"
      }
      set_timing_derate -early -cell_delay $::cfg(block_early_derate) $cells
    }
  }
}

proc set_flow_dont_use {} {
  foreach pattern $::cfg(dont_use) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Write a level's abstract with its real shapes, not a bloated blockage over
# the whole outline. A partition drops its obstructions on its top layer
# too. There they only repeat the supply straps, which stay as pins, and the
# parent's global router takes a block's obstruction on M6 as closing M7 in
# every GCell row that it touches. The parent reserves the layer itself.
proc write_block_lef {file} {
  write_abstract_lef $file
  if {![info exists ::cfg(open_top_layer_in_abstract)]} {
    return
  }
  set top_layer [lindex [split $::cfg(route_layers) -] end]
  set lef [open $file]
  set lines [split [read -nonewline $lef] "\n"]
  close $lef
  set kept {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set layer ""
    }
    if {$in_obs} {
      regexp {^\s*LAYER\s+(\S+)} $line -> layer
    }
    if {$in_obs && $layer eq $top_layer} {
      continue
    }
    lappend kept $line
  }
  set lef [open $file w]
  puts $lef [join $kept "\n"]
  close $lef
  puts "Dropped [expr {[llength $lines] - [llength $kept]}] lines of $top_layer obstructions"
}

# Return the port that clocks a register, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no clock port reaches [$inst getName]"
    }
    set master_name [[$driver getMaster] getName]
    if {[string match BUF* $master_name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      error "[$inst getName] is clocked through $master_name"
    }
  }
}

# Return the net that a pin reaches back through buffers
proc source_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Mirror cells about their y axis where that shortens their nets. This
# stands in for optimize_mirroring, which visits nets of equal length in
# the order of their addresses in memory: its result changed with the
# size of the process environment, so that two builds of one commit parted
# at the clock tree stage.
proc mirror_cells {{max_pins 100}} {
  set block [ord::get_db_block]

  # Rank the nets by length, then by name
  set ranked {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [llength [$net getITerms]] > $max_pins} {
      continue
    }
    set box [$net getTermBBox]
    lappend ranked [list [expr {[$box dx] + [$box dy]}] [$net getName] $net]
  }
  set ranked [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]]

  # Take the cells with a pin on a net's bounding box
  set seen [dict create]
  set candidates {}
  foreach entry $ranked {
    set net [lindex $entry 2]
    set box [$net getTermBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $seen $inst] || [$inst isFixed] || ![[$inst getMaster] isCore]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax])} {
        dict set seen $inst 1
        lappend candidates $inst
      }
    }
  }

  # Flip each in turn, and keep a flip that shortens its nets
  set flipped {R0 MY MY R0 MX R180 R180 MX}
  set mirrored 0
  set gained 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
          && [llength [$net getITerms]] <= $max_pins} {
        lappend nets $net
      }
    }
    set before 0
    foreach net $nets {
      set box [$net getTermBBox]
      incr before [expr {[$box dx] + [$box dy]}]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flipped $orient]
    set after 0
    foreach net $nets {
      set box [$net getTermBBox]
      incr after [expr {[$box dx] + [$box dy]}]
    }
    if {$after >= $before} {
      $inst setLocationOrient $orient
    } else {
      incr mirrored
      incr gained [expr {$before - $after}]
    }
  }
  puts [format "Mirrored %d of %d cells, %.1f um shorter" $mirrored [llength $candidates] \
    [expr {double($gained) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

# Extract the loaded layout's wires into a SPEF file. Write the database
# first, since extraction drops the router's patches from it.
proc write_extracted_spef {file} {
  source $::platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
}
