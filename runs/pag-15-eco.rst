pag-15: the top on run pag_bank-15's bank, with the skid FIFO's new gates
=========================================================================

The main checkout built the top from synthesis to GDS on run
``pag_bank-15``'s bank (its databases and views copied in, its stages held
with ``-o``). The RTL is that of ``375d00a``: the skid FIFOs' clock gates
no longer take their enables from the pop. The flow up to detailed routing
is that of ``f012f50`` (signal wires' placement estimates scaled by 1.25
at the top); the ECO and the stages after it that of ``d6b486b`` (the
flow's repair reads the banks' early arcs at 0.85 of the view), with the
stages before the ECO held with ``-o``. Synthesis to global route ran at
12 threads, detailed routing at 8, the ECO and the stages after it at 12.

Synthesis to global route
   - 30,169 cells synthesized (29,132 in run ``pag-13``), 118 clock gates.
     The head registers' load select adds about 150 muxes a lane.
   - The tree read setup -127.5 ps and hold -62.7 ps at SS before its
     repair, and +6.4 ps and +16.5 ps after it (+7.3 ps of hold at FF),
     with 3,360 hold buffers (3,789 in trial ``pag-14``).
   - Global route: no overflow. Setup +32.0 ps at SS on the routes'
     estimates, hold -17.0 ps at FF; the repair's own reading -18.6 ps of
     setup, and +17.3 ps once its nets were routed globally (trial
     ``pag-14``: -81.9 ps with the same scale and the old RTL). Hold
     +9.6 ps at SS and +0.9 ps at FF.

Banks' early arcs
   A bank view has one arc a pin, taken from the bank's late paths. On
   run ``pag-13``'s layout at SS the arc to ``u_bank0``'s
   ``rsp_dr_key[39]`` reads 354.9 ps, and flat timing of the same bank
   307.3 ps (0.866 of it). Read at 0.85 of the view, with the derate set
   ahead of the SDC, that path gave 301.7 ps and -12.8 ps of hold, where
   flat timing read -13.1 ps. The flow's repair reads the banks' early
   arcs so from ``d6b486b``; in this run that was the ECO alone.

Detailed route
   102 minutes at eight threads (peak 21.4 GB), one violation left.

ECO
   On the extracted wires: setup -27.7 ps at SS (7 endpoints, TNS
   -104.7 ps), hold +2.7 ps at SS and +1.6 ps at FF with the banks'
   early arcs at 0.85.

   - 79 nets still over the slew limit got a BUFx12f at their driver,
     most of them the north banks' req_ex0_key pins; repair_design added
     12 buffers on 35 nets.
   - Setup: the worst endpoint was
     ``g_lane[1].u_writer.line_write_data[128]`` at -27.7 ps, where trial
     ``pag-14`` also left a path from ``u_track.drain_lane_stage``; the
     repair resized 9 cells (7 to a faster Vt) and read +8.4 ps.
   - Hold: 671 endpoints under the 15 ps margin, worst +1.6 ps at the
     banks' request pins; 727 hold buffers.
   - The repair's own reading, with the changed nets estimated at the
     scaled placement figure: setup +8.4 ps and hold +15.1 ps at SS.
   - 819 cells changed and none beside them moved. Every net was routed
     again on the kept guides: the ECO stage took 76 minutes at 12
     threads (peak 25.7 GB) and left one violation, an M6 spacing miss at
     ``u_bank0``'s east edge (see Sign-off).
   - Extracted again: setup +9.7 ps at SS, hold +14.3 ps at SS and
     +7.5 ps at FF. Run ``pag-13``'s ECO read +5.0 ps and routed at
     -72.5 ps; this one read +8.4 ps and routed at +9.7 ps.

Vt swap
   11 cells went to a faster Vt: setup +10.3 ps at SS, hold unchanged.
   Fill, stream and the views followed (the fill stage's own router
   check listed 740 markers, as in every earlier run; sign-off's routing
   check reads the routes itself).

Sign-off
   ``signoff run signoff/pag.toml -j 6 --record`` in the main checkout,
   against the pending file of ``d6b486b``:

   - slack passes on every item and fails only on its stale pending row
     (``pag:slack``, now removed): setup +9.8 ps at SS, +161.1 ps at TT,
     +241.3 ps at FF in func, scan_shift +6.43 ns at SS; hold +14.4 ps at
     SS, +21.5 ps at TT and +7.5 ps at FF in both modes.
   - clocks: clock-pin slew 93.5 ps at TT against 60 on 8 of 7,796 pins,
     all on one leaf net of ``u_insert.g_bank[2]``'s gated clock: its
     BUFx16f stands beside the tree's dummy load ``clkload30`` at x 200 um
     and drives the 8 registers at x 245 to 251 um over about 100 um of
     M2 to M4 wire, with no non-default rule. Port-register
     skew passes.
   - electrical: ``place12827/A`` at 333.6 ps at SS against 320, on the
     net from ``u_bank2``'s ``rsp_cm0_bytes[10]`` pin to the hub. It was
     under the limit on the wires before the ECO, whose own check listed
     four other pins.
   - routing: one M6 spacing miss between ``net19959``, a repeater's net
     in the channel east of ``u_bank0``, and the bank's obstruction, at
     221.091 71.888 um. The route before the ECO left the same kind of
     miss at the same edge on ``g_bank[2].u_launch.req_ex0_key[5]``.
   - ir, power, lvs, drc, gatesim (24 runs), rtl, equiv, placement,
     grid, parasitics, corners, macros, sdc, constrained, exceptions,
     levels, goals and the function checks pass: SIGNOFF FAIL, 25 passed;
     failed routing, clocks and slack (its stale row); open electrical.
   - drc: the deck's 258 rules pass on the merged GDS, the banks' own
     shapes included, so the routing miss stands against the bank's
     abstract. LVS passes.
   - Figures: port-register skew 38.5 ps at SS, 31.4 at TT and 33.5 at FF
     against 47.05. Drop 1.70 % on VDD and 1.73 % on VSS. Power 476.7 mW
     at TT. Coverage 99.6 / 98.6 %, mutants 28 of 30 and 19 of 20.

   The excerpt is ``pag-15-signoff-eco.txt`` and the layout picture
   ``pag-15-eco.png``.

Own checks
   ``make signoff-own`` on the same layout:

   - flat timing passes: func setup +10.5 ps and hold +14.4 ps at SS,
     hold +5.8 ps at FF; scan_shift met (hold +1.4 ps at FF); 12 register
     stages through each bank. Run ``pag-13`` missed hold by 13.1 ps on
     bank 0's responses; the repair that read the banks' early arcs at
     0.85 added 727 hold buffers in the ECO.
   - targets: bank utilization 51.50 % (run ``pag_bank-15``) and the
     SLVT shares (top 4.4 % of 44,812 cells, bank 8.1 %) pass. The south
     banks' rsp_ minimum at FF is still -2.4 and -2.5 ps (ideal clocks),
     and at FF the banks' mean register arrival is +41.9 ps (``u_bank1``)
     and +47.8 ps (``u_bank3``) after the hub's, against 40; at SS
     +4.3 to +36.9 ps.
   - reset X at RTL and netlist and the scan shift of both levels pass.

Next
   - The three sign-off misses are each on one net, and each needs new
     wires: a buffer at ``u_bank2``'s ``rsp_cm0_bytes[10]`` pin, the
     leaf buffer of ``u_insert.g_bank[2]``'s gated clock moved to its
     registers, away from the dummy load, and
     ``net19959`` routed away from ``u_bank0``'s edge. An ECO that keeps
     every other wire would serve, where the stage now routes every net
     again (76 minutes).
   - A trial script (not committed) made those three edits on the swapped
     database: the buffer at the pin, the leaf buffer moved 49 um to its
     registers' centre (legalization then moved cells at most 1.5 um),
     25 nets unrouted. Its detailed route with the other wires kept, at
     eight threads, took 28.7 minutes for its first round over the whole
     die (peak 22.8 GB) and listed 836 violations, 644 of them M1 and M2
     spacing, where sign-off's routing check found one on the layout
     before the edits. The trial was stopped in its second round to leave
     time for this record, so its result was not judged. Whether the
     router's markers are those that the fill stage's own check lists on
     untouched wires (740 here) was not read.
   - The clock balance at FF: the top's tree aims the banks by their SS
     insertion, and on run ``pag_bank-15``'s bank two of them land over
     the 40 ps at FF (run ``pag-13``, on run ``pag_bank-10``'s bank:
     +19.3 to +35.9 ps). The cause has not been read yet.
