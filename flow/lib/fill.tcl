# Fill and final layout stage

source flow/lib/backend.tcl

load_libraries ss
load_stage $::env(FILL_FROM)
set block [ord::get_db_block]

# Fill every gap in the rows, taps stay. A row that a level kept free of
# cells with placement blockages is filled as well: the blockages end here.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $cfg(fill_cells)
global_connect
check_placement -verbose

# Count empty sites in the rows
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free [dict create]
foreach row [$block getRows] {
  dict incr free [[$row getBBox] yMin] [[$row getBBox] dx]
}
foreach inst [$block getInsts] {
  set y [[$inst getBBox] yMin]
  if {![[$inst getMaster] isBlock] && [dict exists $free $y]} {
    dict incr free $y [expr {-[[$inst getBBox] getDX]}]
  }
}
set empty [expr {[tcl::mathop::+ {*}[dict values $free]] / $site_width}]
puts "Empty sites after fill: $empty"
if {$empty > 0} {
  error "$empty sites are left unfilled"
}

# Run the router's own check on the whole layout
drt::check_drc -output_file $out/reports/final_drc.rpt -marker_name final_check
set markers [[$block findMarkerCategory final_check] getMarkerCount]
puts "Router check: $markers violations"

# Rename each net that shares its name with a cell. insert_buffer numbers
# a new buffer and its net from one count, and Yosys stops on a netlist
# where a cell and a wire have the same name.
set cell_names [dict create]
foreach inst [$block getInsts] {
  dict set cell_names [$inst getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $cell_names $name]} {
    continue
  }
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL" || ![$net rename $new_name]} {
    error "net $name shares its name with a cell and can't be renamed"
  }
  puts "Renamed net $name to $new_name"
}

# Write the layout before any extraction
save_stage final
write_def $out/final.def
write_verilog $out/final.v
