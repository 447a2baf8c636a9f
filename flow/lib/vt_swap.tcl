# Vt swap on the repaired level's extracted wires

source flow/lib/backend.tcl

load_extracted eco $out/eco.spef
report_corner_slack "repaired, extracted"

# The worst hold slack at a corner over every path group
proc worst_hold_at {corner} {
  set worst 0.0
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# The hold slack that the ECO's full route left, which the patch stage
# repairs on its own extraction (run pag-20: -1.9 ps at SS, a delay-line
# memory's read data into an egress register)
set hold_before [dict create]
foreach corner $::flow_corners {
  dict set hold_before $corner [worst_hold_at $corner]
}

# Return the faster twin of a logic cell, with the same footprint, or ""
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $base[dict get {R L L SL} $vt]]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
    return ""
  }
  return $twin
}

# Return the cells on a list of timing paths, each once, in path order
proc path_cells {paths} {
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  return [dict values $cells]
}

# Swap the logic cells of each setup path under the margin at SS to a
# faster Vt, a round at a time. Flops, clock gates and every cell on a
# clock net keep their masters, and no wire moves.
set swapped 0
set originals [dict create]
for {set round 1} {$round <= $cfg(vt_swap_rounds)} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes ss -slack_max $cfg(vt_swap_margin) \
    -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach cell [path_cells $paths] {
    set inst [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] || [string match ICG* $master_name] || [$inst isBlock]} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    set twin [faster_master $inst]
    if {$on_clock || $twin eq ""} {
      continue
    }
    dict set originals [get_full_name $cell] [list [$inst getName] $master_name]
    replace_cell [$inst getName] [$twin getName]
    incr changed
  }
  puts "Round $round: [llength $paths] paths under $cfg(vt_swap_margin) ps, $changed cells swapped"
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}
puts "Swapped $swapped cells to a faster Vt"
report_corner_slack "swapped"

# Give a swapped cell its old master back where it stands on a path that
# now misses hold. In run pag-13 the swap took setup at SS from -72.5 to
# -20.2 ps, and hold at SS from +3.4 to -3.2 ps on one endpoint, through
# cells that the setup paths share with a hold path.
for {set round 1} {$round <= $cfg(vt_swap_rounds)} {incr round} {
  set reverted 0
  foreach corner $::flow_corners {
    set paths [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
      -group_path_count 200 -endpoint_path_count 1]
    foreach cell [path_cells $paths] {
      set name [get_full_name $cell]
      if {[dict exists $originals $name]} {
        replace_cell {*}[dict get $originals $name]
        dict unset originals $name
        incr reverted
      }
    }
  }
  if {$reverted == 0} {
    break
  }
  puts "Hold round $round: $reverted swapped cells on hold misses given their old master"
  incr swapped -$reverted
  report_corner_slack "swapped, hold restored"
}

# Stop where the swap leaves hold worse than the ECO's route left it, below
# zero. A miss that the route left stays for the patch stage's repair.
foreach corner $::flow_corners {
  set before [dict get $hold_before $corner]
  set after [worst_hold_at $corner]
  if {$after < 0 && $after < $before} {
    error [format "hold at %s is %.1f ps after the swap, %.1f ps before it" $corner $after $before]
  }
  if {$after < 0} {
    puts [format "Hold at %s is %.1f ps as the ECO's route left it, for the patch stage" $corner $after]
  }
}
save_stage swapped
