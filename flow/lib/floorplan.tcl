# Floorplan stage

source flow/lib/stage.tcl
source flow/lib/floorplan_procs.tcl

load_libraries ss
read_verilog $out/synth.v
link_design $cfg(top)
read_sdc_strict $::env(SDC_FILE)

# Create the die, rows and tracks
initialize_floorplan -die_area $cfg(die_area) -core_area $cfg(core_area) -site $cfg(site)
source $platform_dir/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
puts [format "Core %.3f %.3f %.3f %.3f, site %.3f x %.3f" $core_x0 $core_y0 $core_x1 $core_y1 $site_width $row_height]

# Place macros and pins
source flow/$::env(LEVEL)/floorplan.tcl
check_pins_placed
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] was not placed"
  }
}

# Insert taps, cutting rows under the macros and their halos
tapcell -distance $cfg(tap_distance) \
  -tapcell_master $cfg(tap_cell) -endcap_master $cfg(tap_cell) \
  -halo_width_x $cfg(macro_halo_x) -halo_width_y $cfg(macro_halo_y)

# Report
report_design_area
save_stage floorplan
