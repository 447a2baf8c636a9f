# Repair and detailed placement stage

source flow/lib/stage.tcl

load_libraries ss
load_stage global_place
timing_setup
read_sdc_strict $::env(SDC_FILE)
set_flow_dont_use

# Lift the SDC's case analysis on the scan enable. Held constant, its net
# (every SE and SI) would get no buffers from repair_design.
foreach port $cfg(repair_free_ports) {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement

# Give every tie load its own tie cell
foreach {cell port} $cfg(tie_cells) {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation $cfg(tie_separation) [get_name [get_property $lib_cell library]]/$cell/$port
}

# Merge the tie cells of each macro into one. Its write mask alone would
# otherwise take 64.
set block [ord::get_db_block]
set merged 0
foreach {cell port} $cfg(tie_cells) {
  set master [[ord::get_db] findMaster $cell]
  set keep [dict create]
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} {
      continue
    }
    set net [[$tie findITerm $port] getNet]
    set loads [lsearch -all -inline -not [$net getITerms] [$tie findITerm $port]]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    set macro [[[lindex $loads 0] getInst] getName]
    if {![dict exists $keep $macro]} {
      dict set keep $macro $net
      continue
    }
    set load [lindex $loads 0]
    $load disconnect
    $load connect [dict get $keep $macro]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr merged
  }
}
puts "Removed $merged tie cells on macro pins"
estimate_parasitics -placement
repair_design

# Legalize, repair setup at the slow corner, legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $cfg(setup_margin) -verbose
detailed_placement
mirror_cells
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage placed
write_def $out/placed.def
write_verilog $out/placed.v
