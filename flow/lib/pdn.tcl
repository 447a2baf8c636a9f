# Power grid stage

source flow/lib/stage.tcl

load_libraries ss
load_stage floorplan

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6, pins on the top layer
define_pdn_grid -name core -voltage_domains CORE -pins $cfg(pdn_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $cfg(pdn_m5_pitch) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $cfg(pdn_m6_pitch) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the M5 straps to the macros' M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo [lrepeat 4 $cfg(macro_halo_x)] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/pdn_$net.rpt
}
save_stage pdn
