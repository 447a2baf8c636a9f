# Abstract views of a placed level, one view a session

source flow/lib/stage.tcl

set view $::env(VIEW)
set views $out/views
file mkdir $views

if {$view eq "lef"} {
  load_libraries ss
  load_stage placed
  # Write the real shapes, not a bloated M6 blockage over the whole outline,
  # which the top's global router also takes as closing M7 above it
  write_abstract_lef $views/$cfg(top).lef.tmp

  # Drop the obstructions on the level's top layer. There they only repeat
  # the supply straps, which stay as pins, and the top's global router takes
  # a block's obstruction on M6 as closing M7 in every GCell row that it
  # touches. The top reserves the layer over the outline itself.
  set top_layer [lindex [split $cfg(route_layers) -] end]
  set lef [open $views/$cfg(top).lef.tmp]
  set lines [split [read -nonewline $lef] "\n"]
  close $lef
  set kept {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set layer ""
    }
    if {$in_obs} {
      regexp {^\s*LAYER\s+(\S+)} $line -> layer
    }
    if {$in_obs && $layer eq $top_layer} {
      continue
    }
    lappend kept $line
  }
  set lef [open $views/$cfg(top).lef.tmp w]
  puts $lef [join $kept "\n"]
  close $lef
  puts "Dropped [expr {[llength $lines] - [llength $kept]}] lines of $top_layer obstructions"
  file rename -force $views/$cfg(top).lef.tmp $views/$cfg(top).lef
  exit
}

# Drop the port drivers from the SDC. write_timing_model would count the
# clock port's driver into every arc and so hide hold at the parent.
set ::views_without_clock_driver 1
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set sdc [open $views/$cfg(top)_views.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc $line
  }
}
close $sdc

# Write the timing model with only this corner loaded
load_libraries $view
load_stage placed
timing_setup 0
read_sdc_strict $views/$cfg(top)_views.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $cfg(top)_$view -cell_name $cfg(top) $views/$cfg(top)_$view.lib.tmp
file rename -force $views/$cfg(top)_$view.lib.tmp $views/$cfg(top)_$view.lib
