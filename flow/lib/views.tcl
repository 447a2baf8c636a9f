# Abstract views of a placed level, one view a session

source flow/lib/stage.tcl

set view $::env(VIEW)
set from [expr {[info exists ::env(VIEW_FROM)] ? $::env(VIEW_FROM) : "placed"}]
set views $out/views
file mkdir $views

if {$view eq "lef"} {
  load_libraries ss
  load_stage $from
  write_block_lef $views/$cfg(top).lef.tmp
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
load_stage $from
timing_setup 0
read_sdc_strict $views/$cfg(top)_views.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $cfg(top)_$view -cell_name $cfg(top) $views/$cfg(top)_$view.lib.tmp
file rename -force $views/$cfg(top)_$view.lib.tmp $views/$cfg(top)_$view.lib
