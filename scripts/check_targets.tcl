# Database figures for the target check

source flow/lib/stage.tcl

set task $::env(TASK)
set corner [string tolower $::env(CORNER)]
load_libraries $corner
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

# Measure the port budgets of each bank instance with ideal clocks
# Ideal clocks count both ends from the edge at the registers, as the
# budgets do. The clock arrival difference between hub and banks is judged
# by the clock figures.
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
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pag_bank"} {
      continue
    }
    set name [$inst getName]
    set req_worst -1e9
    set req_least 1e9
    set req_pin ""
    set req_count 0
    set rsp_worst -1e9
    set rsp_least 1e9
    set rsp_pin ""
    set rsp_count 0
    set unconstrained 0
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      if {[string match req_* $port]} {
        set pin [get_pins $name/$port]
        set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        if {abs($late) > 1e6} {
          incr unconstrained
          continue
        }
        incr req_count
        if {$late > $req_worst} {
          set req_worst $late
          set req_pin $port
        }
        set req_least [expr {min($req_least, $early)}]
      } elseif {[string match rsp_* $port]} {
        set pin [get_pins $name/$port]
        set outside -1e9
        set outside_early 1e9
        foreach edge {rise fall} {
          set slack [get_property $pin slack_max_$edge]
          set arrival [get_property $pin arrival_max_$edge]
          if {abs($slack) < 1e6 && abs($arrival) < 1e6} {
            set outside [expr {max($outside, $period - $setup_uncertainty - $arrival - $slack)}]
          }
          set slack [get_property $pin slack_min_$edge]
          set arrival [get_property $pin arrival_min_$edge]
          if {abs($slack) < 1e6 && abs($arrival) < 1e6} {
            set outside_early [expr {min($outside_early, $hold_uncertainty - $arrival + $slack)}]
          }
        }
        if {$outside < -1e8} {
          incr unconstrained
          continue
        }
        incr rsp_count
        if {$outside > $rsp_worst} {
          set rsp_worst $outside
          set rsp_pin $port
        }
        set rsp_least [expr {min($rsp_least, $outside_early)}]
      }
    }
    result port [format "instance=%s req_pins=%d req_worst_ps=%.1f req_worst_pin=%s req_least_ps=%.1f rsp_pins=%d rsp_worst_ps=%.1f rsp_worst_pin=%s rsp_least_ps=%.1f unconstrained=%d" \
      $name $req_count $req_worst $req_pin $req_least $rsp_count $rsp_worst $rsp_pin $rsp_least $unconstrained]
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
