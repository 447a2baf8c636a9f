# Floorplan and scan target check

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

# Targets of each level
set targets {
  pag_bank {
    utilization_pct 52.0
    orients {R0 MY}
    signal_layers {M1 M6}
    supply_layers {M1 M6}
    supply_pin_layer M6
    edges {
      south {M5 {
        rst_n scan_en scan_in* scan_out* req_* rsp_* clk
      }}
    }
    east_half 1
  }
  pag {
    orients {R0 MY}
    signal_layers {M1 M7}
    supply_layers {M1 M9}
    supply_pin_layer M9
    edges {
      south {M5 {
        in0_valid in0_ready in0_data* out0_valid out0_ready out0_data* clk rst_n
        in1_valid in1_ready in1_data* out1_valid out1_ready out1_data*
      }}
      west {M4 {
        s_axi_aclk s_axi_aresetn s_axi_awvalid s_axi_awready s_axi_awaddr* s_axi_wvalid s_axi_wready
        s_axi_wdata* s_axi_wstrb* s_axi_bvalid s_axi_bready s_axi_bresp* s_axi_arvalid s_axi_arready
        s_axi_araddr* s_axi_rvalid s_axi_rready s_axi_rdata* s_axi_rresp* scan_en scan_in* scan_out*
      }}
    }
    ordered 1
    aspect 2.0
    channel_um 12.0
    banks {u_bank0 {SW R0} u_bank1 {SE MY} u_bank2 {NW R0} u_bank3 {NE MY}}
  }
}
set target [dict get $targets $::env(LEVEL)]
set failures 0

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [format "(%.3f %.3f %.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc within_layers {layer range} {
  set level [$layer getRoutingLevel]
  return [expr {$level >= [layer_number [lindex $range 0]] && $level <= [layer_number [lindex $range 1]]}]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_filler {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Read the design
set design $::env(DESIGN)
if {![file exists $design]} {
  puts "FAIL  design                 $design does not exist"
  exit 1
}
if {[file extension $design] eq ".def"} {
  read_lef [platform_tech_lef]
  foreach lef [concat [platform_cell_lefs $cfg(vts)] [macro_lefs $cfg(macros)]] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

# Legalize a global placement first, in memory, so that cells sit in rows
if {[info exists ::env(LEGALIZE)] && $::env(LEGALIZE)} {
  puts "Legalizing the global placement"
  detailed_placement
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $design ($::env(LEVEL)), die [box_um $die], core [box_um $core]"

# Sort instances
set macros {}
set cells {}
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
result [expr {[llength $unplaced] == 0}] placed "[llength $unplaced] instances unplaced [lrange $unplaced 0 4]"

# Utilization: cells, taps and macros over the core
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {![is_filler $master]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
if {[dict exists $target utilization_pct]} {
  set limit [dict get $target utilization_pct]
  result [expr {$utilization < $limit}] utilization [format "%.1f %% of %.0f um2 (below %.0f %%, the routed target)" $utilization $core_area $limit]
} else {
  puts [format "INFO  %-22s %.1f %% of %.0f um2" utilization $utilization $core_area]
}

# Macros: inside the core, never rotated
set outside {}
set rotated {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside "[$inst getName] [box_um $box]"
  }
  if {[$inst getOrient] ni [dict get $target orients]} {
    lappend rotated "[$inst getName] orientation [$inst getOrient]"
  }
}
result [expr {[llength $macros] > 0}] macros "[llength $macros] macros"
result [expr {[llength $outside] == 0}] macros_in_core "[llength $outside] outside the core [lrange $outside 0 3]"
result [expr {[llength $rotated] == 0}] macro_orientation "[llength $rotated] not in [dict get $target orients] [lrange $rotated 0 3]"

# Keep-outs: no standard cell inside a macro's halo
set halo_x [expr {round($cfg(macro_halo_x) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set halo_y [expr {round($cfg(macro_halo_y) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
result [expr {$halo_x > 0 && $halo_y > 0}] halo_setting "macro halo $cfg(macro_halo_x) x $cfg(macro_halo_y) um"
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
result [expr {[llength $intruders] == 0}] macro_keepout "[llength $intruders] cells inside a halo [lrange $intruders 0 3]"

# Pins: layers and edges
set signal_range [dict get $target signal_layers]
set wrong_layer {}
set supply_pins {}
set wrong_supply {}
set pin_places {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        lappend supply_pins [$bterm getName]
        if {[$layer getName] ne [dict get $target supply_pin_layer]} {
          lappend wrong_supply "[$bterm getName] on [$layer getName]"
        }
      } else {
        if {![within_layers $layer $signal_range]} {
          lappend wrong_layer "[$bterm getName] on [$layer getName]"
        }
        dict lappend pin_places [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
result [expr {[llength $wrong_layer] == 0}] signal_pin_layers "[llength $wrong_layer] outside [join $signal_range -] [lrange $wrong_layer 0 3]"
result [expr {[llength $supply_pins] > 0 && [llength $wrong_supply] == 0}] supply_pins \
  "[llength [lsort -unique $supply_pins]] supply ports, [llength $wrong_supply] pins off [dict get $target supply_pin_layer] [lrange $wrong_supply 0 3]"

# Return the edge that a pin box touches
proc edge_of {coords} {
  lassign $coords x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if {$y0 == [$die yMin]} { return south }
  if {$y1 == [$die yMax]} { return north }
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  return inside
}

# Expand port patterns to names in order, bus bits ascending
proc expand_ports {patterns names} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach name $names {
      if {[string match $pattern $name] && $name ni $found} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend bits [list $name [regsub {\[\d+\]$} $name {}] $bit]
      }
    }
    foreach entry [lsort -integer -index 2 [lsort -index 1 $bits]] {
      lappend found [lindex $entry 0]
    }
  }
  return $found
}

set unplaced_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pin_places [$bterm getName]]} {
    lappend unplaced_pins [$bterm getName]
  }
}
result [expr {[llength $unplaced_pins] == 0}] pins_placed "[llength $unplaced_pins] signal ports without a pin [lrange $unplaced_pins 0 3]"

# Sort the pins by edge, each edge from west to east or from south to north
set sides {}
set pin_layer {}
dict for {name boxes} $pin_places {
  set coords [lindex $boxes 0]
  set edge [edge_of $coords]
  set along [expr {$edge in {south north} ? [lindex $coords 0] + [lindex $coords 2] : [lindex $coords 1] + [lindex $coords 3]}]
  dict lappend sides $edge [list $name $along]
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set pin_layer [$bterm getName] [[$box getTechLayer] getName]
    }
  }
}

# Each pin on its edge and layer, in the edge's order
set edge_faults {}
set order_faults {}
set all_names [dict keys $pin_places]
set expected_names {}
dict for {edge rule} [dict get $target edges] {
  lassign $rule layer patterns
  set expected [expand_ports $patterns $all_names]
  set expected_names [concat $expected_names $expected]
  set actual {}
  if {[dict exists $sides $edge]} {
    set actual [lmap entry [lsort -integer -index 1 [dict get $sides $edge]] { lindex $entry 0 }]
  }
  foreach name $expected {
    if {$name ni $actual} {
      lappend edge_faults "$name is not on the $edge edge"
    } elseif {[dict get $pin_layer $name] ne $layer} {
      lappend edge_faults "$name is on [dict get $pin_layer $name], not $layer"
    }
  }
  if {[dict exists $target ordered]} {
    set placed {}
    foreach name $actual {
      if {$name in $expected} {
        lappend placed $name
      }
    }
    set wanted {}
    foreach name $expected {
      if {$name in $placed} {
        lappend wanted $name
      }
    }
    foreach have $placed want $wanted {
      if {$have ne $want} {
        lappend order_faults "$edge edge has $have where $want belongs"
        break
      }
    }
  }
  puts [format "INFO  %-22s %d pins on the %s edge" pin_edges [llength $actual] $edge]
}
foreach name $all_names {
  if {$name ni $expected_names} {
    lappend edge_faults "$name has no edge in the plan"
  }
}
result [expr {[llength $edge_faults] == 0}] pin_edges "[llength $edge_faults] pins off their edge or layer [lrange $edge_faults 0 3]"
if {[dict exists $target ordered]} {
  result [expr {[llength $order_faults] == 0}] pin_order "[llength $order_faults] faults [lrange $order_faults 0 3]"
}

# Bank pins in the east half, which faces the die's centre line in an R0 bank
if {[dict exists $target east_half]} {
  set west_half {}
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  dict for {name boxes} $pin_places {
    if {[lindex $boxes 0 0] < $middle} {
      lappend west_half $name
    }
  }
  result [expr {[llength $west_half] == 0}] pins_east_half "[llength $west_half] pins in the west half [lrange $west_half 0 3]"
}

# Routing setting of the flow
set route_top [lindex [split $cfg(route_layers) -] end]
result [within_layers [[ord::get_db_tech] findLayer $route_top] $signal_range] route_setting "signals routed on $cfg(route_layers)"

# Wiring: signal and supply layers
set high_signal {}
set high_supply {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set range [dict get $target [expr {$supply ? "supply_layers" : "signal_layers"}]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && ![within_layers $layer $range]} {
        lappend [expr {$supply ? "high_supply" : "high_signal"}] "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !$supply} {
    set layers [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]]
    foreach name $layers {
      if {[regexp {^M\d+$} $name] && ![within_layers [[ord::get_db_tech] findLayer $name] $range]} {
        lappend high_signal "[$net getName] on $name"
      }
    }
  }
}
result [expr {[llength $high_signal] == 0}] signal_wire_layers "[llength $high_signal] nets outside [join $signal_range -] [lrange $high_signal 0 3]"
result [expr {[llength $high_supply] == 0}] supply_wire_layers "[llength $high_supply] nets outside [join [dict get $target supply_layers] -] [lrange $high_supply 0 3]"

# Top: bank places and channels, die shape
if {[dict exists $target banks]} {
  set faults {}
  set boxes {}
  dict for {name place} [dict get $target banks] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name missing"
      continue
    }
    lassign $place corner orient
    if {[$inst getOrient] ne $orient} {
      lappend faults "$name is [$inst getOrient], not $orient"
    }
    dict set boxes $corner [$inst getBBox]
  }
  if {[dict size $boxes] == 4} {
    set sw [dict get $boxes SW]
    set se [dict get $boxes SE]
    set nw [dict get $boxes NW]
    set ne [dict get $boxes NE]
    set vertical [um [expr {min([$se xMin] - [$sw xMax], [$ne xMin] - [$nw xMax])}]]
    set vertical_max [um [expr {max([$se xMin] - [$sw xMax], [$ne xMin] - [$nw xMax])}]]
    set horizontal_max [um [expr {max([$nw yMin] - [$sw yMax], [$ne yMin] - [$se yMax])}]]
    set horizontal [um [expr {min([$nw yMin] - [$sw yMax], [$ne yMin] - [$se yMax])}]]
    set limit [dict get $target channel_um]
    if {$vertical <= 0 || $vertical_max > $limit} {
      lappend faults [format "vertical channel %.2f to %.2f um" $vertical $vertical_max]
    }
    if {$horizontal <= 0 || $horizontal_max > $limit} {
      lappend faults [format "horizontal channel %.2f to %.2f um" $horizontal $horizontal_max]
    }
    puts [format "INFO  %-22s vertical %.2f um, horizontal %.2f um" channels $vertical_max $horizontal_max]
  }
  result [expr {[llength $faults] == 0}] bank_placement "[llength $faults] faults [lrange $faults 0 3]"
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($aspect - [dict get $target aspect]) < 0.05}] die_aspect [format "%.3f (%.1f x %.1f um)" $aspect [um [$die dx]] [um [$die dy]]]
}

# Scan: every flop a scan flop, and chains traced once stitched
set plain {}
set scan_flops {}
foreach inst $cells {
  if {[is_flop [$inst getMaster]]} {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    } else {
      lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
}
result [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] scan_flops \
  "[llength $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 2]"

# Follow a net through buffers and inverters to the pins that it feeds
proc sinks_of {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          set found [concat $found [sinks_of [$out getNet]]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Trace a net back through buffers and inverters to the port or pin that drives it
proc source_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [source_of [$input getNet]]
        }
      }
    }
    return "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return ""
}

# Chains are stitched once some scan flop's SI comes from elsewhere than the scan enable
set stitched 0
foreach inst $scan_flops {
  if {[source_of [[$inst findITerm SI] getNet]] ne $cfg(scan_enable_port)} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts [format "INFO  %-22s not stitched yet: every SI comes from the scan enable" scan_chains]
} else {
  set on_chain {}
  set chain_faults {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set name [$bterm getName]
    set expected [string map {scan_in scan_out} $name]
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {$ended eq "" && $length <= [llength $scan_flops] + 8} {
      set next {}
      foreach sink [sinks_of $net] {
        if {[string match *dbBTerm* $sink]} {
          if {[$sink getName] eq $expected} { set ended $expected }
        } elseif {[[$sink getMTerm] getName] eq "SI" || [string match scan_in* [[$sink getMTerm] getName]]} {
          lappend next $sink
        }
      }
      if {$ended ne ""} {
        break
      }
      if {[llength $next] != 1} {
        lappend chain_faults "$name: [llength $next] scan inputs after $length stages"
        break
      }
      set inst [[lindex $next 0] getInst]
      if {[[$inst getMaster] isBlock]} {
        # A bank passes its chain from scan_in[k] to scan_out[k]
        set out_name [string map {scan_in scan_out} [[[lindex $next 0] getMTerm] getName]]
        set net [[$inst findITerm $out_name] getNet]
      } else {
        dict incr on_chain [$inst getName]
        set net "NULL"
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { set net [$out getNet] }
        }
      }
      incr length
    }
    if {$ended eq ""} {
      lappend chain_faults "$name does not reach $expected"
    }
    puts [format "INFO  %-22s %s: %d stages" scan_chains $name $length]
  }
  set missing 0
  foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]]} {
      incr missing
    }
  }
  result [expr {[llength $chain_faults] == 0 && $missing == 0}] scan_chains "$missing scan flops off every chain, [llength $chain_faults] faults [lrange $chain_faults 0 2]"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures targets missed"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
