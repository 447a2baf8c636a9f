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
# Aimed 45 ps ahead, and balanced to -47.4 ps on the estimates, they
# trailed by +4.5 to +37.0 ps at SS and +36.7 to +47.8 ps at FF in run
# pag-16 (the specification allows 40). The lead is made of delay
# buffers at the hub's root, which are about 0.6 times as fast at FF as at
# SS, so a further 25 ps of lead at SS gives about 15 ps at FF: aimed
# 70 ps ahead, the banks would trail by -20 to +12 ps at SS and +21 to
# +33 ps at FF on that run's wires. One delay buffer there is about
# 17.5 ps at SS, so the aim is held within 9 ps.
set cfg(block_clock_bias) 70
set cfg(block_register_tolerance) 9
# The north banks' clock pins are aimed ahead of the south banks'. In run
# pag-11, with the four pins balanced on placement estimates, the north
# banks' pins came 35 and 22 ps after the south banks' on extracted wires;
# the south banks' responses then missed hold into the hub in flat timing
# (-14.2 ps at SS) while the north banks' registers trailed the hub's by
# 48.6 ps at FF.
set cfg(block_clock_lead) {u_bank2 30 u_bank3 20}

# Corners that repair sees: setup at SS, hold at SS and FF, clock slew at TT
set cfg(repair_corners) {ss ff tt}

# Hold repair works to the SDC's 8 ps uncertainty alone, with extra margin
# only where its reason holds (see apply_hold_margins): 15 ps at the
# delay-line memories' clock pins, whose views are typical only and whose
# write pins want 50 ps of hold, and 5 ps at the banks' clock pins, for
# the checks at the banks' input pins, since a bank placed in the top
# reads hold across its boundary about 5 ps worse than alone. Run pag-16,
# with 15 ps at every endpoint, took 3,360 hold buffers at the tree and
# 727 at the ECO.
set cfg(hold_margin) 0
set cfg(macro_hold_margin) 15
set cfg(block_hold_margin) 5

# The banks' port hold budgets, met in each bank's placed context with
# ideal clocks after the hold repair (see the clock tree stage), with 3 ps
# for the difference between placement estimates and extracted wires
set cfg(block_budgets) constraints/pag_bank_budgets.csv
set cfg(block_budget_floor) 3
set cfg(block_budget_corners) {ff ss}
set cfg(block_budget_rounds) 4
set cfg(block_budget_buffer) BUFx2_ASAP7_75t_R

# The hub's 7,400 flops and shift paths took 7,480 hold buffers at the
# tree in a trial before the chains were ordered by clock gate, over the
# repair's default ceiling of a fifth of the cells
set cfg(hold_buffer_percent) 40
set cfg(cts_setup_margin) 10
set cfg(route_setup_margin) 5
# The ECO's hold repair keeps 5 ps over the margins for the full route
# after it, since the patch repairs no hold
set cfg(eco_hold_extra) 5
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

# Registers of clk on port paths stay within 5 % of the period of their
# mean clock arrival, as sign-off holds them (clk_axi's stay to sign-off,
# which has them within 6 ps of 94)
set cfg(port_skew_pct) 5
set cfg(port_skew_skip) {scan_en}
