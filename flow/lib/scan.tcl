# Scan flop replacement stage

source flow/lib/stage.tcl

load_libraries ss
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $cfg(scan_enable_port)] getNet]

# Swap every flop for its scan twin (DFFHQNx1 to SDFHx1). Scan flops only
# have QN, as the plain ones that synthesis may use. SI stays on scan_en
# until the chains are stitched, so it is low in functional mode and needs
# no tie cells.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    lappend missing $master_name
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops"

# Stop on flops that have no scan twin
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DH|DL)} [[$inst getMaster] getName]]} {
    puts "No scan twin for [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops are not scan flops"
}

# Check that every clock gate has its test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
      error "clock gate [$inst getName] has its SE off scan_en"
    }
    incr gates
  }
}
puts "$gates clock gates have SE on scan_en"
save_stage scan
