# Top-level power grid stage

source flow/lib/stage.tcl

load_libraries ss
load_stage floorplan

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give M8 and M9 a resistance, which the platform leaves out and the grid check needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Build the hub's rails and straps up to M6 as in the banks, then M7 to M9
# over the whole die, with pins on M9. Straps stop at the banks' obstructions
# up to M6.
define_pdn_grid -name core -voltage_domains CORE -pins $cfg(pdn_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $cfg(pdn_m5_pitch) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $cfg(pdn_pitch) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $cfg(m7_spacing) -pitch $cfg(m7_pitch) \
  -offset $cfg(m7_offset)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $cfg(m8_pitch) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $cfg(m9_pitch) -offset $cfg(m9_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts out, since pdngen's default arrays break the
# deck's via spacing on them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M6 supply pins to the M7 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells pag_bank -orient {R0 MY} \
  -halo [lrepeat 4 $cfg(macro_halo_x)]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# Join the delay-line macros' M4 supply pins to M5 straps of their own,
# and those to the M6 straps. Each memory draws 0.8 mW through its pins.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_32x46 -orient {R0 MY} \
  -halo [lrepeat 4 $cfg(macro_halo_x)]
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch $cfg(regfile_m5_pitch) -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

# Reserve layers over each bank for its own wiring, leaving M5 open only
# over its pins. The abstract of a bank leaves its M6 open, so without a
# reservation the core grid's M6 straps ran straight over the banks, beside
# and onto the banks' own M6 wires (run pag-09: 49 M6 spacing and bend
# markers, and one short of VDD, VSS and two bank pins at LVS).
proc reserve_over_banks {layers {margin 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach inst [find_macros pag_bank] {
    set pin_top 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set pin_top [expr {max($pin_top, [$box yMax])}]
        }
      }
    }
    set outline [$inst getBBox]
    foreach layer $layers {
      set y_min [$outline yMin]
      if {$layer eq "M5"} {
        set y_min [expr {$y_min + $pin_top}]
      }
      odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$outline xMin] - [dbu $margin]}] $y_min \
        [expr {[$outline xMax] + [dbu $margin]}] [$outline yMax]
    }
  }
}

# M6 is reserved ahead of the grid, so that the core grid's M6 straps and
# their vias stop at each bank. The banks' grid still joins their M6
# supply pins to the M7 straps. The reservation reaches past each bank's
# west and east edges by cfg(bank_m6_margin): in runs pag-11 and pag-12 the
# router took a north bank's net up an M7 track on bank 1's west edge,
# reached it by an M6 jog whose via poked 27 nm into the bank, and left
# that short after every round.
reserve_over_banks {M6} $cfg(bank_m6_margin)

pdngen

# Keep cells out of the row just under each bank's halo. Under a bank's
# pins the core grid's M5 straps stop two rows short of the bank, so the
# rail along that row's top edge has no via stack there: in a trial on run
# pag-10's layout, cells in that row under bank 1's pins read 2.99 % of
# static drop on VSS, against at most 1.8 % elsewhere in the hub.
# The blockages leave out the tap and end cells, which the floorplan has
# placed in that row already.
set block [ord::get_db_block]
set rows_kept 0
foreach inst [find_macros pag_bank] {
  set outline [$inst getBBox]
  set top [expr {[$outline yMin] - [dbu $cfg(macro_halo_y)]}]
  set bottom [expr {$top - [dbu $row_height]}]
  set x_min [expr {[$outline xMin] - [dbu $cfg(macro_halo_x)]}]
  set x_max [expr {[$outline xMax] + [dbu $cfg(macro_halo_x)]}]
  set fixed {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$other isFixed] && [$box yMin] < $top && [$box yMax] > $bottom &&
        [$box xMax] > $x_min && [$box xMin] < $x_max} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
  set x $x_min
  foreach span [lsort -integer -index 0 $fixed] {
    lassign $span left right
    if {$left > $x} {
      odb::dbBlockage_create $block $x $bottom $left $top
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < $x_max} {
    odb::dbBlockage_create $block $x $bottom $x_max $top
  }
  incr rows_kept
}
puts "Kept cells out of the row under $rows_kept banks"

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/pdn_$net.rpt
}

# Reserve M1 to M5 over each bank as well. The abstract of a placed bank
# shows little more than its supply straps on those layers, so the routers
# would otherwise take them for the top's nets. These come after pdngen, so
# that the grid is built as before.
reserve_over_banks {M1 M2 M3 M4 M5}
puts "Reserved M1 to M6 over [llength [find_macros pag_bank]] banks"
save_stage pdn
