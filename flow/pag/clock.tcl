# Top-level clock tree and repair settings

# Clock buffers in the flop Vt
set cfg(cts_buffers) {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cfg(cts_root_buffer) BUFx16f_ASAP7_75t_L
# Leaves of at most 10 registers within 20 um. With 20 and 40, the hub's
# sparse rows gave leaf nets up to 140 um long (run pag-09): their clock
# pins reached 122 ps of slew at TT, and the hub's registers spread over
# 122 ps on extracted wires.
set cfg(cts_cluster_size) 10
set cfg(cts_cluster_diameter) 20
# Leaf nets whose registers spread wider than this (width plus height, um)
# are split into groups with a buffer each. In run pag-10 the clock pins of
# leaves up to 100 um kept within the clock slew limit, and the four of
# 150 um did not. At 40 um, with groups of at most 10 as well, a trial on
# pag-10's tree split 324 nets with 682 buffers. At 80 um, run pag-11 left
# a leaf of 73 um whose farthest clock pin, 51 um from the buffer, read
# 104 ps of slew at TT and came 147 ps after the registers' mean at SS.
set cfg(clock_leaf_span) 60

# Clock gates' registers are delayed to the ungated ones (see the clock
# tree stage), a buffer at a time
set cfg(gated_clock_tolerance) 10
set cfg(gated_clock_rounds) 8

# Delay-line macros hang on trunks above the register tree's leaves, as in
# the banks, aimed well ahead of the registers. Their read data crosses the
# hub to the insert registers through 870 to 1,050 ps of logic and wire
# (global routes of runs pag-11 and pag-13), while their write ports take
# data from registers beside them. With a lead of 60 ps, the memories'
# clock came 21 to 36 ps ahead of those insert registers' early arrival,
# and the read path missed setup by up to 122 ps at global route (pag-13).
# The buffer at each memory's clock pins is a BUFx8: a BUFx4f there took
# 85 ps and left 122 ps of slew at SS.
set cfg(macro_trunk_buffer) BUFx12f_ASAP7_75t_L
set cfg(macro_clock_buffer) BUFx8_ASAP7_75t_L
set cfg(macro_clock_levels) 2
set cfg(macro_clock_lead) 120

# Banks hang on a branch of their own from the clock port, with a buffer
# just south of each bank's clock pin. The roots are delayed a buffer at a
# time until the banks' registers and the hub's agree within 15 ps.
set cfg(block_root_buffer) BUFx16f_ASAP7_75t_L
set cfg(block_clock_buffer) BUFx12f_ASAP7_75t_L
set cfg(block_clock_buffer_gap) 2.0
set cfg(clock_delay_buffer) BUFx4f_ASAP7_75t_L
set cfg(block_clock_tolerance) 15
# The banks' registers are aimed this far ahead of the hub's on placement
# estimates. In run pag-10, balanced to agree there, they trailed the hub's
# by 41 and 43 ps (south) and 65 and 82 ps (north) on extracted wires.
set cfg(block_clock_bias) 45
# The north banks' clock pins are aimed ahead of the south banks'. In run
# pag-11, with the four pins balanced on placement estimates, the north
# banks' pins came 35 and 22 ps after the south banks' on extracted wires;
# the south banks' responses then missed hold into the hub in flat timing
# (-14.2 ps at SS) while the north banks' registers trailed the hub's by
# 48.6 ps at FF.
set cfg(block_clock_lead) {u_bank2 30 u_bank3 20}

# Corners that repair sees: setup at SS, hold at SS and FF, clock slew at TT
set cfg(repair_corners) {ss ff tt}

# A bank placed in the top reads hold about 5 ps worse than alone, which
# the banks keep as margin, and the delay-line memories want about 50 ps
set cfg(hold_margin) 15

# The hub's 7,400 flops and shift paths took 7,480 hold buffers at the
# tree in a trial before the chains were ordered by clock gate, over the
# repair's default ceiling of a fifth of the cells
set cfg(hold_buffer_percent) 40
set cfg(cts_setup_margin) 10
set cfg(route_setup_margin) 5
set cfg(slew_margin) 25
set cfg(cap_margin) 10

# Repair at global route moves only new and resized cells
set cfg(route_keep_unchanged) 1

# Clock nets on M4 to M7, since the banks' branches cross the channels
set cfg(clock_route_layers) M4-M7

# Fill cells, rails only, in every Vt
set cfg(fill_cells) {}
foreach vt $cfg(vts) {
  lappend cfg(fill_cells) FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}

# Vt swap on the repaired top's extracted wires, for the last setup misses
set cfg(vt_swap_margin) 10
set cfg(vt_swap_rounds) 5
