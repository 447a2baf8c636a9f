# Flat timing of the block and its banks

source flow/lib/platform.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL pag]
set top_netlist [setting TOP_NETLIST build/pag/final.v]
set bank_netlist [setting BANK_NETLIST build/pag_bank/final.v]
set top_spef [setting TOP_SPEF build/pag/final_{corner}.spef]
set bank_spef [setting BANK_SPEF build/pag_bank/final_{corner}.spef]
set out [setting OUT_DIR build/own_checks/flat_timing_$level]
set threads [setting THREADS 4]
set bench_latency [setting BENCH_LATENCY 12]
set time_limit [setting TIME_LIMIT 3600]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set modes {func scan_shift}
set corners {ss tt ff}

proc spef_path {pattern corner} {
  return [string map [list "{corner}" $corner "{CORNER}" [string toupper $corner]] $pattern]
}

proc sdc_file {level mode} {
  return constraints/${level}_$mode.sdc
}

# The corner's cells, the sequential ones mended into folder as sign-off
# reads them. Drop the condition of each clock gate's falling-only arc,
# because OpenSTA otherwise turns off the gate's rising arc wherever the
# condition holds: with scan_en at 1 no clock would pass an open gate.
proc mended_libs {corner vts folder} {
  set libs {}
  foreach lib [platform_libs $corner $vts] {
    if {![string match *_SEQ_* [file tail $lib]]} {
      lappend libs $lib
      continue
    }
    set mended $folder/[regsub {\.gz$} [file tail $lib] {}]
    if {![file exists $mended]} {
      set channel [open $lib rb]
      if {[string match *.gz $lib]} {
        zlib push gunzip $channel
      }
      set text [read $channel]
      close $channel
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      # A kit without the arc would time as before, unnoticed
      if {$count == 0} {
        error "no clock gate arc to mend in $lib"
      }
      # Write through a temporary file
      file mkdir $folder
      set channel [open $mended.[pid].tmp wb]
      puts -nonewline $channel $text
      close $channel
      file rename -force $mended.[pid].tmp $mended
      puts "flat_timing: mended $count clock gate arcs of [file tail $lib] into $mended"
    }
    lappend libs $mended
  }
  return $libs
}

# Time one mode at one corner in this session
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set corner $::env(CORNER)

  # Read the corner's cells, mended, every macro and the netlists
  foreach lib [mended_libs $corner {LVT RVT SLVT} $out/kit] {
    read_liberty $lib
  }
  set macros {fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256}
  foreach lib [macro_libs $macros] {
    read_liberty $lib
  }
  read_verilog $bank_netlist
  if {$level eq "pag"} {
    read_verilog $top_netlist
  }
  link_design $level

  # Read the parasitics, the bank's once for each of its places. They come
  # before the SDC, whose port delays count from the register nearest the
  # mean clock arrival when it is read.
  if {$level eq "pag"} {
    if {$top_spef ne "none"} {
      read_spef [spef_path $top_spef $corner]
    }
    foreach bank $banks {
      read_spef -path $bank [spef_path $bank_spef $corner]
    }
  } else {
    read_spef [spef_path $bank_spef $corner]
  }

  # Read the level's constraints on the built tree
  # The top's SDC derates only its own macros, so the banks' 10 % on theirs
  # is set here as in the bank's SDC.
  set ::clock_tree_built 1
  read_sdc [sdc_file $level $mode]
  set_propagated_clock [all_clocks]
  if {$level eq "pag"} {
    set cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }

  # Count drivers of loaded nets that the parasitics miss
  report_parasitic_annotation -report_unannotated > $out/${mode}_${corner}_annotation.txt
  set file [open $out/${mode}_${corner}_annotation.txt]
  set annotation [read $file]
  close $file
  set missing 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    # A driver is a cell's output pin or an input port. A port's net
    # counts as loaded when any pin stands on it; a name that is neither
    # counts as missing.
    set pin [get_pins -quiet $name]
    set net ""
    set loaded 0
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set loaded [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1}]
    } else {
      set port [get_ports -quiet $name]
      if {$port ne ""} {
        set pin $port
        set net [get_nets -quiet $name]
        set loaded [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}]
      }
    }
    if {$pin eq "" || $loaded} {
      incr missing
      if {$missing <= 5} {
        puts "flat_timing: no parasitics for the net of $name"
      }
    }
  }

  # Report slack
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "FLAT SLACK setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f setup_failing=%d hold_failing=%d unannotated=%d" \
    $setup $tns $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] $missing]
  report_checks -path_delay max -format full_clock_expanded -digits 1 > $out/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -format full_clock_expanded -digits 1 > $out/${mode}_${corner}_hold.rpt

  # The worst setup and hold path of each class of the block: from the
  # hub into a bank (through the banks' input pins), from a bank to the
  # hub (through their output pins), between registers inside the banks,
  # and from the AXI clock's registers to the core clock's. A class with
  # no path prints none.
  proc class_line {class args} {
    set fields "class=$class"
    foreach {delay label} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] 0]
      if {$path eq ""} {
        append fields " ${label}_ps=none"
        continue
      }
      append fields [format " %s_ps=%.1f %s_from=%s %s_to=%s" $label [get_property $path slack] \
        $label [get_full_name [get_property $path startpoint]] $label [get_full_name [get_property $path endpoint]]]
    }
    puts "FLAT CLASS $fields"
  }
  if {$level eq "pag"} {
    set bank_inputs {}
    set bank_outputs {}
    foreach bank $banks {
      foreach pin [get_pins $bank/*] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "clk"} {
          continue
        }
        if {[get_property $pin direction] eq "input"} {
          lappend bank_inputs $pin
        } else {
          lappend bank_outputs $pin
        }
      }
    }
    set bank_registers {}
    foreach cell [all_registers -cells] {
      if {[string match u_bank* [get_full_name $cell]]} {
        lappend bank_registers $cell
      }
    }
    class_line hub_to_bank -through $bank_inputs
    class_line bank_to_hub -through $bank_outputs
    class_line inside_bank -from $bank_registers -to $bank_registers
    set axi [get_clocks -quiet clk_axi]
    set core [get_clocks -quiet clk]
    if {$axi ne "" && $core ne ""} {
      class_line axi_to_core -from $axi -to $core
    } else {
      puts "FLAT CLASS class=axi_to_core setup_ps=none hold_ps=none"
    }
  }

  if {$mode ne "func" || $corner ne "ss"} {
    exit 0
  }

  # Return the registers and macros whose data inputs the given pins reach
  # Follow data inputs only. In the stitched netlist the scan chains join
  # neighbouring registers through SI, which shortened the walk through
  # each bank from 12 stages to 10.
  proc next_stage {pins} {
    if {[llength $pins] == 0} {
      return {}
    }
    set cells {}
    set seen [dict create]
    foreach pin [get_fanout -from $pins -flat -endpoints_only -trace_arcs timing] {
      if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in {SI SE}} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![dict exists $seen [get_full_name $cell]]} {
        dict set seen [get_full_name $cell] 1
        lappend cells $cell
      }
    }
    return $cells
  }

  proc outputs_of {cells} {
    set pins {}
    foreach cell $cells {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }
    return $pins
  }

  # Walk register stages from the start cells until a target is reached
  # With a bank named, the walk must enter that bank at the registers of
  # its count-min request port and leave it from those of its count-min
  # response port: phase 0 is the hub before the bank, 1 inside it and 2
  # the hub after it. Other banks are never entered.
  proc walk {start targets {bank ""} {banks {}} {entry {}} {exit {}}} {
    set goal [expr {$bank eq "" ? 0 : 2}]
    set visited [dict create]
    set frontier [dict create 0 $start 1 {} 2 {}]
    foreach cell $start {
      dict set visited 0,[get_full_name $cell] 1
    }
    for {set stage 1} {$stage <= 40} {incr stage} {
      set next [dict create 0 {} 1 {} 2 {}]
      foreach phase {0 1 2} {
        set leaving {}
        set staying {}
        foreach cell [dict get $frontier $phase] {
          if {$phase == 1 && [dict exists $exit [get_full_name $cell]]} {
            lappend leaving $cell
          } else {
            lappend staying $cell
          }
        }
        foreach group {staying leaving} {
          foreach cell [next_stage [outputs_of [set $group]]] {
            set name [get_full_name $cell]
            set inside ""
            foreach other $banks {
              if {[string match $other/* $name]} {
                set inside $other
              }
            }
            if {$bank eq ""} {
              set to 0
            } elseif {$inside ne "" && $inside ne $bank} {
              continue
            } elseif {$phase == 0} {
              if {$inside eq ""} {
                set to 0
              } elseif {[dict exists $entry $name]} {
                set to 1
              } else {
                continue
              }
            } elseif {$phase == 1} {
              if {$inside ne ""} {
                set to 1
              } elseif {$group eq "leaving"} {
                set to 2
              } else {
                continue
              }
            } elseif {$inside eq ""} {
              set to 2
            } else {
              continue
            }
            if {![dict exists $visited $to,$name]} {
              dict set visited $to,$name 1
              dict lappend next $to $cell
            }
          }
        }
      }
      foreach cell [dict get $next $goal] {
        if {[dict exists $targets [get_full_name $cell]]} {
          return $stage
        }
      }
      set frontier $next
    }
    return -1
  }

  proc names_of {cells} {
    set names [dict create]
    foreach cell $cells {
      dict set names [get_full_name $cell] 1
    }
    return $names
  }

  # Count the round trip through each bank, or the bank's own stages
  if {$level eq "pag"} {
    set ingress [next_stage [get_ports in0_data*]]
    set egress [names_of [get_fanin -to [get_ports {out0_data* out0_valid}] -flat -startpoints_only -only_cells]]
    puts "flat_timing: [llength $ingress] ingress and [dict size $egress] egress registers on lane 0"
    foreach bank $banks {
      set entry [names_of [next_stage [get_pins $bank/req_cm0_index*]]]
      set exit [names_of [get_fanin -to [get_pins $bank/rsp_cm0_bytes*] -flat -startpoints_only -only_cells]]
      puts "FLAT ROUNDTRIP instance=$bank stages=[walk $ingress $egress $bank $banks $entry $exit]"
    }
  } else {
    set request [next_stage [get_ports req_cm0_index*]]
    set response [names_of [get_fanin -to [get_ports rsp_cm0_bytes*] -flat -startpoints_only -only_cells]]
    puts "flat_timing: [llength $request] request and [dict size $response] response registers"
    puts "FLAT ROUNDTRIP instance=$level stages=[walk $request $response]"
  }
  exit 0
}

# Check the inputs, then run each session and judge the figures
file mkdir $out
set failures {}
set inputs [list $bank_netlist]
if {$level eq "pag"} {
  lappend inputs $top_netlist
}
foreach corner $corners {
  lappend inputs [spef_path $bank_spef $corner]
  if {$level eq "pag" && $top_spef ne "none"} {
    lappend inputs [spef_path $top_spef $corner]
  }
}
foreach file $inputs {
  if {![file exists $file]} {
    lappend failures "not built: $file"
  }
}
if {[llength $failures] > 0} {
  puts "FLAT TIMING FAIL ($level): [join [lsort -unique $failures] {; }]"
  exit 1
}

# Mend the kit afresh for this run
file delete -force $out/kit
foreach corner $corners {
  mended_libs $corner {LVT RVT SLVT} $out/kit
}

set trips {}
set class_rows {}
foreach mode $modes {
  foreach corner $corners {
    set log $out/${mode}_$corner.log
    puts "flat_timing: $level $mode at [string toupper $corner], log $log"
    set ::env(MODE) $mode
    set ::env(CORNER) $corner
    set ::env(LEVEL) $level
    set ::env(OUT_DIR) $out
    set start [clock seconds]
    if {[catch {exec timeout $time_limit sta -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1} message]} {
      lappend failures "$mode [string toupper $corner]: the session stopped ([lindex [split $message \n] end]), see $log"
      continue
    }
    set text [read [set file [open $log]]]
    close $file
    if {![regexp {FLAT SLACK setup_wns=(\S+) setup_tns=(\S+) hold_wns=(\S+) setup_failing=(\d+) hold_failing=(\d+) unannotated=(\d+)} \
          $text -> setup tns hold setup_failing hold_failing missing]} {
      lappend failures "$mode [string toupper $corner]: no slack in $log"
      continue
    }
    puts [format "flat_timing: %s %s setup WNS %+.1f ps, TNS %.1f ps, hold WNS %+.1f ps, %d nets without parasitics, %d s" \
      $mode [string toupper $corner] $setup $tns $hold $missing [expr {[clock seconds] - $start}]]
    if {$setup < 0 || $hold < 0 || $missing > 0} {
      lappend failures "$mode [string toupper $corner]: setup $setup ps ($setup_failing endpoints), hold $hold ps ($hold_failing endpoints), $missing nets without parasitics"
    }
    foreach {- instance stages} [regexp -all -inline {FLAT ROUNDTRIP instance=(\S+) stages=(-?\d+)} $text] {
      dict set trips $instance $stages
    }
    # Each class's worst paths, into the class table
    if {$level eq "pag"} {
      set found 0
      foreach line [split $text "\n"] {
        if {![string match "FLAT CLASS *" $line]} {
          continue
        }
        set fields [dict create]
        foreach pair [lrange [split $line] 2 end] {
          if {![regexp {^(\w+)=(\S+)$} $pair -> key value]} {
            lappend failures "$mode [string toupper $corner]: unparsed class line in $log: $line"
            continue
          }
          dict set fields $key $value
        }
        incr found
        set class [dict get $fields class]
        foreach label {setup hold} {
          set slack [dict get $fields ${label}_ps]
          if {$slack eq "none"} {
            if {$class ne "axi_to_core"} {
              lappend failures "$mode [string toupper $corner]: no $label path from $class"
            }
            lappend class_rows [list $mode $corner $class $label none - -]
          } else {
            lappend class_rows [list $mode $corner $class $label $slack \
              [dict get $fields ${label}_from] [dict get $fields ${label}_to]]
          }
        }
      }
      if {$found != 4} {
        lappend failures "$mode [string toupper $corner]: $found of 4 path classes in $log"
      }
    }
  }
}

# The table of path classes
if {$level eq "pag"} {
  set table [open $out/classes.txt w]
  puts $table [format "%-10s %-6s %-12s %-6s %10s  %s" mode corner class check slack_ps "worst path"]
  foreach row $class_rows {
    lassign $row mode corner class label slack from to
    set line [format "%-10s %-6s %-12s %-6s %10s  %s" $mode [string toupper $corner] $class $label $slack \
      [expr {$slack eq "none" ? "no path" : "$from -> $to"}]]
    puts $table $line
    puts "flat_timing: $line"
  }
  close $table
}

# Judge the round trips: equal in every bank and to the bench's latency
if {$level eq "pag"} {
  if {[dict size $trips] != [llength $banks]} {
    lappend failures "round trips found for [dict size $trips] banks"
  }
  dict for {instance stages} $trips {
    puts "flat_timing: $instance round trip $stages register stages, ingress register to egress register"
    if {$stages != $bench_latency} {
      lappend failures "$instance round trip is $stages stages, against the bench's $bench_latency cycles"
    }
  }
} else {
  dict for {instance stages} $trips {
    puts "flat_timing: $instance has $stages register stages from its count-min request registers to its response registers"
    if {$stages < 1} {
      lappend failures "no register path from request to response ports"
    }
  }
}

if {[llength $failures] > 0} {
  puts "FLAT TIMING FAIL ($level): [join $failures {; }]"
  exit 1
}
puts "FLAT TIMING PASS ($level): setup and hold met in both modes at SS, TT and FF"
