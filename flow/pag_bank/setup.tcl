# Bank partition settings

set cfg(top) pag_bank
set cfg(macros) {fakeregfile_128x64 fakeram7_64x256}
set cfg(clock_period) 941

# Map flops, ties and buffers to LVT and logic to all three flavours.
# ABC then takes SLVT only where a path needs it, well under 35 % of cells.
set cfg(vts) {LVT RVT SLVT}
set cfg(flop_vt) LVT

# DFFHQx4 and the other flops without a scan twin are barred, so that
# every flop can be swapped for an SDFH later.
set cfg(dont_use) {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*
}

# Die and core in microns. The width is an odd multiple of half an M5
# pitch, so that a copy mirrored about its y axis keeps its M5 pins on track.
# The core holds the routed cells at 52 % utilization (runs pag_bank-02 and
# pag_bank-09), and its shape sets the hub strip's height at the top, where
# the nets across the die's centre line need about 58 um of rows
# (runs/pag-04-hub.rst). Run pag_bank-10 routed at 52.45 % of a core three
# rows shorter (77.49 um to the top of the core): hold buffers, slew repair
# and the ECO grew the cells after the outline was sized. Three more rows
# give 51.9 % on those cells, and the top keeps its die, its hub strip
# 0.81 um lower. Run pag_bank-14 on this outline read 53.62 %, its global
# route having estimated its parasitics before the clocks were defined
# (5,462 hold buffers; 817 on the same tree once that was mended); it has
# not been built again since.
set cfg(die_area) {0 0 220.008 78.99}
set cfg(core_area) {0.54 0.54 219.468 78.30}
set cfg(site) asap7sc7p5t

# Macros, taps and pins
set cfg(macro_halo_x) 1.0
set cfg(macro_halo_y) 1.08
set cfg(ram_channel) 11.0
set cfg(regfile_channel) 7.0
set cfg(tap_cell) TAPCELL_ASAP7_75t_R
set cfg(tap_distance) 25
set cfg(pin_layer) M5
set cfg(pin_step) 0.096

# The top reserves M1 to M6 over each bank, so the bank's abstract leaves
# out its M6 obstructions
set cfg(open_top_layer_in_abstract) 1

# Power grid. M5 straps stand at half the M6 pitch, so that each channel
# between the register files has a strap of both nets over its rows.
# At 5.4 um, one of them could fall in a macro's halo, without vias to
# the rails.
set cfg(pdn_pin_layer) M6
set cfg(pdn_m5_pitch) 2.7
set cfg(pdn_m6_pitch) 5.4

# Scan
set cfg(scan_enable_port) scan_en
set cfg(repair_free_ports) {scan_en}
# Order the chains by clock gate, as at the top, so that consecutive flops
# share a gated clock and fewer shift paths cross between subtrees
set cfg(scan_order_by_gate) 1

# Placement
set cfg(place_density) 0.60
set cfg(place_pad) 1
set cfg(tie_cells) {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set cfg(tie_separation) 0.5
set cfg(setup_margin) 0

# Routing
set cfg(route_layers) M2-M6
set cfg(route_adjustment) 0.25
