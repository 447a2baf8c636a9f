# Clock tree stage

source flow/lib/backend.tcl

load_corners $cfg(repair_corners)
load_stage scan_stitch
timing_setup
read_flow_sdc
set_flow_dont_use

set block [ord::get_db_block]
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]

# Take the macros' and blocks' clock pins off the clock net. The tree
# builder would give them a tree of their own, clocked well apart from the
# registers.
set macro_clock_pins {}
set block_clock_pins {}
set blocks [expr {[info exists cfg(blocks)] ? $cfg(blocks) : {}}]
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in $blocks} {
    lappend block_clock_pins $iterm
  } elseif {[$master isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm [concat $macro_clock_pins $block_clock_pins] {
  $iterm disconnect
}
puts "Took [llength $macro_clock_pins] macro and [llength $block_clock_pins] block clock pins off $clock_port"

# Give a clock gate a copy for its registers in each channel between
# memories, where it also has registers in the open rows. The gate's tree
# otherwise hangs both groups on one root net across the channel's mouth,
# whose tracks the memories' pin nets take. In the bank's exact table the
# global route then took the hold gate's root net 100 um round the key
# memory, and its registers below the memory came 45 ps after those in
# the channel, at 130 ps of slew on extracted wires. A copy stands at its
# registers' centre, on the same clock, enable and test enable.
if {[info exists cfg(gate_copy_min)]} {
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memories [$inst getBBox]
    }
  }
  proc channel_of {x y memories} {
    foreach left $memories {
      foreach right $memories {
        if {[$right xMin] > [$left xMax] && [$right xMin] - [$left xMax] < [dbu 30.0]
            && $x > [$left xMax] && $x < [$right xMin]
            && $y > max([$left yMin], [$right yMin]) && $y < min([$left yMax], [$right yMax])} {
          return [$left xMax]
        }
      }
    }
    return open
  }
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [clock_port $gate] ne $clock_port} {
      continue
    }
    set groups [dict create]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [channel_of $x $y $memories] [list $iterm $x $y]
    }
    if {[dict size $groups] < 2 || ![dict exists $groups open]} {
      continue
    }
    dict for {channel pins} $groups {
      if {$channel eq "open" || [llength $pins] < $cfg(gate_copy_min)} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / [llength $pins]}]
      set copy [odb::dbInst_create $block [$gate getMaster] clkgate_copy_$copies]
      $copy setLocation [expr {round($x)}] [expr {round($y)}]
      $copy setPlacementStatus PLACED
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block clkgate_copy_net_$copies]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach pin $pins {
        [lindex $pin 0] disconnect
        [lindex $pin 0] connect $net
      }
      puts "Copied [$gate getName] as clkgate_copy_$copies for [llength $pins] registers in the channel at [microns $channel] um"
      incr copies
    }
  }
  global_connect
  detailed_placement
}

# Build the register tree
clock_tree_synthesis -buf_list $cfg(cts_buffers) -root_buf $cfg(cts_root_buffer) \
  -sink_clustering_enable -sink_clustering_size $cfg(cts_cluster_size) \
  -sink_clustering_max_diameter $cfg(cts_cluster_diameter) -repair_clock_nets

# Split the tree's wide leaf nets. The tree builder clusters the sinks of
# the clock port's own tree only: below a clock gate it hangs up to 15
# registers straight on each last buffer, wherever they stand. In run
# pag-10 such nets below the banks' insert gates spanned 150 um, and their
# clock pins reached 160 ps of slew at TT. A net whose registers spread
# wider than cfg(clock_leaf_span) is cut in halves across its longer side
# until each group fits, and each group gets a buffer at its centre. The
# tree's dummy loads on such a net are grouped like its registers.
proc leaf_groups {points span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= 1 || $width + $height <= $span} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [leaf_groups [lrange $sorted $half end] $span]]
}
if {[info exists cfg(clock_leaf_span)]} {
  set span [dbu $cfg(clock_leaf_span)]
  set sta_pins [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
  }
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set register ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {$register eq "" && [dict exists $sta_pins $iterm]} {
        set register [dict get $sta_pins $iterm]
      }
    }
    if {$driver eq "" || $register eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set sta_net [get_nets -of_objects $register]
    set points {}
    foreach pin [get_pins -of_objects $sta_net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend points [list $pin $x $y]
    }
    set groups [leaf_groups $points $span]
    if {[llength $groups] < 2} {
      continue
    }
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group] / double([dbu 1.0])}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group] / double([dbu 1.0])}]
      set pins [lmap point $group {lindex $point 0}]
      insert_buffer -net $sta_net -load_pins $pins -buffer_cell [lindex $cfg(cts_buffers) 0] \
        -location [list $x $y] -buffer_name clkleaf -net_name clkleaf_net
      incr added
    }
    incr split
  }
  foreach net [$block getNets] {
    if {[string match clkleaf* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "Split $split wide leaf nets with $added buffers"
  detailed_placement
}

# Clock the macros from a trunk buffer of their own on a net near the top of
# the register tree, which leaves them a little ahead of the registers,
# as their input hold and read path want. Hung on a leaf net itself, a
# macro's two clock pins (25 fF each) slowed that leaf by 170 ps. Each
# macro's buffer stands at its clock pins, since a wire up the crowded
# channel from below the macro was estimated at 250 ps. The trunk stands
# below the macros.
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]
      && [source_net $net] eq $clock_net} {
    lappend leaves [list $driver {*}[center [$driver getBBox]]]
  }
}

# Return the net that lies a number of buffers above a buffer's input
proc tree_net_above {buffer levels} {
  set net [[$buffer findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Find each macro's feed net
set macro_pins [dict create]
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set feeds [dict create]
dict for {macro pins} $macro_pins {
  lassign [center [[lindex $pins 0] getBBox]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  dict lappend feeds [tree_net_above $best $cfg(macro_clock_levels)] $macro
}

# Add a trunk buffer for each feed net and a buffer beside each macro
proc add_clock_buffer {master_name name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_$name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}
# Return the pins on a net but those of one cell
proc pins_except {net inst_name} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne $inst_name} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Put a buffer between a clock net and the given pins on it, at the net's
# driver or at the given place, and return the buffer
proc delay_root {net iterms {place {}}} {
  global cfg
  set block [ord::get_db_block]
  set driver [lindex [concat [$net getBTerms] [$net getITerms]] 0]
  lassign [center [$driver getBBox]] x y
  if {[llength $place] == 2} {
    lassign $place x y
  }
  set core [$block getCoreArea]
  set y [expr {max($y, [$core yMin])}]
  set x [expr {max($x, [$core xMin])}]
  set index 0
  while {[$block findInst clkbuf_delay_$index] ne "NULL"} {
    incr index
  }
  set output [add_clock_buffer $cfg(clock_delay_buffer) delay_$index $x $y $net]
  foreach iterm $iterms {
    if {[[$iterm getInst] getName] eq "clkbuf_delay_$index"} {
      continue
    }
    $iterm disconnect
    $iterm connect $output
  }
  puts "Put clkbuf_delay_$index on [$net getName] ahead of [llength $iterms] pins"
  return [$block findInst clkbuf_delay_$index]
}

set trunk 0
set trunks {}
dict for {feed macros} $feeds {
  set points [lmap macro $macros {center [[lindex [dict get $macro_pins $macro] 0] getBBox]}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]] - [dbu 2.0]}]
  set trunk_net [add_clock_buffer $cfg(macro_trunk_buffer) macro_trunk_$trunk $x $y $feed]
  lappend trunks [$block findInst clkbuf_macro_trunk_$trunk]
  foreach macro $macros {
    set pins [dict get $macro_pins $macro]
    lassign [center [[lindex $pins 0] getBBox]] x y
    set name [string map {. _ [ _ ] _ \\ {}} [$macro getName]]
    set net [add_clock_buffer $cfg(macro_clock_buffer) macro_$name $x $y $trunk_net]
    foreach iterm $pins {
      $iterm connect $net
    }
  }
  puts "Trunk $trunk on [$feed getName] clocks [llength $macros] macros"
  incr trunk
}
global_connect
repair_clock_nets

# Move the trunks up the tree until the macros lead the registers by the
# set amount at the slow corner
proc mean_arrival {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set_propagated_clock [all_clocks]
set register_pins {}
set other_register_pins [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set port [clock_port $inst]
    if {$port eq $clock_port} {
      lappend register_pins [get_pins "[$inst getName]/CLK"]
    } else {
      dict lappend other_register_pins $port [get_pins "[$inst getName]/CLK"]
    }
  }
}
set macro_pins [lmap iterm $macro_clock_pins {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
while {1} {
  estimate_parasitics -placement
  set lead [expr {[mean_arrival $register_pins] - [mean_arrival $macro_pins]}]
  puts [format "Macros lead the registers by %.1f ps" $lead]
  if {$lead >= $cfg(macro_clock_lead)} {
    break
  }
  set moved 0
  foreach trunk_buffer $trunks {
    set above [tree_net_above $trunk_buffer 1]
    set input [$trunk_buffer findITerm A]
    if {$above ne [$input getNet]} {
      $input disconnect
      $input connect $above
      incr moved
    }
  }
  if {$moved == 0} {
    puts "The trunks stand at the clock root"
    break
  }
  puts "Moved $moved trunks up to [$above getName]"
}

# Delay each clock gate's registers to the ungated registers of its clock.
# The tree builder hangs a gate's own tree on the register tree so that the
# gated registers come early: in run pag-11 the 6,626 gated registers
# averaged 441 ps at SS on extracted wires and the 1,170 ungated ones
# 492 ps. That spread the registers on port paths over 88 ps (the limit is
# 47), and it clocked the insert registers, which capture the delay-line
# memories' read data, early. A delay buffer goes in ahead of a gate's
# clock pin, one round at a time, until the gate's registers average
# within cfg(gated_clock_tolerance) of the ungated ones. This comes after
# the macros' trunks are hung on the register tree, since their wires slow
# the ungated registers' branches (by 45 ps in a trial on run pag-11's
# placement) and not the gates'.
proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      } elseif {[string match BUF* $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}
if {[info exists cfg(gated_clock_tolerance)]} {
  set_propagated_clock [all_clocks]
  set gates [dict create]
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [clock_port $inst] eq $clock_port} {
      set registers [gate_registers $inst]
      if {[llength $registers] > 0} {
        dict set gates $inst [lmap register $registers {get_pins "[$register getName]/CLK"}]
        foreach register $registers {
          dict set gated $register 1
        }
      }
    }
  }
  set ungated {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [clock_port $inst] eq $clock_port &&
        ![dict exists $gated $inst]} {
      lappend ungated [get_pins "[$inst getName]/CLK"]
    }
  }
  puts "[dict size $gates] clock gates clock [dict size $gated] registers, [llength $ungated] registers ungated"
  # A gate whose registers trail moves up the tree a level at a time
  # instead, until it first leads; after that it is only delayed, so that
  # the two steps never take turns on one gate.
  set delayed_gates [dict create]
  for {set round 0} {$round < $cfg(gated_clock_rounds)} {incr round} {
    estimate_parasitics -placement
    set target [expr {[tcl::mathop::+ {*}[lmap pin $ungated {get_property $pin arrival_max_rise}]] / [llength $ungated]}]
    set delayed 0
    set raised 0
    set worst 0.0
    set latest 0.0
    dict for {gate pins} $gates {
      set times [lmap pin $pins {get_property $pin arrival_max_rise}]
      set lag [expr {$target - [tcl::mathop::+ {*}$times] / [llength $times]}]
      set worst [expr {max($worst, $lag)}]
      set latest [expr {max($latest, -$lag)}]
      set clock_pin [$gate findITerm CLK]
      if {$lag > $cfg(gated_clock_tolerance)} {
        delay_root [$clock_pin getNet] [list $clock_pin] [center [$gate getBBox]]
        dict set delayed_gates $gate 1
        incr delayed
      } elseif {-$lag > $cfg(gated_clock_tolerance) && ![dict exists $delayed_gates $gate]} {
        set above [$clock_pin getNet]
        foreach iterm [$above getITerms] {
          if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set above [[[$iterm getInst] findITerm A] getNet]
          }
        }
        if {$above ne [$clock_pin getNet]} {
          $clock_pin disconnect
          $clock_pin connect $above
          incr raised
        }
      }
    }
    puts [format "Gated registers lead the ungated ones (%.1f ps) by up to %.1f ps and trail by up to %.1f; %d gates delayed, %d moved up" \
      $target $worst $latest $delayed $raised]
    if {$delayed + $raised == 0} {
      break
    }
  }
  detailed_placement
}

# Clock each block from a buffer at its clock pin, on a branch of its own
# from the clock port. The block's registers then stand its own insertion
# delay, as its view gives it, behind that pin.
if {[llength $block_clock_pins] > 0} {
  set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set root_y [expr {max([$port_box yMin], [$core yMin])}]
  set block_root [add_clock_buffer $cfg(block_root_buffer) block_root $root_x $root_y $clock_net]
  set block_pins {}
  foreach iterm $block_clock_pins {
    lassign [center [$iterm getBBox]] x y
    set name [string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]
    set net [add_clock_buffer $cfg(block_clock_buffer) block_$name $x [expr {$y - [dbu $cfg(block_clock_buffer_gap)]}] $block_root]
    $iterm connect $net
    lappend block_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  global_connect
  estimate_parasitics -placement
  repair_clock_nets

  # Delay each block's own buffer, a buffer at a time, until its clock pin
  # is within the tolerance of the latest block's. The north blocks' pins
  # are about 100 um further from the root, and with the branch balanced
  # on the pins' mean alone their registers trailed the top's by 51 ps
  # (run pag-07). Each delay buffer stands beside the block's buffer, so
  # that the root's long wire keeps its strong driver.
  set block_root_net [[[$block findInst clkbuf_block_root] findITerm Y] getNet]
  # A block named in cfg(block_clock_lead) is aimed that far ahead of the
  # others: on extracted wires in run pag-11 the north banks' clock pins
  # trailed the south banks' by 35 and 22 ps, with all four pins within
  # 15 ps on these estimates.
  set heads {}
  set leads {}
  foreach iterm $block_clock_pins {
    set name [string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]
    lappend heads [[$block findInst clkbuf_block_$name] findITerm A]
    set lead 0
    if {[info exists cfg(block_clock_lead)] && [dict exists $cfg(block_clock_lead) [[$iterm getInst] getName]]} {
      set lead [dict get $cfg(block_clock_lead) [[$iterm getInst] getName]]
    }
    lappend leads $lead
  }
  while {1} {
    estimate_parasitics -placement
    set arrivals [lmap pin $block_pins lead $leads {expr {[get_property $pin arrival_max_rise] + $lead}}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set delayed 0
    set next_heads {}
    foreach pin $block_pins arrival $arrivals head $heads {
      if {$latest - $arrival > $cfg(block_clock_tolerance)} {
        set place [center [[$head getInst] getBBox]]
        set buffer [delay_root $block_root_net [list $head] $place]
        set head [$buffer findITerm A]
        incr delayed
      }
      lappend next_heads $head
    }
    set heads $next_heads
    puts [format "Block clock pins, each with its lead, spread over %.1f ps, %d delayed" \
      [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}] $delayed]
    if {$delayed == 0} {
      break
    }
  }

  # Read each block's insertion delay at the slow corner
  set insertions {}
  foreach name $blocks {
    set file [open $cfg(block_views)/${name}_ss.insertion]
    lappend insertions [string trim [read $file]]
    close $file
  }
  set insertion [tcl::mathfunc::max {*}$insertions]
  puts [format "Blocks' own insertion delay %.1f ps" $insertion]

  # Delay the register tree or the blocks' branch at the root, a buffer at
  # a time, until the blocks' registers lead the top's by
  # cfg(block_clock_bias) within one buffer's delay. The blocks' long
  # branch is slower on its routed wires than on these estimates.
  set bias [expr {[info exists cfg(block_clock_bias)] ? $cfg(block_clock_bias) : 0}]
  set root_driver [[$block findInst clkbuf_block_root] findITerm A]
  set tolerance [expr {[info exists cfg(block_register_tolerance)] ? $cfg(block_register_tolerance) : $cfg(block_clock_tolerance)}]
  set rounds 0
  while {1} {
    estimate_parasitics -placement
    set difference [expr {[mean_arrival $block_pins] + $insertion - [mean_arrival $register_pins]}]
    puts [format "The blocks' registers trail the top's by %.1f ps, aimed at %.1f" $difference [expr {-$bias}]]
    set difference [expr {$difference + $bias}]
    if {abs($difference) <= $tolerance} {
      break
    }
    if {[incr rounds] > 40} {
      error "the blocks' registers did not come within $tolerance ps of their aim in 40 rounds"
    }
    if {$difference > 0} {
      delay_root $clock_net [pins_except $clock_net clkbuf_block_root]
    } else {
      delay_root $clock_net [list $root_driver]
    }
  }
}

# Balance every other clock's registers to this clock's, by delaying the
# earlier one at its root, the blocks' branch with this clock's tree
dict for {port pins} $other_register_pins {
  set other_net [[$block findBTerm $port] getNet]
  while {1} {
    estimate_parasitics -placement
    set difference [expr {[mean_arrival $pins] - [mean_arrival $register_pins]}]
    puts [format "Registers on %s trail those on %s by %.1f ps" $port $clock_port $difference]
    if {abs($difference) <= $cfg(block_clock_tolerance)} {
      break
    }
    if {$difference > 0} {
      delay_root $clock_net [$clock_net getITerms]
    } else {
      delay_root $other_net [$other_net getITerms]
    }
  }
}

# Read the SDC again, so that port delays count from the registers' mean
# clock arrival, then repair setup and hold at every corner. The last
# buffers get their parasitics first, since the port delays count from the
# register nearest that mean when the SDC is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "tree built"

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cfg(cts_setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $cfg(hold_margin) -setup_margin $cfg(cts_setup_margin) \
  -max_buffer_percent $cfg(hold_buffer_percent)

# Meet each block's port hold budgets in its placed context. The budgets
# count both ends from the clock edge at the registers, as with ideal
# clocks, while the repair above sees the built tree, where the blocks'
# registers trail the top's. In run pag-16 the hub's capture of the south
# banks' rsp_ outputs then came 2.4 and 2.5 ps short of the budget at FF.
# Each short pin's net gets a buffer 1 um outside the block, at the pin's
# side: an input pin's own branch, or all of an output pin's loads. The
# shortfall is measured on one corner's paths at a time.
proc block_budget_shortfalls {budgets floor uncertainty corners {only {}}} {
  global cfg
  unset_propagated_clock [all_clocks]
  set short [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $cfg(blocks)} {
      continue
    }
    foreach iterm [expr {[llength $only] > 0 ? [lmap i $only {expr {[$i getInst] eq $inst ? $i : [continue]}}] : [$inst getITerms]}] {
      set port [[$iterm getMTerm] getName]
      set name [regsub {\[\d+\]$} $port ""]
      if {![dict exists $budgets $name]} {
        continue
      }
      lassign [dict get $budgets $name] direction budget
      set pin [get_pins "[$inst getName]/$port"]
      foreach corner $corners {
        set to [expr {$direction eq "input" ? "-to" : "-through"}]
        set path_end [lindex [find_timing_paths $to $pin -path_delay min -scenes $corner -group_path_count 1] 0]
        if {$path_end eq ""} {
          continue
        }
        set arrival ""
        foreach point [get_property $path_end points] {
          if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            set arrival [get_property $point arrival]
          }
        }
        if {$arrival eq ""} {
          error "the hold path at [get_full_name $pin] does not list the pin"
        }
        # An input's outside time is its arrival from the hub's register;
        # an output's is the time from the pin to the hub's register, less
        # that register's hold time
        if {$direction eq "input"} {
          set outside $arrival
        } else {
          set outside [expr {[get_property $path_end slack] + $uncertainty - $arrival}]
        }
        set missing [expr {$budget + $floor - $outside}]
        if {$missing > 0 && (![dict exists $short $iterm] || $missing > [dict get $short $iterm])} {
          dict set short $iterm $missing
        }
      }
    }
  }
  set_propagated_clock [all_clocks]
  return $short
}
if {[info exists cfg(block_budget_floor)]} {
  set budgets [read_port_budgets $cfg(block_budgets)]
  set uncertainty [sdc_hold_uncertainty $::env(SDC_FILE)]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # Later rounds measure again only the pins that were short, since only
  # their nets change
  set only {}
  for {set round 0} {$round < $cfg(block_budget_rounds)} {incr round} {
    estimate_parasitics -placement
    set short [block_budget_shortfalls $budgets $cfg(block_budget_floor) $uncertainty $cfg(block_budget_corners) $only]
    set only [dict keys $short]
    set worst 0.0
    dict for {iterm missing} $short {
      set worst [expr {max($worst, $missing)}]
    }
    puts [format "Block port budgets, round %d: %d pins short of their hold budget plus %.1f ps, by up to %.1f ps" \
      $round [dict size $short] $cfg(block_budget_floor) $worst]
    if {[dict size $short] == 0} {
      break
    }
    dict for {iterm missing} $short {
      set net [get_nets -of_objects [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      lassign [outside_block_point $iterm 1.0] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      if {[$iterm isInputSignal]} {
        insert_buffer -buffer_cell $cfg(block_budget_buffer) -net $net \
          -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
          -buffer_name budget_hold -net_name budget_hold_net -location $location
      } else {
        insert_buffer -buffer_cell $cfg(block_budget_buffer) -net $net \
          -buffer_name budget_hold -net_name budget_hold_net -location $location
      }
    }
  }
  if {[dict size $short] > 0} {
    puts "Block port budgets: [dict size $short] pins still short after $cfg(block_budget_rounds) rounds"
  }
}

detailed_placement
mirror_cells
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "tree repaired"
report_clock_skew
save_stage cts
