# Bank clock tree and repair settings

# Clock buffers in the flop Vt
set cfg(cts_buffers) {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cfg(cts_root_buffer) BUFx16f_ASAP7_75t_L
set cfg(cts_cluster_size) 20
set cfg(cts_cluster_diameter) 40
# Leaf nets whose pins spread wider than this (width plus height, um) are
# split into groups with a buffer each (see the clock tree stage). In run
# pag_bank-15 one leaf net fed four clock gates 70 um apart; routed, it
# reached the exact table's write and hold gates through 130 um of wire,
# at 127 ps of slew at SS, and their 104 and 97 registers came 42 ps after
# the ungated ones on extracted wires, against 5 ps on the tree's
# estimates.
set cfg(clock_leaf_span) 60
# Clock gates' registers that lead the ungated ones are delayed, a buffer
# at a time, as at the top
set cfg(gated_clock_tolerance) 10
set cfg(gated_clock_rounds) 8
set cfg(clock_delay_buffer) BUFx4f_ASAP7_75t_L

# A clock gate with at least this many registers in a channel between
# memories, and others in the open rows, gets a copy for the channel
set cfg(gate_copy_min) 8

# Macros hang on trunks above the register tree's leaves, moved up until
# they lead the registers. The lead helps the read paths and the write
# ports' 50 ps hold, and the write paths have over 150 ps to spare. The
# buffers are small, because those at the macros' clock pins stand where
# the supply drops most.
set cfg(macro_trunk_buffer) BUFx12f_ASAP7_75t_L
set cfg(macro_clock_buffer) BUFx4f_ASAP7_75t_L
set cfg(macro_clock_levels) 2
set cfg(macro_clock_lead) 60

# Corners that repair sees: setup at SS, hold at SS and FF, clock slew at TT
set cfg(repair_corners) {ss ff tt}

# Hold repair works to the SDC's 8 ps uncertainty alone, with extra margin
# only where its reason holds (see apply_hold_margins). The memories'
# views are typical only and their write pins want 50 ps of hold: 15 ps
# at their clock pins. A bank placed in the top reads hold across its
# boundary about 5 ps worse than alone: 5 ps on the ports' hold budgets.
# Run pag_bank-15, with 15 ps at every endpoint, took 3,989 hold buffers
# among 22,950 routed cells.
set cfg(hold_margin) 0
set cfg(macro_hold_margin) 15
set cfg(port_hold_margin) 5
set cfg(port_budgets) constraints/pag_bank_budgets.csv
set cfg(hold_buffer_percent) 20
set cfg(cts_setup_margin) 10
set cfg(route_setup_margin) 5
# The ECO's hold repair keeps no extra margin, since the patch after its
# full route repairs setup and hold on the final extraction. There the
# flow's timing of its own extraction matched sign-off's on run
# pag_bank-17 (setup at SS 10.88 ps in both, hold at FF 4.57 in both, the
# hold at SS 9.76 against 10.93), so the patch repairs to the SDC and the
# hold margins of apply_hold_margins, and 2 ps for the changed nets' new
# wires.
set cfg(eco_hold_extra) 0
set cfg(patch_setup_margin) 2
set cfg(patch_hold_margin) 2

# A net of 96 loads read 18 % over the slew limit once extracted, and
# within it on global-route estimates
set cfg(slew_margin) 25
set cfg(cap_margin) 10

# Clock nets above the rows' pin layers, on the layers that the estimate uses
set cfg(clock_route_layers) M4-M6

# Fill cells, rails only, in every Vt since the placer fills each
# implant with its own
set cfg(fill_cells) {}
foreach vt $cfg(vts) {
  lappend cfg(fill_cells) FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}

# Vt swap on the repaired bank's extracted wires, for the last setup misses
set cfg(vt_swap_margin) 10
set cfg(vt_swap_rounds) 5

# Registers on port paths stay within 5 % of the period of their mean
# clock arrival, as sign-off holds them. The scan enable is held by case
# analysis in both modes, and the scan ports count.
set cfg(port_skew_pct) 5
set cfg(port_skew_skip) {scan_en}
