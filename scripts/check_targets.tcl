# Database figures for the target check

source flow/lib/stage.tcl

# The corner's cells, the sequential ones mended into folder as sign-off
# reads them. Drop the condition of each clock gate's falling-only arc,
# because OpenSTA otherwise turns off the gate's rising arc wherever the
# condition holds: with scan_en at 1 no clock would pass an open gate.
proc mended_libs {corner vts folder} {
  set libs {}
  foreach lib [platform_libs $corner $vts] {
    if {![string match *_SEQ_* [file tail $lib]]} {
      lappend libs $lib
      continue
    }
    set mended $folder/[regsub {\.gz$} [file tail $lib] {}]
    if {![file exists $mended]} {
      set channel [open $lib rb]
      if {[string match *.gz $lib]} {
        zlib push gunzip $channel
      }
      set text [read $channel]
      close $channel
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      # A kit without the arc would time as before, unnoticed
      if {$count == 0} {
        error "no clock gate arc to mend in $lib"
      }
      # Write through a file of this process only, since the ECO stage runs
      # two sessions on one folder side by side
      file mkdir $folder
      set channel [open $mended.[pid].tmp wb]
      puts -nonewline $channel $text
      close $channel
      file rename -force $mended.[pid].tmp $mended
      puts "Mended $count clock gate arcs of [file tail $lib] into $mended"
    }
    lappend libs $mended
  }
  return $libs
}

# Read the kit and the macros for one corner as load_libraries does, but
# the sequential cells mended
proc load_mended_libraries {corner folder} {
  global cfg
  read_lef [platform_tech_lef]
  foreach lef [platform_cell_lefs $cfg(vts)] {
    read_lef $lef
  }
  foreach lef [macro_lefs $cfg(macros)] {
    read_lef $lef
  }
  foreach lib [mended_libs $corner $cfg(vts) $folder] {
    read_liberty $lib
  }
  foreach lib [macro_libs $cfg(macros)] {
    read_liberty $lib
  }
}

set task $::env(TASK)
set corner [string tolower $::env(CORNER)]
load_mended_libraries $corner $::env(OUT_DIR)/kit
read_db $::env(DESIGN)
set block [ord::get_db_block]

proc result {name args} {
  puts "TARGET $name [join $args { }]"
}

proc area_um2 {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Read the constraints and the parasitics of the stage
proc load_timing {} {
  timing_setup
  # The parasitics come before the SDC, whose port delays count from the
  # register nearest the mean clock arrival when it is read. Estimated
  # parasitics need the clocks defined first, or the clock nets are timed
  # as signal nets: the SDC is then read once without the built tree and
  # once with it.
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    set ::clock_tree_built 0
    read_sdc_strict $::env(SDC_FILE)
    estimate_parasitics -placement
  }
  set ::clock_tree_built $::env(PROPAGATED)
  read_sdc_strict $::env(SDC_FILE)
  if {$::env(PROPAGATED)} {
    set_propagated_clock [all_clocks]
  }
  if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
    estimate_parasitics -placement
  }

  # Time the design before reading pin properties, which crash on a graph not yet built
  report_worst_slack -max -digits 1
}

# Sum cells, taps and macros over the core, without fill
if {$task eq "utilization"} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set used [expr {$used + [area_um2 $master]}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  result utilization [format "percent=%.2f used_um2=%.1f core_um2=%.1f" [expr {100.0 * $used / $core_area}] $used $core_area]
}

# List each pin's edge, layer and place along the edge
if {$task eq "floorplan"} {
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      result pin "name=[$bterm getName] edge=none layer=none along=0"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set edge inside
    if {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    }
    set along [expr {$edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    result pin "name=[$bterm getName] edge=$edge layer=[[$box getTechLayer] getName] along=$along"
  }

  # List the bank outlines for the channels
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pag_bank"} {
      set box [$inst getBBox]
      result bank [format "name=%s x0=%.3f y0=%.3f x1=%.3f y1=%.3f" [$inst getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Map each pin and port that a false path names to its checks
# Read the SDC back as the tool holds it, so that every wildcard and
# list of the file comes out as single names.
proc false_path_names {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set names [dict create]
  foreach command [split $text "\n"] {
    if {![regexp {^\s*set_false_path\M(.*)$} $command -> options]} {
      continue
    }
    set checks {}
    if {[regexp {\s-setup\M} $options]} {
      lappend checks setup
    }
    if {[regexp {\s-hold\M} $options]} {
      lappend checks hold
    }
    if {$checks eq {}} {
      set checks {setup hold}
    }
    foreach {-> braced bare} [regexp -all -inline {get_(?:pins|ports)\s+(?:\{([^\}]*)\}|([^\s\]]+))} $options] {
      foreach name [concat $braced $bare] {
        foreach check $checks {
          if {![dict exists $names $name] || $check ni [dict get $names $name]} {
            dict lappend names $name $check
          }
        }
      }
    }
  }
  return $names
}

# Name the tie cell that drives a pin's net, or none
proc tie_cell {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return none
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[regexp {^TIE(HI|LO)} $master]} {
      return $master
    }
  }
  return none
}

# Measure every signal pin of each bank instance with ideal clocks
# Ideal clocks count both ends from the edge at the registers, as the
# budgets do. The clock arrival difference between hub and banks is judged
# by the clock figures. An input's figures are its latest and earliest
# arrival. An output's are the time to its capture register, the period
# less the setup uncertainty and the required time, and the earliest such
# time less the hold time. A figure that no path gives is none.
if {$task eq "ports"} {
  load_timing
  set period [get_property [get_clocks clk] period]
  set sdc [open $::env(SDC_FILE)]
  set text [read $sdc]
  close $sdc
  if {![regexp {set_clock_uncertainty\s+-setup\s+([\d.]+)\s+\[get_clocks clk\]} $text -> setup_uncertainty]
      || ![regexp {set_clock_uncertainty\s+-hold\s+([\d.]+)\s+\[get_clocks clk\]} $text -> hold_uncertainty]} {
    error "no setup or hold uncertainty for clk in $::env(SDC_FILE)"
  }
  result session [format "period_ps=%.1f setup_uncertainty_ps=%s hold_uncertainty_ps=%s" $period $setup_uncertainty $hold_uncertainty]

  # Read the false paths back from the tool
  set written $::env(OUT_DIR)/[file rootname [file tail $::env(SDC_FILE)]]_$corner.sdc
  write_sdc $written
  set false_paths [false_path_names $written]
  puts "False paths of $::env(SDC_FILE) name [dict size $false_paths] pins and ports, see $written"

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pag_bank"} {
      continue
    }
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set port [$mterm getName]
      set pin [get_pins $name/$port]
      set direction [get_property $pin direction]
      set late -1e9
      set early 1e9

      # Take the input's arrivals
      if {$direction eq "input"} {
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_max_$edge]
          if {[finite $arrival]} {
            set late [expr {max($late, $arrival)}]
          }
          set arrival [get_property $pin arrival_min_$edge]
          if {[finite $arrival]} {
            set early [expr {min($early, $arrival)}]
          }
        }

      # Take the output's time to its capture register
      } else {
        foreach edge {rise fall} {
          set slack [get_property $pin slack_max_$edge]
          set arrival [get_property $pin arrival_max_$edge]
          if {[finite $slack] && [finite $arrival]} {
            set late [expr {max($late, $period - $setup_uncertainty - $arrival - $slack)}]
          }
          set slack [get_property $pin slack_min_$edge]
          set arrival [get_property $pin arrival_min_$edge]
          if {[finite $slack] && [finite $arrival]} {
            set early [expr {min($early, $hold_uncertainty - $arrival + $slack)}]
          }
        }
      }

      # Name the constant on an untimed pin, such as a tie cell's
      if {[catch {sta::pin_sim_logic_value $pin} logic]} {
        set logic unknown
      }
      set tie [tie_cell $pin]

      # Name the checks that a false path of the SDC sets on the pin
      set false none
      if {[dict exists $false_paths $name/$port]} {
        set false [join [dict get $false_paths $name/$port] ,]
      }
      set setup [expr {$late > -1e8 ? [format %.1f $late] : "none"}]
      set hold [expr {$early < 1e8 ? [format %.1f $early] : "none"}]
      result bank_pin "instance=$name name=$port direction=$direction setup_ps=$setup hold_ps=$hold logic=$logic tie=$tie false=$false"
    }
  }
}

# Measure clock arrival at registers, macros and bank clock pins
if {$task eq "clock"} {
  load_timing
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^(DFF|SDF)} $master_name]} {
      dict lappend groups registers [get_pins [$inst getName]/CLK]
    } elseif {$master_name eq "pag_bank"} {
      result bank_clock [format "instance=%s arrival_ps=%.1f" [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
    } elseif {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
          dict lappend groups macros [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  dict for {group pins} $groups {
    set times {}
    set unclocked 0
    foreach pin $pins {
      set time [get_property $pin arrival_max_rise]
      if {![string is double -strict $time] || abs($time) > 1e6} {
        incr unclocked
      } else {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      result clock "group=$group pins=[llength $pins] unclocked=$unclocked"
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    result clock [format "group=%s pins=%d unclocked=%d min_ps=%.1f mean_ps=%.1f max_ps=%.1f skew_ps=%.1f" $group \
      [llength $pins] $unclocked $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
  }
}
