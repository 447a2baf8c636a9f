# Boundary pins of a routed level whose Liberty figures pass through a
# macro pin, at one corner, in OpenSTA (sta -exit this file).
#
# A data pin is listed when its worst setup or hold path passes through a
# macro pin. A clock pin is listed when the earliest or the latest clock
# tree path that its insertion arcs come from ends at a macro clock pin.
# Pins of hardened blocks count as macro pins where the block's own
# list names them (BLOCK_PINS).
#
# The level's timing view is written with the SDC's derates and port
# delays set aside, so the paths are ranked here without derates too.
#
# Environment:
#   LEVEL      pag or pag_bank
#   CORNER     ss, tt or ff
#   NETLIST    the level's routed netlist
#   SPEF       the level's extracted parasitics at this corner
#   SDC        the SDC that the level's timing views were written with
#   BLOCK_LIBS Liberty files of hardened blocks at this corner (may be empty)
#   BLOCK_PINS file of "master/pin kind" lines, kind one of setup, hold,
#              clock_min, clock_max: block pins whose figure of that kind
#              passes through a macro (may be empty)
#
# Output lines:
#   SRAMPIN name=N direction=D kind=K value=V via=P
#     one for each boundary pin and kind (setup, hold for data pins;
#     clock_min, clock_max for clock pins); V is the worst slack in ps, or
#     the clock latency in ps for the clock kinds, or none where there is
#     no such path; P is the first macro pin or listed block pin on the
#     path, else -
#   SRAMREACH side=max|min inputs_to_macros=N macros_to_outputs=M
#     data paths of any slack between boundary pins and macro data pins
#   SRAMSELFTEST via=P
#     a path to a macro input, to show that macro pins are recognised
#   SRAMMACROS masters=A,B instances=N
#     the level's macros, from its setup.tcl
#   SRAMPATHS DONE pins=N

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

set corner $::env(CORNER)
suppress_msg 1212

# The kit's cells and macros at this corner, then the blocks' views
foreach lib [platform_libs $corner $cfg(vts)] {
  read_liberty $lib
}
set kit_macro_libs [expr {[info commands kit_macro_libs] ne "" ? [kit_macro_libs $cfg(macros)] : [macro_libs $cfg(macros)]}]
foreach lib $kit_macro_libs {
  read_liberty $lib
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $cfg(top)

# Parasitics before the SDC, since its port delays count from the register
# nearest the mean clock arrival when it is read
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::views_without_clock_driver 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "With the SDC's derates:"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
unset_timing_derate
puts "Without derates, as the timing view is written:"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Block pins that pass through a macro, as master/pin kind
set block_pins [dict create]
if {$::env(BLOCK_PINS) ne ""} {
  set source [open $::env(BLOCK_PINS)]
  foreach line [split [read $source] "\n"] {
    if {[llength $line] == 2} {
      dict set block_pins [lindex $line 0] [lindex $line 1] 1
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in $::env(BLOCK_PINS): $line"
    }
  }
  close $source
}

proc is_macro_pin {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return 0
  }
  return [expr {[get_name [$inst cell]] in $::cfg(macros)}]
}

# A block's data pin whose setup or hold figure passes through a macro. A
# block's clock pin is on the launch path of the block's outputs, but those
# paths take the block's clock to output arcs, not its clock tree arcs.
proc is_listed_block_pin {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return 0
  }
  set key [get_name [$inst cell]]/[get_name [$pin port]]
  return [expr {[dict exists $::block_pins $key setup] || [dict exists $::block_pins $key hold]}]
}

# The first pin on the path, from its start, that is a macro pin or a
# listed block pin, else -
proc macro_pin {path} {
  foreach pin [lreverse [$path pins]] {
    if {[is_macro_pin $pin] || [is_listed_block_pin $pin]} {
      return [get_full_name $pin]
    }
  }
  return -
}

# Worst path of one side from an input or to an output: slack in ps and
# the macro pin that it passes
proc worst {port side} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set best ""
  foreach end $ends {
    if {$best eq "" || [$end slack] < [$best slack]} {
      set best $end
    }
  }
  if {$best eq ""} {
    return {none -}
  }
  return [list [format "%.2f" [expr {[$best slack] * 1e12}]] [macro_pin [$best path]]]
}

# Earliest and latest clock tree path of a clock, with the internal
# latency of blocks, as report_clock_latency lists them
proc tree_ends {clock} {
  sta::redirect_string_begin
  set code [catch {report_clock_latency -clock $clock -include_internal_latency -digits 2} result options]
  set text [sta::redirect_string_end]
  if {$code} {
    return -options $options $result
  }
  set ends [dict create]
  foreach line [split $text "\n"] {
    set at [string first "network latency " $line]
    if {$at < 0} {
      continue
    }
    set pin_name [string trim [string range $line [expr {$at + 16}] end]]
    set min_field [string trim [string range $line 0 6]]
    set max_field [string trim [string range $line 7 [expr {$at - 1}]]]
    if {$min_field ne "" && [string is double -strict $min_field]} {
      set kind clock_min
      set value $min_field
    } elseif {$max_field ne "" && [string is double -strict $max_field]} {
      set kind clock_max
      set value $max_field
    } else {
      error "unparsed latency line: $line"
    }
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      error "no single pin $pin_name in the latency report"
    }
    set via -
    if {[is_macro_pin $pin]} {
      set via $pin_name
    } else {
      set inst [$pin instance]
      set key [get_name [$inst cell]]/[get_name [$pin port]]
      if {[dict exists $::block_pins $key $kind]} {
        set via $pin_name
      }
    }
    # The view has a figure for each edge: keep the extreme over the
    # edges, and the macro pin where any edge's path ends at one
    if {![dict exists $ends $kind]} {
      dict set ends $kind [list $value $via]
      continue
    }
    lassign [dict get $ends $kind] kept kept_via
    if {($kind eq "clock_min" && $value < $kept) || ($kind eq "clock_max" && $value > $kept)} {
      set kept $value
    }
    if {$kept_via eq "-"} {
      set kept_via $via
    }
    dict set ends $kind [list $kept $kept_via]
  }
  foreach kind {clock_min clock_max} {
    if {![dict exists $ends $kind]} {
      error "no $kind path of clock [get_property $clock name] in the latency report"
    }
  }
  return $ends
}

set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] $clock
  }
}

set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[dict exists $clock_ports $name]} {
    set found [tree_ends [dict get $clock_ports $name]]
    foreach kind {clock_min clock_max} {
      lassign [dict get $found $kind] value via
      puts "SRAMPIN name=$name direction=$direction kind=$kind value=$value via=$via"
    }
  } else {
    foreach kind {setup hold} side {max min} {
      lassign [worst $port $side] value via
      puts "SRAMPIN name=$name direction=$direction kind=$kind value=$value via=$via"
    }
  }
  incr count
}

# Data paths of any slack between the boundary and the macros' data pins
set macros {}
foreach master $cfg(macros) {
  set macros [concat $macros [get_cells * -filter "ref_name == $master"]]
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
foreach side {max min} {
  set into 0
  foreach end [find_timing_paths -from [all_inputs] -to $macro_inputs -path_delay $side \
                 -group_path_count 100000 -endpoint_path_count 1 -unconstrained] {
    # Paths from a clock port to a macro's clock pin are the clock tree
    if {[get_full_name [lindex [[$end path] pins] end]] ni [dict keys $clock_ports]} {
      incr into
    }
  }
  set out_of [llength [find_timing_paths -through $macro_outputs -to [all_outputs] -path_delay $side \
                         -group_path_count 100000 -endpoint_path_count 1 -unconstrained]]
  puts "SRAMREACH side=$side inputs_to_macros=$into macros_to_outputs=$out_of"
}

# A path to a macro input must show its macro pin
set end [lindex [find_timing_paths -to $macro_inputs -path_delay max] 0]
puts "SRAMSELFTEST via=[expr {$end eq "" ? "-" : [macro_pin [$end path]]}]"
puts "SRAMMACROS masters=[join [lsort $cfg(macros)] ,] instances=[llength $macros]"
puts "SRAMPATHS DONE pins=$count"
