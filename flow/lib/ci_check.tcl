# Checks of a globally placed level for CI

source flow/lib/stage.tcl

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

load_libraries ss
load_stage $::env(STAGE)

# Read the SDC: every name must match
puts "Checking constraints"
timing_setup
if {[catch {read_sdc_strict $::env(SDC_FILE)} message]} {
  fail $message
}

# Find unconstrained endpoints, unclocked registers and loops
tee -variable setup_log {check_setup -verbose}
foreach line [split [string trim $setup_log] "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}
tee -quiet -variable unconstrained_log {report_checks -unconstrained -group_path_count 1 -format end}
if {[regexp -nocase {unconstrained} $unconstrained_log]} {
  puts $unconstrained_log
  fail "report_checks found unconstrained paths"
}

# Check macros: fixed, unrotated, inside the core, on rows and sites, apart
puts "Checking macros"
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_origin [$row getOrigin]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [lindex $row_origin 0]) % $site_width != 0 ||
      ([$box yMin] - [lindex $row_origin 1]) % $row_height != 0} {
    fail "macro $name is off the placement grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "[llength $macros] macros checked"

# Legalize the global placement and check it with the macros
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Check that both supply nets reach every instance
puts "Checking the power grid"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/reports/ci_grid_$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "CI checks of $cfg(top): [llength $failures] failures"
  exit 1
}
puts "CI checks of $cfg(top): all passed"
