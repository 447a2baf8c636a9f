# Sessions of the hand-off step and its check, in OpenROAD or OpenSTA.
# Every file comes from the hand-off folder, but the kit's cells and
# macros, which come from $FLOW_HOME/platforms/asap7 through
# flow/lib/platform.tcl, and the SDC named in SDC.
#
# Environment:
#   TASK     views: read the levels' LEFs (OpenROAD) and the Liberty files
#            named in LIBS
#            timing: time one level in one mode at one corner
#   HANDOFF  the hand-off folder
#   LEVEL, MODE, CORNER (timing)
#   SDC      the SDC to time with (timing; default the hand-off's own for
#            the mode and corner)
#   MENDED   folder for the mended copies of the kit's sequential Liberty
#            files (timing)
#   CENSUS   0 to skip counting the instances by master (timing), as the
#            hand-off step does
#   MACROS   the level's macros (timing), the partition's and the block's (views)
#   PARTITION the hardened partition that the level holds, or empty
#   THREADS  thread count (OpenROAD)
#
# Output lines start with CHECK; the session ends with "CHECK DONE".

source flow/lib/platform.tcl

set handoff $::env(HANDOFF)
set vts {LVT RVT SLVT}
set in_openroad [expr {[info commands read_lef] ne ""}]
if {$in_openroad} {
  set_thread_count $::env(THREADS)
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

# Run a command in the caller's scope and keep what it prints in a
# variable; an error goes on after the output is shown
proc capture {var_name command} {
  upvar 1 $var_name text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result options]
  set text [sta::redirect_string_end]
  if {$code} {
    puts -nonewline $text
    return -options $options $result
  }
  return $result
}

# Run a command and stop on any warning or error that it prints
proc strict {args} {
  capture text $args
  puts -nonewline $text
  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] warnings from [lindex $args 0] [lindex $args end]: [lindex $faults 0]"
  }
}

# The kit's sequential cells as sign-off reads them. Drop the condition
# of each clock gate's falling-only arc, because OpenSTA otherwise turns
# off the gate's default arc wherever the condition holds: a gate held
# open by scan_en in scan_shift would pass no rising edge, and every
# register behind it would go untimed.
proc mended_libs {corner vts} {
  set libs {}
  foreach lib [platform_libs $corner $vts] {
    if {![string match *_SEQ_* [file tail $lib]]} {
      lappend libs $lib
      continue
    }
    set mended $::env(MENDED)/[regsub {\.gz$} [file tail $lib] {}]
    if {![file exists $mended]} {
      set channel [open $lib rb]
      if {[string match *.gz $lib]} {
        zlib push gunzip $channel
      }
      set text [read $channel]
      close $channel
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      puts "CHECK mended file=[file tail $lib] arcs=$count"
      file mkdir $::env(MENDED)
      set channel [open $mended.tmp wb]
      puts -nonewline $channel $text
      close $channel
      file rename -force $mended.tmp $mended
    }
    lappend libs $mended
  }
  return $libs
}

if {$::env(TASK) eq "views"} {
  read_lef [platform_tech_lef]
  foreach level {pag_bank pag} {
    read_lef $handoff/$level/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      error "no macro $level in $handoff/$level/$level.lef"
    }
    puts [format "CHECK lef level=%s width=%.3f height=%.3f pins=%d" $level \
      [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]
    foreach mterm [$master getMTerms] {
      puts "CHECK lefpin level=$level pin=[$mterm getName] direction=[$mterm getIoType] use=[$mterm getSigType]"
    }
  }
  # One Liberty file at a time, so that a file that does not read fails
  # alone
  foreach file $::env(LIBS) {
    set ::env(LIBS) [list $file]
    if {[catch {source scripts/handoff_read_liberty.tcl} message]} {
      puts "Error: $message"
      puts "CHECK liberty_error file=$file"
    }
  }
  puts "CHECK DONE"
  exit
}

# Timing of one level: the kit at this corner, the partition's views from
# the hand-off, the routed netlist and its SPEF, then the mode's SDC
set level $::env(LEVEL)
set corner $::env(CORNER)
set partition $::env(PARTITION)
if {$in_openroad} {
  read_lef [platform_tech_lef]
  foreach lef [platform_cell_lefs $vts] {
    read_lef $lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform_dir/lef/$macro.lef
  }
  if {$partition ne ""} {
    read_lef $handoff/$partition/$partition.lef
  }
}
foreach lib [mended_libs $corner $vts] {
  read_liberty $lib
}
foreach macro $::env(MACROS) {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {$partition ne ""} {
  read_liberty $handoff/$partition/${partition}_$corner.lib
}
read_verilog $handoff/$level/final.v
link_design $level

# Instances by master; a master without a timing view may only be a
# filler or tap cell
if {![info exists ::env(CENSUS)] || $::env(CENSUS)} {
  set masters [dict create]
  set untimed [dict create]
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    dict incr masters $master
  }
  dict for {master count} $masters {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      dict set untimed $master $count
    }
  }
  foreach macro [concat $::env(MACROS) $partition] {
    puts "CHECK instances master=$macro count=[expr {[dict exists $masters $macro] ? [dict get $masters $macro] : 0}]"
  }
  puts "CHECK netlist instances=[llength [get_cells *]] ports=[llength [get_ports *]]\
    untimed=[join [lmap {master count} $untimed {string cat $master:$count}] ,]"
  if {$in_openroad} {
    set block [ord::get_db_block]
    puts "CHECK database instances=[llength [$block getInsts]] nets=[llength [$block getNets]]"
  }
}

# Parasitics before the SDC, whose port delays count from the register
# nearest the mean clock arrival when it is read
strict read_spef $handoff/$level/final_$corner.spef
capture annotation {report_parasitic_annotation -report_unannotated}
set loaded 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    # A port's net has the port's name in a flat netlist
    set net [get_nets -quiet $name]
    puts "CHECK unannotated_port name=$name"
  } else {
    error "unparsed line of the annotation report: $line"
  }
  set loads 0
  if {[llength $net] == 1} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                     + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads > 0} {
    incr loaded
  } else {
    incr unloaded
  }
}
puts "CHECK spef unannotated_with_loads=$loaded unannotated_without_loads=$unloaded"

set ::clock_tree_built 1
set sdc $handoff/$level/${level}_$::env(MODE)_$corner.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
strict read_sdc $sdc
set_propagated_clock [all_clocks]

# Register clock pins that at_mean_arrival chose, where the SDC asked
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    puts "CHECK reference clock=$clock pin=$pin"
  }
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts [format "CHECK timing setup_ps=%.2f hold_ps=%.2f clocks=%s" $setup $hold \
  [join [lmap clock [all_clocks] {get_property $clock name}] ,]]
puts "CHECK DONE"
