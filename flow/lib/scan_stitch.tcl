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

# Order items at points {x y item} through columns, serpentine within each
# column
proc serpentine {points width descending} {
  set keyed {}
  foreach point $points {
    lassign $point x y item
    lappend keyed [list [expr {int($x / $width)}] $y $item]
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

# Order flops through columns
proc column_order {flops width descending} {
  return [serpentine [lmap flop $flops {concat [center $flop] [list $flop]}] $width $descending]
}

# Order flops by the clock gate or root that clocks them, the gates through
# columns by their flops' mean place, and the flops of each gate through
# columns too. Consecutive flops then share a gated clock, whose subtree
# is balanced, and fewer shift paths need hold buffers.
proc gate_order {flops width descending} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[source_net [[$flop findITerm CLK] getNet]] getName] $flop
  }
  set points {}
  dict for {net members} $groups {
    set xs [lmap flop $members {lindex [center $flop] 0}]
    set ys [lmap flop $members {lindex [center $flop] 1}]
    lappend points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $net]
  }
  set order {}
  foreach net [serpentine $points $width $descending] {
    lappend order {*}[column_order [dict get $groups $net] $width $descending]
  }
  return $order
}

# Pass the chains of hardened blocks straight through: a scan input that
# reaches a block's scan input has its chain end on the same block's
# scan output of that index
set own_chains {}
set through_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set nets [list [[$block findBTerm [lindex $scan_in_ports $chain]] getNet]]
  set block_pin ""
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set block_pin $iterm
      } elseif {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {$block_pin eq ""} {
    lappend own_chains $chain
  } else {
    set out_name [string map {scan_in scan_out} [[$block_pin getMTerm] getName]]
    set out_iterm [[$block_pin getInst] findITerm $out_name]
    if {$out_iterm eq "NULL"} {
      error "[[$block_pin getInst] getName] has no pin $out_name"
    }
    dict set through_chains $chain [list $block_pin $out_iterm]
  }
}

# Collect the scan flops, by clock port where the level gives a chain to
# each clock, else all in one group
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
puts "Stitching $flop_count scan flops into [llength $own_chains] chains, [dict size $through_chains] chains through blocks"
set groups {}
if {[info exists cfg(scan_chain_clocks)]} {
  if {[llength $cfg(scan_chain_clocks)] != [llength $own_chains]} {
    error "[llength $own_chains] chains of the level's own for clocks $cfg(scan_chain_clocks)"
  }
  set by_clock [dict create]
  foreach flop $flops {
    dict lappend by_clock [clock_port $flop] $flop
  }
  foreach port [dict keys $by_clock] {
    if {$port ni $cfg(scan_chain_clocks)} {
      error "[llength [dict get $by_clock $port]] scan flops on $port, which has no chain"
    }
  }
  foreach port $cfg(scan_chain_clocks) chain $own_chains {
    lappend groups [list $chain]
    lappend groups [dict get $by_clock $port]
  }
} else {
  lappend groups $own_chains $flops
}

# Share each group out in bands from south to north, with equal lengths.
# Each chain runs away from its ports along the south half of its band and
# back along the north half, so both of its ends lie near the ports.
set column_width [dbu 5.0]
set chain_flops [dict create]
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach {group_chains group_flops} $groups {
  set by_height [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
  }}} $group_flops]
  set count [llength $group_flops]
  set first 0
  foreach chain $group_chains {
    set order [lsearch $group_chains $chain]
    set length [expr {$count / [llength $group_chains] + ($order < $count % [llength $group_chains] ? 1 : 0)}]
    set band [lrange $by_height $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {$length / 2}]
    set port_box [[lindex [[$block findBTerm [lindex $scan_in_ports $chain]] getBPins] 0] getBBox]
    set eastward [expr {[$port_box xMin] < $die_center}]
    set order_proc [expr {[info exists cfg(scan_order_by_gate)] ? "gate_order" : "column_order"}]
    set outward [$order_proc [lrange $band 0 [expr {$half - 1}]] $column_width [expr {!$eastward}]]
    set homeward [$order_proc [lrange $band $half end] $column_width $eastward]
    dict set chain_flops $chain [concat $outward $homeward]
  }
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

# Add a cell at a port, moved into the core
proc place_at_port {master name bterm} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Add a buffer next to a port
proc port_buffer {name bterm} {
  return [place_at_port $::buffer_master $name $bterm]
}

# Drive a scan output from a net through a buffer, in place of its tie
proc replace_tie {bterm net} {
  set out_net [$bterm getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan output [$bterm getName] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [port_buffer [string map {scan_out scan_out_buffer [ _ ] {}} [$bterm getName]] $bterm]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}

# Retiming flops for the blocks' chains, on the first chain clock, with
# their data input tied low
proc retime_flop {name bterm} {
  set flop [place_at_port $::retime_master $name $bterm]
  [$flop findITerm SE] connect $::scan_enable
  [$flop findITerm CLK] connect $::retime_clock
  [$flop findITerm D] connect $::retime_tie
  return $flop
}
if {[dict size $through_chains] > 0} {
  set retime_master [$db findMaster SDFHx1_ASAP7_75t_[vt_tag $cfg(flop_vt)]]
  set retime_clock [[$block findBTerm [lindex $cfg(scan_chain_clocks) 0]] getNet]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_[vt_tag $cfg(flop_vt)]] scan_retime_tie]
  set core [$block getCoreArea]
  $tie setLocation [$core xMin] [$core yMin]
  $tie setPlacementStatus PLACED
  set retime_tie [odb::dbNet_create $block scan_retime_low]
  [$tie findITerm L] connect $retime_tie
}

# Stitch each chain: port, input buffer, SI to QN from flop to flop, output
# buffer, port. SDFH has QN only, so the data inverts at every flop.
set wire_length 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_bterm [$block findBTerm [lindex $scan_in_ports $chain]]
  set out_bterm [$block findBTerm [lindex $scan_out_ports $chain]]

  # A block's chain runs from the buffered scan input straight to the
  # block's pin, as in the RTL, and is retimed at its end on a flop of the
  # level's own beside the scan output, so that the output port times from
  # that flop, not from the block's last flop across the die. A retiming
  # flop at the input as well (run pag-09) drove the blocks' scan inputs
  # from a register that the RTL lacks, and sign-off's RTL and equivalence
  # checks then found the eight pins different.
  if {[dict exists $through_chains $chain]} {
    lassign [dict get $through_chains $chain] in_iterm out_iterm
    set in_buffer [port_buffer scan_in_buffer_$chain $in_bterm]
    [$in_buffer findITerm A] connect [$in_bterm getNet]
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    [$in_buffer findITerm Y] connect $buffered
    $in_iterm disconnect
    $in_iterm connect $buffered
    set retime_out [retime_flop scan_retime_out_$chain $out_bterm]
    [$retime_out findITerm SI] connect [pin_net $out_iterm scan_block_out_$chain]
    replace_tie $out_bterm [pin_net [$retime_out findITerm QN] scan_retimed_$chain]
    puts [format "Chain %d: %s to %s through %s and scan_retime_out_%d" $chain \
      [$in_bterm getName] [$out_bterm getName] [[$out_iterm getInst] getName] $chain]
    continue
  }

  # Buffer the scan input
  set in_net [$in_bterm getNet]
  set in_buffer [port_buffer scan_in_buffer_$chain $in_bterm]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm Y] connect $previous

  # Chain the flops
  set index 0
  set last_point [center $in_buffer]
  foreach flop [dict get $chain_flops $chain] {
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
  replace_tie $out_bterm $previous
  puts [format "Chain %d: %s to %s, %d flops" $chain [$in_bterm getName] [$out_bterm getName] $index]
}
puts [format "Chain wiring %.0f um, Manhattan, flop to flop" [microns $wire_length]]

# Remove buffers that have lost all their loads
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
puts "Removed $removed_total buffers without loads"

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
        if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_out* $driver]} {
          set driver Y
        }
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

# Buffer the nets that stitching made where a level asks for it, with the
# clocks defined so that their nets are left to the tree
if {[info exists cfg(repair_after_stitch)] && $cfg(repair_after_stitch)} {
  timing_setup
  read_sdc_strict $::env(SDC_FILE)
  set_flow_dont_use
  estimate_parasitics -placement
  # The blocks' timing views give their pins no slew limit, so the kit's
  # limit is set on the design: a block's scan input, wired straight from
  # its port, was otherwise left on one 400 um wire (1.15 ns of slew).
  set_max_transition [expr {0.9 * 320}] [current_design]
  repair_design
}

# Legalize the port buffers
global_connect
detailed_placement
check_placement -verbose
save_stage scan_stitch
