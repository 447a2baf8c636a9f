# Hold buffers of one stage, by mode and by the class of the endpoints
# they feed, at one corner, on placement estimates or on the wires of the
# file that SPEF names

source flow/lib/backend.tcl

set corner $::env(CORNER)
set stage $::env(STAGE)
if {![file exists $out/$stage.odb]} {
  error "no database $out/$stage.odb for stage $stage"
}
load_libraries $corner
load_stage $stage
set block [ord::get_db_block]
set blocks [expr {[info exists cfg(blocks)] ? $cfg(blocks) : {}}]

# Hold buffers: the repair's hold<N>, and budget_hold<N> at the top
proc is_hold_buffer {inst} {
  return [regexp {^(budget_)?hold[0-9]+$} [$inst getName]]
}

# Count the cells by kind. Fill, decap and tap cells are physical only
# and are left out.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set hold_buffers {}
set hold_masters [dict create]
set tally [dict create cells 0 physical 0 registers 0 "clock gates" 0 macros 0 partitions 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] in $physical_types || [string match ENDCAP* [$master getType]]} {
    dict incr tally physical
    continue
  }
  dict incr tally cells
  if {[is_hold_buffer $inst]} {
    lappend hold_buffers $inst
    dict incr hold_masters $master_name
  }
  if {[string match SDF* $master_name]} {
    dict incr tally registers
  } elseif {[string match ICG* $master_name]} {
    dict incr tally "clock gates"
  } elseif {$master_name in $blocks} {
    dict incr tally partitions
  } elseif {[$master isBlock]} {
    dict incr tally macros
  }
}
if {[llength $hold_buffers] == 0} {
  error "stage $stage has no hold buffers: no instance is named hold followed by a digit"
}

# Time the stage with the SDC as the repair reads it and the built tree,
# on the wires of the SPEF file that SPEF names, else on placement
# estimates. The parasitics come before the SDC, whose port delays count
# from the register nearest the mean clock arrival when it is read.
timing_setup
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_flow_sdc
  set_propagated_clock [all_clocks]
  set parasitics "parasitics from [file tail $::env(SPEF)]"
} else {
  set ::clock_tree_built 0
  read_flow_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_flow_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# Return the endpoints that a hold buffer feeds, through hold buffers
# only: the load pins of other cells, and output ports
set fed [dict create]
proc fed_pins {inst} {
  global fed
  if {[dict exists $fed $inst]} {
    return [dict get $fed $inst]
  }
  dict set fed $inst {}
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [get_nets -of_objects [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
    foreach pin [sta::net_load_pins $net] {
      if {![$pin is_top_level_port]} {
        set load [[sta::sta_to_db_pin $pin] getInst]
        if {[is_hold_buffer $load]} {
          lappend pins {*}[fed_pins $load]
          continue
        }
      }
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  dict set fed $inst $pins
  return $pins
}

# Return the kind of an endpoint that a hold buffer feeds
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set master_name [$master getName]
  set pin_name [[$iterm getMTerm] getName]
  if {$master_name in $::blocks} {
    return "partition pin"
  } elseif {[$master isBlock]} {
    return "macro input"
  } elseif {[string match ICG* $master_name]} {
    return [expr {$pin_name eq "SE" ? "scan enable" : "clock gate enable"}]
  } elseif {[$master findMTerm CLK] ne "NULL" && $pin_name ne "CLK"} {
    if {$pin_name eq "SI"} {
      return "scan input"
    } elseif {$pin_name eq "SE"} {
      return "scan enable"
    }
    return "register data"
  }
  return "logic input"
}

# Return the clock gate domain of a clock pin: the first clock gate that
# drives it back through buffers and inverters, else ungated and the
# root that the walk ends at
set domains [dict create]
proc clock_domain {iterm} {
  global domains
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "ungated at no net"
  }
  if {[dict exists $domains $net]} {
    return [dict get $domains $net]
  }
  set domain ""
  foreach bterm [$net getBTerms] {
    set domain "ungated at [$bterm getName]"
  }
  if {$domain eq ""} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      set domain "ungated at no driver"
    } else {
      set master_name [[$driver getMaster] getName]
      if {[string match ICG* $master_name]} {
        set domain [$driver getName]
      } elseif {[string match BUF* $master_name] || [string match INV* $master_name]} {
        set domain [clock_domain [$driver findITerm A]]
      } else {
        set domain "ungated at [$driver getName]"
      }
    }
  }
  dict set domains $net $domain
  return $domain
}

# Return the clock pin of an instance that starts or ends a path
proc clock_pin {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# Return the worst hold path to a pin, or through it for an input of logic
proc worst_hold_path {pin through} {
  set option [expr {$through ? "-through" : "-to"}]
  set worst ""
  foreach path_end [find_timing_paths $option $pin -path_delay min -group_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Return the class and the row under it of a hold path, given the kind
# of the pin that it ends at, or an empty class with the reason
proc path_class {path_end kind} {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    return [list port ports]
  }
  set start_inst [[sta::sta_to_db_pin $start] getInst]
  if {[[$start_inst getMaster] getName] in $::blocks} {
    return [list port "partition pins"]
  }
  switch $kind {
    "output port" {
      return [list port ports]
    }
    "partition pin" {
      return [list port "partition pins"]
    }
    "macro input" {
      return [list macro ""]
    }
    "scan input" {
      return [list scan ""]
    }
    "scan enable" {
      return [list "scan enable" ""]
    }
    "register data" {
      set end_inst [[sta::sta_to_db_pin [get_property $path_end endpoint]] getInst]
      set start_clock [clock_pin $start_inst]
      if {$start_clock eq ""} {
        return [list "" "no clock pin on [$start_inst getName]"]
      }
      set from [clock_domain $start_clock]
      set to [clock_domain [clock_pin $end_inst]]
      if {$from eq $to} {
        return [list "within domain" ""]
      }
      set from_gated [expr {![string match "ungated *" $from]}]
      set to_gated [expr {![string match "ungated *" $to]}]
      if {$from_gated && $to_gated} {
        return [list "between domains" "gate to other gate"]
      } elseif {$from_gated} {
        return [list "between domains" "gated to ungated"]
      } elseif {$to_gated} {
        return [list "between domains" "ungated to gated"]
      }
      return [list "between domains" "ungated, other root"]
    }
  }
  return [list other $kind]
}

# Class each endpoint that the hold buffers feed. A port or a partition
# pin is of class port, and a scan enable pin is kept apart. Any other
# endpoint takes the startpoint of its worst hold path, and an input of
# logic the worst hold path through it.
set pin_info [dict create]
set buffers_in_front [dict create]
set unfed {}
foreach inst $hold_buffers {
  set pins [fed_pins $inst]
  if {[llength $pins] == 0} {
    lappend unfed $inst
  }
  foreach pin $pins {
    dict incr buffers_in_front $pin
  }
}
foreach pin [dict keys $buffers_in_front] {
  set kind [pin_kind $pin]
  set mode [expr {$kind eq "scan input" ? "scan_shift" : "func"}]
  set through_class ""
  set through_end ""
  if {$kind eq "output port"} {
    set class [list port ports]
  } elseif {$kind eq "partition pin"} {
    set class [list port "partition pins"]
  } elseif {$kind eq "scan enable"} {
    set class [list "scan enable" ""]
  } else {
    set path_end [worst_hold_path $pin [expr {$kind eq "logic input"}]]
    if {$path_end eq ""} {
      set class [list unresolved "no hold path [expr {$kind eq {logic input} ? {through} : {to}}] the pin"]
    } else {
      set class [path_class $path_end $kind]
      if {[lindex $class 0] eq ""} {
        set class [list unresolved [lindex $class 1]]
      } elseif {$kind eq "logic input" && [lindex $class 0] ne "port"} {
        # Class the path through an input of logic by the pin it ends at
        set end [get_property $path_end endpoint]
        set through_end [get_full_name $end]
        set through_class [path_class $path_end [pin_kind $end]]
        if {[lindex $through_class 0] eq ""} {
          set through_class [list unresolved [lindex $through_class 1]]
        }
        set class [list other "logic input"]
      }
    }
  }
  dict set pin_info $pin [list $mode {*}$class $through_class $through_end]
}

# Count each hold buffer once, in the class of the first of its
# endpoints by the order of priority, func ahead of scan_shift, and the
# rows of a class in the order of their names
set priority {port macro scan "scan enable" "between domains" "within domain" other unresolved}
set rank [dict create]
foreach class $priority {
  dict set rank $class [dict size $rank]
}
set buffer_rows [dict create]
set through_rows [dict create]
proc before {a b} {
  foreach x $a y $b {
    if {$x ne $y} {
      if {[string is integer -strict $x] && [string is integer -strict $y]} {
        return [expr {$x < $y}]
      }
      return [expr {[string compare $x $y] < 0}]
    }
  }
  return 0
}
foreach inst $hold_buffers {
  set best ""
  foreach pin [fed_pins $inst] {
    lassign [dict get $pin_info $pin] mode class row through_class
    set through_rank [expr {$through_class eq "" ? -1 : [dict get $rank [lindex $through_class 0]]}]
    set key [list [dict get $rank $class] [expr {$mode eq "func" ? 0 : 1}] $row $through_rank]
    if {$best eq "" || [before $key [lindex $best 0]]} {
      set best [list $key $mode $class $row $through_class]
    }
  }
  if {$best eq ""} {
    dict lappend buffer_rows [list func unresolved ""] $inst
    continue
  }
  lassign $best key mode class row through_class
  dict lappend buffer_rows [list $mode $class $row] $inst
  if {$through_class ne ""} {
    dict lappend through_rows $through_class $inst
  }
}

# Sum the buffers and the endpoints of each row
proc rows_matching {mode class row} {
  set matches {}
  dict for {key value} $::buffer_rows {
    lassign $key key_mode key_class key_row
    if {($mode eq "" || $mode eq $key_mode) && ($class eq "" || $class eq $key_class) &&
        ($row eq "*" || $row eq $key_row)} {
      lappend matches $key
    }
  }
  return $matches
}
proc buffer_count {mode class row} {
  set count 0
  foreach key [rows_matching $mode $class $row] {
    incr count [llength [dict get $::buffer_rows $key]]
  }
  return $count
}
proc pin_counts {mode class row} {
  set pins 0
  set in_front 0
  dict for {pin info} $::pin_info {
    lassign $info pin_mode pin_class pin_row
    if {($mode eq "" || $mode eq $pin_mode) && ($class eq "" || $class eq $pin_class) &&
        ($row eq "*" || $row eq $pin_row)} {
      incr pins
      incr in_front [dict get $::buffers_in_front $pin]
    }
  }
  return [list $pins $in_front]
}

# The buffers counted must add up to the hold buffers, and the rows of a
# class to the class
set counted 0
dict for {key insts} $buffer_rows {
  incr counted [llength $insts]
}
if {$counted != [llength $hold_buffers]} {
  error "$counted hold buffers counted in classes, [llength $hold_buffers] in the stage"
}

# Write the report
set lines {}
proc note {text} {
  lappend ::lines $text
}
proc row {mode label class row} {
  set buffers [buffer_count $mode $class $row]
  lassign [pin_counts $mode $class $row] pins in_front
  set mean -
  if {$pins > 0} {
    set mean [format %.2f [expr {double($in_front) / $pins}]]
  }
  note [format "%-10s %-24s %8d %9d %9d %6s" [expr {$mode eq "" ? "all" : $mode}] $label \
    $buffers $pins $in_front $mean]
}
set sdc_note $::env(SDC_FILE)
if {[info exists cfg(repair_free_ports)] && [llength $cfg(repair_free_ports)] > 0} {
  append sdc_note " with the case analysis on [join $cfg(repair_free_ports) {, }] lifted"
}
note "level $cfg(top), stage $stage, corner $corner, SDC $sdc_note, $parasitics"
note "Hold buffers are the instances named hold and a number, and budget_hold and a"
note "number at the top (the partitions' port budgets). Each is followed through"
note "hold buffers only, to the endpoints that it feeds: the pins of other cells, and"
note "ports. Port: an output port or a partition pin, or a hold path that starts at an"
note "input port or a partition pin. An endpoint other than a port, a partition pin or"
note "a scan enable takes the startpoint of its worst hold path at this corner, and an"
note "input of logic the worst hold path through it. A buffer that feeds endpoints of"
note "several classes counts once, in the first of: [join [lrange $priority 0 3] {, }],"
note "[join [lrange $priority 4 end] {, }]."
note "An endpoint counts in its own class."
note "Mode: scan_shift for scan inputs (SI), func for all other endpoints."
note "Domain of a register: the clock gate that its clock pin reaches back through"
note "buffers and inverters, else ungated at the root that it reaches."
note "In front: the hold buffers on the chains to each endpoint, summed over the"
note "endpoints, and their mean per endpoint."
note ""
note [format "%-10s %-24s %8s %9s %9s %6s" mode class buffers endpoints "in front" mean]
set port_rows [list "  ports" {port ports}]
if {[llength $blocks] > 0} {
  lappend port_rows "  partition pins" {port "partition pins"}
}
set rows {}
foreach {label sub} [concat {port ""} $port_rows {
    macro "" "scan enable" "" "between domains" ""
    "  gated to ungated" {"between domains" "gated to ungated"}
    "  ungated to gated" {"between domains" "ungated to gated"}
    "  gate to other gate" {"between domains" "gate to other gate"}
    "  ungated, other root" {"between domains" "ungated, other root"}
    "within domain" "" other ""
    "  clock gate enable" {other "clock gate enable"}
    "  logic input" {other "logic input"}
    unresolved "" total ""}] {
  lappend rows func $label $sub
}
foreach {label sub} [concat {port ""} $port_rows {scan "" unresolved "" total ""}] {
  lappend rows scan_shift $label $sub
}
lappend rows "" total ""
foreach {mode label sub} $rows {
  if {$sub ne ""} {
    row $mode $label {*}$sub
  } elseif {$label eq "total"} {
    row $mode $label "" *
  } else {
    row $mode $label $label *
  }
}

# Check that the classes shown add up to each mode's total, and every
# class to its rows
foreach mode {func scan_shift} classes {
    {port macro "scan enable" "between domains" "within domain" other unresolved}
    {port scan unresolved}} {
  set sum 0
  foreach class $classes {
    incr sum [buffer_count $mode $class *]
  }
  if {$sum != [buffer_count $mode "" *]} {
    error "the classes of mode $mode count $sum buffers of [buffer_count $mode {} *]"
  }
}
foreach {class subs} {port {ports "partition pins"}
    "between domains" {"gated to ungated" "ungated to gated" "gate to other gate" "ungated, other root"}
    other {"clock gate enable" "logic input"}} {
  set sum 0
  foreach sub $subs {
    incr sum [buffer_count "" $class $sub]
  }
  if {$sum != [buffer_count "" $class *]} {
    error "the rows of $class count $sum buffers of [buffer_count {} $class *]"
  }
}

# The buffers in front of logic, by the class of the worst hold path
# through the pin
note ""
note "Buffers in front of logic (other, logic input), by the worst hold path through"
note "the input, classed as above by its startpoint and endpoint:"
set through_sum 0
foreach class $priority {
  set count 0
  dict for {key insts} $through_rows {
    if {[lindex $key 0] eq $class} {
      incr count [llength $insts]
    }
  }
  incr through_sum $count
  note [format "  %-24s %8d" $class $count]
}
if {$through_sum != [buffer_count "" other "logic input"]} {
  error "$through_sum buffers in front of logic classed by their paths, [buffer_count {} other {logic input}] counted"
}

# List the first endpoints of class other and unresolved
foreach class {other unresolved} {
  set listed {}
  dict for {pin info} $pin_info {
    if {[lindex $info 1] eq $class} {
      set text [lindex $info 2]
      if {[lindex $info 4] ne ""} {
        append text ", worst hold path through it ends at [lindex $info 4]"
      }
      lappend listed [list [get_full_name $pin] $text]
    }
  }
  foreach inst $unfed {
    if {$class eq "unresolved"} {
      lappend listed [list [$inst getName] "feeds no pin"]
    }
  }
  set listed [lsort -index 0 $listed]
  note ""
  note "Endpoints of class $class: [llength $listed][expr {[llength $listed] > 10 ? ", the first 10" : ""}]"
  foreach item [lrange $listed 0 9] {
    note "  [lindex $item 0] ([lindex $item 1])"
  }
}

note ""
set cells [dict get $tally cells]
note [format "Hold buffers: %d of %d cells, %.2f %%" [llength $hold_buffers] $cells \
  [expr {100.0 * [llength $hold_buffers] / $cells}]]
note "Hold buffers by master: [join [lmap {name count} [lsort -stride 2 $hold_masters] {list $name $count}] {, }]"
note "Cells: $cells without [dict get $tally physical] fill, decap and tap cells;\
  [dict get $tally registers] registers (SDF*), [dict get $tally {clock gates}] clock gates (ICG*),\
  [dict get $tally macros] macros, [dict get $tally partitions] partitions"

set report [open $out/reports/hold_buffers_$stage.txt.tmp w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
file rename -force $out/reports/hold_buffers_$stage.txt.tmp $out/reports/hold_buffers_$stage.txt
