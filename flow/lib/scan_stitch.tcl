# Scan chain stitching stage

source flow/lib/stage.tcl

load_libraries ss
load_stage placed

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $cfg(scan_enable_port)] getNet]

# Find the chains' ports, one chain for each scan input
proc scan_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
set scan_in_ports [scan_ports scan_in*]
set scan_out_ports [scan_ports scan_out*]
set chains [llength $scan_in_ports]
if {$chains == 0 || $chains != [llength $scan_out_ports]} {
  error "found [llength $scan_in_ports] scan inputs and [llength $scan_out_ports] scan outputs"
}
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_[vt_tag $cfg(flop_vt)]]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops through columns, serpentine within each column
proc column_order {flops width descending} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    lappend keyed [list [expr {int($x / $width)}] $y $flop]
  }
  set columns [lsort -unique -integer [lmap item $keyed {lindex $item 0}]]
  if {$descending} {
    set columns [lreverse $columns]
  }
  set order {}
  set upward 1
  foreach column $columns {
    set members [lsearch -all -inline -index 0 -integer $keyed $column]
    set members [lsort -real -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
puts "Stitching $flop_count scan flops into $chains chains"

# Share the flops out in bands from south to north, with equal lengths.
# Each chain runs west along the south half of its band and back east along
# the north half, so both of its ends lie near the pins at the east end of
# the south edge.
set by_height [lsort -command {apply {{a b} {
  expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
}}} $flops]
set column_width [dbu 5.0]
set chain_flops {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$flop_count / $chains + ($chain < $flop_count % $chains ? 1 : 0)}]
  set band [lrange $by_height $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set outward [column_order [lrange $band 0 [expr {$half - 1}]] $column_width 1]
  set homeward [column_order [lrange $band $half end] $column_width 0]
  lappend chain_flops [concat $outward $homeward]
}

# Return the net on a pin, with a new one if it has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Add a buffer next to a port
proc port_buffer {name bterm} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  $buffer setLocation [$box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain: port, input buffer, SI to QN from flop to flop, output
# buffer, port. SDFH has QN only, so the data inverts at every flop.
set wire_length 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_bterm [$block findBTerm [lindex $scan_in_ports $chain]]
  set out_bterm [$block findBTerm [lindex $scan_out_ports $chain]]

  # Buffer the scan input
  set in_net [$in_bterm getNet]
  set in_buffer [port_buffer scan_in_buffer_$chain $in_bterm]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm Y] connect $previous

  # Chain the flops
  set index 0
  set last_point [center $in_buffer]
  foreach flop [lindex $chain_flops $chain] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [pin_net [$flop findITerm QN] scan_chain_${chain}_$index]
    set point [center $flop]
    set wire_length [expr {$wire_length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    set last_point $point
    incr index
  }

  # Replace the tie on the scan output by the chain's end
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan output [$out_bterm getName] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set out_buffer [port_buffer scan_out_buffer_$chain $out_bterm]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  puts [format "Chain %d: %s to %s, %d flops" $chain [$in_bterm getName] [$out_bterm getName] $index]
}
puts [format "Chain wiring %.0f um, Manhattan, flop to flop" [microns $wire_length]]

# Remove scan enable buffers that have lost all their loads
set removed 1
set removed_total 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net eq "NULL" || [llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
    incr removed_total
  }
}
puts "Removed $removed_total scan enable buffers without loads"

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

# Check every SI is on a flop's QN or an input buffer, and every SE of a
# flop or clock gate on the scan enable tree
set problems 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name] && ![string match ICG* $master_name]} {
    continue
  }
  if {[source_net [[$inst findITerm SE] getNet]] ne $scan_enable} {
    puts "SE of [$inst getName] is off the scan enable"
    incr problems
  }
  if {[string match SDF* $master_name]} {
    set driver ""
    foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getMTerm] getName]
      }
    }
    if {$driver ni {QN Y}} {
      puts "SI of [$inst getName] is not on a chain"
      incr problems
    }
  }
}
if {$problems > 0} {
  error "$problems scan pins are off their nets"
}
puts "Every SI is on a chain and every SE on the scan enable"

# Legalize the port buffers
global_connect
detailed_placement
check_placement -verbose
save_stage scan_stitch
