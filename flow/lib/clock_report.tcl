# Clock insertion delay, skew and pin slew at one corner, on placement
# estimates, or on extracted wires where SPEF names a parasitics file

source flow/lib/stage.tcl
source flow/$::env(LEVEL)/clock.tcl

set corner $::env(CORNER)
load_libraries $corner
load_stage $::env(STAGE)
timing_setup
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(SPEF)
  set wires "extracted parasitics"
  set report_name clock_$::env(STAGE)_$corner.txt
} elseif {$::env(STAGE) eq "global_route"} {
  estimate_parasitics -global_routing
  set wires "global route parasitics"
  set report_name clock_$::env(STAGE)_$corner.txt
} else {
  estimate_parasitics -placement
  set wires "placement parasitics"
  set report_name clock_$corner.txt
}

# Sort the clock pins into free and gated registers, clock gates and macros
set block [ord::get_db_block]
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
set groups [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* $master_name]} {
      continue
    }
    if {[$master isBlock]} {
      set group macros
    } elseif {[string match ICG* $master_name]} {
      set group "clock gates"
    } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
      set group "dummy loads"
    } elseif {[clock_port $inst] ne $clock_port} {
      set group "registers on [clock_port $inst]"
    } elseif {[source_net $net] eq $clock_net} {
      set group "free registers"
    } else {
      set group "gated registers"
      foreach gate_pin [[source_net $net] getITerms] {
        if {[$gate_pin isOutputSignal]} {
          dict lappend gates [[$gate_pin getInst] getName] [get_pins "[$inst getName]/CLK"]
        }
      }
    }
    dict lappend groups $group [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}

# Write one line for each group and one for all registers
set report [open $out/reports/$report_name w]
proc note {text} {
  puts $::report $text
  puts $text
}
note "level $cfg(top), stage $::env(STAGE), corner $corner, clock $clock_port, $wires"
note [format "%-24s %6s %9s %9s %9s %9s %9s" group pins "min ps" "mean ps" "max ps" "skew ps" "slew ps"]
set registers {}
proc summary {name pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  set slews [lmap pin $pins {get_property $pin slew_max_rise}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  note [format "%-24s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $name [llength $pins] $low \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}] \
    [tcl::mathfunc::max {*}$slews]]
}
set other_clocks [lsearch -all -inline [dict keys $groups] "registers on *"]
foreach group [concat {"free registers" "gated registers" "clock gates" macros "dummy loads"} $other_clocks] {
  if {[dict exists $groups $group]} {
    summary $group [dict get $groups $group]
  }
}
foreach group {"free registers" "gated registers"} {
  if {[dict exists $groups $group]} {
    lappend registers {*}[dict get $groups $group]
  }
}
summary registers $registers

# One line for each clock gate of at least cfg(clock_report_gate_size)
# registers, latest first
set size [expr {[info exists cfg(clock_report_gate_size)] ? $cfg(clock_report_gate_size) : 20}]
set rows {}
dict for {gate pins} $gates {
  if {[llength $pins] >= $size} {
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    lappend rows [list $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}
foreach row [lsort -real -decreasing -index 1 $rows] {
  summary "gate [lindex $row 0]" [dict get $gates [lindex $row 0]]
}

# Hold the registers on port paths within cfg(port_skew_pct) of the clock
# period of their mean arrival, as sign-off does, and stop the flow where
# they are not. The exact table's gated registers lag the others on some
# layouts, and two of them stood at the ports of one.
proc port_registers {skip_ports} {
  set found [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[regsub {\[\d+\]$} [get_full_name $port] ""] ni $skip_ports} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[regsub {\[\d+\]$} [get_full_name $port] ""] ni $skip_ports} {
      lappend outputs $port
    }
  }
  # A port on a path from port to port has no instance: it is left out
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to $outputs -startpoints_only -flat]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set found [[$iterm getInst] getName] 1
    }
  }
  return $found
}
if {[info exists cfg(port_skew_pct)]} {
  set port_registers [port_registers $cfg(port_skew_skip)]
  set port_pins {}
  foreach pin $registers {
    if {[dict exists $port_registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend port_pins $pin
    }
  }
  # Each register's clock arrival is taken halfway between its early and
  # late arrival, which the derates part
  set times [lmap pin $port_pins {expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  set worst_pin ""
  set over 0
  set period [get_property [lindex [all_clocks] 0] period]
  set limit [expr {$period * $cfg(port_skew_pct) / 100.0}]
  foreach pin $port_pins time $times {
    set skew [expr {abs($time - $mean)}]
    if {$skew > $worst} {
      set worst $skew
      set worst_pin [get_full_name $pin]
    }
    if {$skew > $limit} {
      incr over
    }
  }
  note [format "port registers %d, mean %.1f ps, worst %s at %.1f ps from the mean (limit %.1f), %d over" \
    [llength $port_pins] $mean $worst_pin $worst $limit $over]
  if {$over > 0 && $extracted} {
    close $report
    error "port register skew at $corner: $over of [llength $port_pins] registers more than $limit ps from their mean"
  }
}
close $report
