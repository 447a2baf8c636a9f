# OpenROAD session helpers

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

set out $::env(OUT_DIR)
file mkdir $out/reports

set_thread_count $::env(THREADS)
suppress_message STA 1212

# Read the kit and the macros for one corner
proc load_libraries {corner} {
  global cfg
  read_lef [platform_tech_lef]
  foreach lef [platform_cell_lefs $cfg(vts)] {
    read_lef $lef
  }
  foreach lef [macro_lefs $cfg(macros)] {
    read_lef $lef
  }
  foreach lib [platform_libs $corner $cfg(vts)] {
    read_liberty $lib
  }
  foreach lib [macro_libs $cfg(macros)] {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_db $::out/$name.odb
}

# Write through a temporary file, so that a failed stage leaves no database
proc save_stage {name} {
  write_db $::out/$name.odb.tmp
  file rename -force $::out/$name.odb.tmp $::out/$name.odb
}

# Read an SDC and stop on any name that matches nothing
proc read_sdc_strict {file} {
  tee -variable ::sdc_log [list read_sdc $file]
  set misses {}
  foreach line [split $::sdc_log "\n"] {
    if {[regexp {STA-(0363|0364|0365|0366|0367|0368|0473|0474)|not found} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    error "[llength $misses] unmatched names in $file"
  }
}

# Wire RC, OCV derates and the macros' typical-view margin. Clock wires
# are estimated on M5, since the platform's figure for them is too high.
# Call it ahead of read_sdc, so that derates in the SDC take precedence.
proc timing_setup {{derate 1}} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {!$derate} {
    return
  }
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind 0.95
    set_timing_derate -late $kind 1.05
  }
  foreach macro $::cfg(macros) {
    set cells [get_lib_cells */$macro]
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

proc set_flow_dont_use {} {
  foreach pattern $::cfg(dont_use) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
