# Macro and pin placement helpers

# Snap down to a grid that starts at origin
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Placed %-40s %-22s at (%8.3f, %7.3f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Place two macros with their west-edge pins facing each other across a
# channel: the west one mirrored (MY), the east one as drawn. x is the west
# macro's left edge; returns the east macro's right edge.
proc place_macro_pair {west east x y channel} {
  set width [microns [[$west getMaster] getWidth]]
  set east_x [snap [expr {$x + $width + $channel}] $::core_x0 $::site_width]
  place_fixed $west $x $y MY
  place_fixed $east $east_x $y R0
  return [expr {$east_x + [microns [[$east getMaster] getWidth]]}]
}

# Same pair, given by its east edge
proc place_macro_pair_from_east {west east right y channel} {
  set width [microns [[$east getMaster] getWidth]]
  set east_x [snap [expr {$right - $width}] $::core_x0 $::site_width]
  set west_x [snap [expr {$east_x - $channel - [microns [[$west getMaster] getWidth]]}] $::core_x0 $::site_width]
  place_fixed $west $west_x $y MY
  place_fixed $east $east_x $y R0
  return $west_x
}

# Expand port patterns to bit names in order: bus bits ascending
proc expand_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
        regexp {\[(\d+)\]$} $name -> index
        if {![info exists index]} {
          set index 0
        }
        lappend bits [list $name $index]
        unset index
      }
    }
    if {[llength $bits] == 0} {
      error "pin pattern $pattern matches no port"
    }
    foreach bit [lsort -integer -index 1 $bits] {
      set name [lindex $bit 0]
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Place ports on the south edge, west to east from x_start, one every
# step microns, on a vertical layer's tracks
proc place_south_pins {names layer x_start step {length 0.192}} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set x_origin [microns [lindex [$grid getGridX] 0]]
  set x_pitch [expr {[microns [lindex [$grid getGridX] 1]] - $x_origin}]
  set x [expr {$x_origin + ceil(($x_start - $x_origin) / $x_pitch - 1e-6) * $x_pitch}]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$length / 2}]] \
      -pin_size [list $width $length]
    set x [expr {$x + $step}]
  }
  return $x
}

# Check that every signal port was placed
proc check_pins_placed {} {
  set missing 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      puts "Unplaced pin [$bterm getName]"
      incr missing
    }
  }
  if {$missing > 0} {
    error "$missing ports have no position"
  }
}
