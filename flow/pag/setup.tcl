# Top-level settings

set cfg(top) pag
set cfg(macros) {fakeregfile_32x46}
set cfg(clock_period) 941

# Read the banks as a hardened block, from the views of their own run. The
# flow's macro procs know only the kit's macros and take no corner, so they
# are wrapped here. The view's corner is the caller's variable corner
# (load_libraries and load_corners have one), else SS.
set cfg(blocks) {pag_bank}
set cfg(block_views) build/pag_bank/views

# The view's one arc from clk to each rsp_ pin comes from the bank's late
# paths. On run pag-13's layout at SS, the arcs to u_bank0's rsp_dr_key[39],
# [35] and [0] read 354.9, 345.0 and 367.2 ps, which the SDC's early derate
# of 0.95 shortens by 5 %, where flat timing of the same bank read
# 307.3 ps for [39] (0.866 of its arc). Flat timing missed hold by 13.1 ps
# on bank 0's drain-key responses while sign-off on the views read hold
# met. The flow's repair reads the blocks' early arcs at 0.85 of the
# view; sign-off reads the SDC's 0.95, and flat timing the bank itself.
set cfg(block_early_derate) 0.85
if {[info commands kit_macro_lefs] eq ""} {
  rename macro_lefs kit_macro_lefs
  rename macro_libs kit_macro_libs
}
proc macro_lefs {macros} {
  set lefs [kit_macro_lefs $macros]
  foreach block $::cfg(blocks) {
    lappend lefs $::cfg(block_views)/$block.lef
  }
  return $lefs
}
proc macro_libs {macros} {
  upvar 1 corner caller_corner
  set view_corner [expr {[info exists caller_corner] ? $caller_corner : "ss"}]
  set libs [kit_macro_libs $macros]
  foreach block $::cfg(blocks) {
    lappend libs $::cfg(block_views)/${block}_$view_corner.lib
  }
  return $libs
}

# Vt mix: flops and clock cells in LVT, logic from three flavours
set cfg(vts) {LVT RVT SLVT}

# The hash's round-1 registers address the S-box ROMs of round 2. Merged
# into the ROMs' read ports they lost their names (run pag-09), and
# sign-off's RTL check left 88 hash registers unproved.
set cfg(synth_keep_rom_registers) 1
set cfg(flop_vt) LVT

# Placement estimates of the signal wires, scaled. Run pag-13's ECO read
# the extracted capacitance of nets of 10 to 30 fF 30 % above their
# placement estimate (under 1 fF: 3 % below), and its repair read +5.0 ps
# where the routed result was -72.5 ps. Scaled by 1.25, trial pag-14's
# repair came within 12.6 ps of its global route. The routes' own
# estimates and the extraction rules are not scaled.
set cfg(signal_wire_scale) 1.25

# Flops without a scan twin are barred, as in the banks
set cfg(dont_use) {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*
}

# Size the die from the bank outline in its LEF: two banks and a channel
# across, the hub strip under two banks and a channel up, 2:1. Corners sit
# on the rows and on a 0.432 um grid, which holds both the sites and the M5
# tracks of R0 and MY copies, and each channel is at most 12 um.
set lef [open $cfg(block_views)/pag_bank.lef]
if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $lef] -> bank_width bank_height]} {
  error "no SIZE in $cfg(block_views)/pag_bank.lef"
}
close $lef
set cfg(channel_max) 12.0
set x_grid 0.432
set row_height 0.27
set west_x 0.864
set east_x [expr {floor(($west_x + $bank_width + $cfg(channel_max)) / $x_grid + 1e-6) * $x_grid}]
set die_width [expr {$east_x + $bank_width + $west_x}]
set die_height [expr {$die_width / 2}]
set core_top [expr {$die_height - 0.54}]
set north_y [expr {floor(($core_top - $bank_height) / $row_height + 1e-6) * $row_height}]
set south_y [expr {ceil(($north_y - $cfg(channel_max) - $bank_height) / $row_height - 1e-6) * $row_height}]
set cfg(die_area) [list 0 0 $die_width $die_height]
set cfg(core_area) [list 0.54 0.54 [expr {$die_width - 0.54}] $core_top]
set cfg(site) asap7sc7p5t

# Banks: lower-left corners of the outlines, mirrored but never rotated
set cfg(banks) [list \
  u_bank0 [list $west_x $south_y R0] \
  u_bank1 [list $east_x $south_y MY] \
  u_bank2 [list $west_x $north_y R0] \
  u_bank3 [list $east_x $north_y MY]]

# Channels kept free of logic by soft blockages
set cfg(blocked_channels) {vertical horizontal}

# Delay-line macros in the hub strip, under the banks. Rows in a channel
# must be wider than the M5 strap pitch to reach a strap of each net.
set cfg(macro_halo_x) 1.0
set cfg(macro_halo_y) 1.08
set cfg(regfile_channel) 7.5
set cfg(regfile_gap) 8.0
set cfg(regfile_x) 110.0
set cfg(tap_cell) TAPCELL_ASAP7_75t_R
set cfg(tap_distance) 25

# Pins: lanes on the south edge, AXI and scan on the west edge
set cfg(west_pin_step) 0.192
set cfg(pin_order) flow/pag/pin_order.csv

# Power grid: hub rails and straps up to M6, then M7 to M9 over the die
set cfg(pdn_pin_layer) M9
# M5 straps twice as dense as M6, as in the banks, and M7 straps about every
# 5.4 um. With M5 and M6 every 5.4 um and M7 every 10.8 um, static drop
# reached 5.3 % at the delay-line memories and 2.3 % at the cells around
# them (run pag-09). On that layout's cells and power, this grid with the
# memories' own M5 straps read 1.9 % and 1.0 %, and M6 every 2.7 um instead
# of the denser M7 read 2.3 %.
set cfg(pdn_m5_pitch) 2.7
set cfg(pdn_pitch) 5.4
# M5 straps over each delay-line memory, about five a net across its 6 um
set cfg(regfile_m5_pitch) 1.08
# Sign-off draws each bank's power at the bank's centre, on every one of
# its M6 supply straps. In run pag-10 (M7 pairs 0.544 apart, M8 and M9
# every 21.6 um) those nodes read 6.06 % of static drop on VDD and 4.74 %
# on VSS. Trials with sign-off's own drop script on that layout's cells and
# power: M8 every 7.2 um, 3.50 % on VDD; with M9 every 10.8 um, 2.48 %;
# with each M7 pair 0.256 apart as well, and placed so that the pair's
# middle falls within 0.11 um of every bank's centre line, 1.81 % on VDD
# and 2.05 % on VSS (run pag-11 read the same). Trials on run pag-11's
# layout and power then showed two causes. A node's drop grows with the
# M6 between it and the nearest M7 strap of its net: 1.0 to 1.2 % at
# 0.02 um, 1.7 to 1.9 % at 0.24 um. And it grows with the M8 between that
# M7 strap and the nearest M9 strap of its net: the east banks had an M9
# strap within 0.8 um, the west banks none nearer than 2.2 um, and with
# the same M7 pairs the west banks read 0.4 % more. So the M7 pitch and
# the M9 pitch each divide the 231.984 um between the west and the east
# banks' centre lines (43 and 22 times), the M7 pair's middle falls on
# every bank's centre line (each net's node 0.128 um from its strap), and
# the M9 pair's middle does too: 1.74 % on VDD and 1.70 % on VSS in that
# trial. The signal layers end at M7, so the denser M8 and M9 take no
# routing.
set cfg(m7_pitch) 5.395
set cfg(m7_spacing) 0.256
set cfg(m7_offset) 2.028
set cfg(m8_pitch) 7.2
set cfg(m9_pitch) 10.545
set cfg(m9_offset) 3.278
# M6 reserved this far past each bank's west and east edges (see the
# power grid stage)
set cfg(bank_m6_margin) 0.2

# Scan
set cfg(scan_enable_port) scan_en

# Chains of the top's own registers, one for each clock, so that no
# lockup latch is needed. The banks' chains pass through.
set cfg(scan_chain_clocks) {clk s_axi_aclk}

# Order the chains by clock gate, since chains in plain place order
# crossed between gated subtrees thousands of times, and their hold repair
# ran out of buffers (runs/pag-05-clock.rst)
set cfg(scan_order_by_gate) 1
set cfg(repair_free_ports) {scan_en}

# The chains cross from the retiming flops at the west edge to the banks'
# pins, up to 300 um, and stitching leaves those nets unbuffered: one of
# them came to the tree with a slew of 1 ns and a setup miss of 315 ps
# (run pag-07). The banks' chains run flop to neighbouring flop and need
# no repair.
set cfg(repair_after_stitch) 1

# Placement. At a target density of 0.60 the hub's logic crowded the
# middle of the strip under the banks' pins (run pag-07), and setup at
# global route was -284 ps; at 0.35 it spread over the strip and setup
# was -134 ps with no overflow (trial pag-08).
set cfg(place_density) 0.35
set cfg(place_pad) 1
set cfg(tie_cells) {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set cfg(tie_separation) 0.5
set cfg(setup_margin) 0

# Routing
set cfg(route_layers) M2-M7

# Derate the tracks by 15 %, not the banks' 25 %. After the clock tree and
# its hold buffers, 50 rounds at 25 % left the hub's centre line with
# overflow, and 10 rounds at 15 % cleared it (runs/pag-06-route.rst).
set cfg(route_adjustment) 0.15

# Repair after global route on the route's parasitics written to a file
# and read back, so that the repair does not route each change as it makes
# it: that ran single-threaded for over 80 minutes at the top's 40,000
# nets without finishing (run pag-07)
set cfg(route_repair_from_file) 1

# The ECO after detailed routing routes every net again on the kept
# guides. Keeping the untouched nets' wires saved no time at this size:
# the router's first three rounds visit the whole die either way (28 and
# 30 minutes for the first two in run pag-11's ECO, 28 and 35 in its whole
# route), and with the wires kept the router stopped in its third round on
# a pin without an access point inside its window (DRT-1231) in runs
# pag-09, pag-10 and pag-11.
set cfg(eco_keep_wires) 0
