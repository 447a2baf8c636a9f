pag-11: the top's third routed run
==================================

Run 11 built the top from synthesis on the routed bank of run
``pag_bank-10``, with the RTL of ``0f94e1d`` and the flow of ``d428d0b``,
every stage in this checkout with eight threads (``make fill-top``, then
``make gds-top final-views-top clock-report-top``).

The bank was built again in a second checkout of ``d428d0b`` with eight
threads, since the clock tree, global route and ECO scripts that it shares
with the top had changed. Its routed, ECO, swapped and final databases,
its final netlist and DEF and its final views came out byte-identical to
those of run ``pag_bank-10``, and its GDS identical apart from the dates
in its headers. Its database was carried over, and run ``pag_bank-13``
judged it again with the top's new RTL.

Changes from run ``pag-10``, each from that run's sign-off or a trial
after it:

- RTL (``0f94e1d``): the delay line's write port is fed from registers.
  The write mux of each lane loads them, and the memories and the result
  store take the write at the next edge; the egress counts entries from a
  pointer that follows the writes that have reached the memories. In run
  ``pag-10`` 184 of the 255 failing endpoints were the memories' write
  data, from the drain's lane select through the mux (-104.2 ps at SS).
  The bench passes with the same figures (1.669 and 1.572 records per
  cycle, latency 12).
- Clock tree (``2207c8d``): a leaf net whose registers spread over more
  than 80 um (width plus height) is cut into groups, each with a buffer at
  its centre. The tree builder hangs the registers below a clock gate
  straight on its last buffers; four such nets below the banks' insert
  gates spanned 150 um in run ``pag-10``.
- Clock tree (``2207c8d``): the banks' registers are aimed 45 ps ahead of
  the hub's on placement estimates, since in run ``pag-10`` they trailed by
  41 to 82 ps on extracted wires after being balanced to agree there.
- SDC (``2207c8d``): the func-mode false path from ``scan_in`` names the
  banks' pins with ``-through``, so that flat timing ends those paths too.
- ECO (``2207c8d``): the reroute also takes the nets of the cells beside a
  change in the rows above and below.
- Grid (``8e273c2``): M8 every 7.2 um and M9 every 10.8 um (21.6 um
  before), M7 pairs 0.256 um apart placed so that a pair straddles every
  bank's centre line, and no cells in the row just under each bank's halo.
- Global route (``d428d0b``): at the top, legalizing after the repair
  moves only new and resized cells, and setup is repaired once more on the
  legalized cells.

Trials on the way
-----------------

Supply drop, on run ``pag-10``'s layout
   The grid was rebuilt on the final database that sign-off judged in run
   ``pag-10`` (signal wires removed, ``pdngen -ripup``) and judged by
   sign-off's own drop script with that run's cell power; for a changed M9
   the sources were the new M9 pins. The script reproduced sign-off's
   6.06 % and 4.74 %.

   ================================================= ========== ==========
   Grid                                              VDD        VSS
   ================================================= ========== ==========
   run ``pag-10`` (M7 pairs 0.544 apart, M8 and M9   6.06 %     4.74 %
   every 21.6 um)
   M8 every 7.2 um                                   3.50 %     not run
   and M9 every 10.8 um                              2.48 %     not run
   M8 1.0 um wide every 5.4 um, M9 every 10.8 um     2.74 %     not run
   M7 pairs 0.256 apart over the banks' centre       1.81 %     2.99 %
   lines, M8 7.2, M9 10.8 (taken)
   the same with M9 every 7.2 um                     2.04 %     2.97 %
   M7 pairs over the centre lines alone              5.74 %     4.78 %
   ================================================= ========== ==========

   A 1.6 um M8 every 5.4 um does not fit (pdngen wants 6.4 um at least).
   Sign-off draws each bank's power at its centre line, on every one of
   its M6 supply straps, about 10 mA a strap; in run ``pag-10`` that
   current left each node through the nearest V6 cuts and ran along the
   M7 straps to M8 crossings up to 10.8 um away. With the taken grid the
   banks' nodes read 1.81 % (VDD) and 2.05 % (VSS); the VSS figure was
   first misread as 1.43 % and given so in the grid's commit message
   (``8e273c2``). The west banks' VSS nodes lie 0.24 um of M6 from their
   nearest V6 cuts, since one M7 offset can't centre a pair on both the
   west and the east banks' centre lines. The worst VSS node of the hub,
   2.99 %, was a row of cells just under bank 1's halo below its pins:
   there the hub's M5 straps stop at 56.18 um instead of 56.72, so the
   rail at 56.70 had no via stack over 60 um. That row now takes no cells
   besides its taps and end cells.

Leaf nets of the clock tree
   On run ``pag-10``'s stitched placement, splitting every leaf net wider
   than 40 um or with more than 10 registers gave 324 nets and 682 new
   buffers; with the span alone at 80 um, 10 nets and 28 buffers. In this
   run the stage split 13 nets with 39 buffers.

Global route
   The first global route of this run read -81.3 ps of setup at SS from
   its own parasitics; repair took it to +6.8 ps, and hold repair then
   added 643 buffers, mostly on scan inputs at FF. Legalizing every cell
   after that moved cells up to 38.9 um, and the repaired route read
   -124.7 ps (TNS -11.3 ns) on the delay-line memories' read data into the
   insert registers, through a repeater moved away from its net. The
   stage ran again with unchanged cells locked (``d428d0b``), on a tree
   that reported the same figures (the same 13 split nets, 4,432 hold
   buffers and +12.6 ps at SS); its global route read -54.9 ps before
   repair (-45.0 ps read back) where the first had read -88.9 ps (-81.3),
   so the router did not repeat itself there. Hold repair added 474
   buffers; with the unchanged cells locked, the legalized estimate read
   +6.7 ps, so the second setup repair found nothing to do. After the
   incremental route the route's own parasitics gave -25.5 ps at SS (TNS
   -0.31 ns, 32 endpoints; -0.90 ns and 79 endpoints read back before the
   repair), on lane ports and dispatch paths into the banks' launch
   registers, against -67.8 ps (TNS -2.0 ns) in run ``pag-10``. Overflow
   was 0.

Detailed route
   Eight rounds, 22,719 violations after the first and one M6 short left
   after the last: net6641 against bank 1's obstruction at its west edge,
   at (232.862, 90.064) um. Sign-off's routing check reports it too; LVS
   passes.

ECO
   On the extracted routed database the repair read -58.4 ps at SS before
   and +5.5 ps after (hold +15.0 ps at FF), buffered the slow nets,
   changed 390 cells and left 1,668 cells beside them (the rows above and
   below included), and rerouted 3,533 nets. The router went from 14,738
   violations after its first round to 1,541 after its second (19,700 and
   2,355 in run ``pag-10``'s ECO), then stopped in its third on DRT-1231 at
   ``g_lane[1].u_results.g_entry[31].entry_absorb/D``, on a cell that it
   had not been handed. The stage took that cell's wires away and started
   the route again from its first round, about 30 minutes a round with
   sign-off running beside it; it had not finished when this was recorded.

Results
-------

Sign-off ran whole on the routed database before the ECO, in the scratch
checkout of ``afb1784`` where the route was copied
(``make gds-top final-views-top clock-report-top FILL_FROM_pag=routed``,
then ``signoff run signoff/pag.toml -j 4 --record``): **SIGNOFF FAIL**, 22
checks passed, routing, ir and levels failed, and slack, clocks and
electrical stayed open on their pending rows. That checkout had no
``build/signoff/pag_bank``, so levels found no run of the bank, and power
and drop counted the banks at 0 mW (78.7 mW in all): drop then passed and
failed only on its pending row, which matched nothing. ``--only
power,ir,levels`` ran again there with the bank's run ``pag_bank-13``
beside it (474.8 mW in all): levels passed and drop stayed open at
2.05 %, and those figures stand below; ``--only power --record`` then
wrote that power figure into runs/signoff.csv. Routing failed on the one
short, which had no pending row then; it has one now. The deck's DRC
passed (212 of 1,058 windows, sign-off's draw).

============================ ============================================
Check                        Run ``pag-11`` (routed, before the ECO)
============================ ============================================
slack                        setup -58.4 ps at SS in func (167 of 17,808
                             endpoints, TNS -2.54 ns), the delay-line
                             memories' read data into the insert
                             registers; hold met at SS, TT and FF in both
                             modes
electrical                   46 pins over 320 ps of slew at SS (worst
                             413 ps), 13 at TT and FF
clocks                       clock-pin slew 104.1 ps at TT on 1 of 7,796
                             pins (26 pins and 159.9 ps in ``pag-10``);
                             port-register skew 88.4 ps at SS (4 of 724),
                             68.6 at TT, 57.8 at FF, against 47.05
ir                           VDD 1.81 %, VSS 2.05 %, both at the banks'
                             nodes (6.06 % and 4.74 % in ``pag-10``);
                             two VSS nodes above 1.8 %, both at the west
                             banks, none in the hub's top row
routing                      one M6 short (above)
levels                       passes with ``pag_bank-13``
lvs, equiv, rtl, crossings,  pass
exceptions, grid, gatesim,
bench, coverage, mutants
============================ ============================================

Own checks on the same layout (``make signoff-own`` in that checkout):
reset X on RTL and netlist and scan shift through the top's 10 chains and
the bank's 2 pass; each bank's round trip is 12 register stages. Flat
timing reads func setup -64.0 ps at SS (164 endpoints), hold -14.2 ps at
SS (82 endpoints, the south banks' ``rsp_`` registers into the hub's
capture registers) and -1.0 ps at FF (8), with scan_shift met. The targets
fail on the bank's utilization (52.45 %), the south banks' ``rsp_``
minimum at FF (-2.5 and -2.4 ps) and the banks' clock balance at FF
(bank 2 trails the hub by 48.6 ps); at SS the banks stand -3.9, -5.6,
+29.1 and +17.3 ps from the hub. The hub's registers spread over 194.8 ps
at SS.

Causes read so far
   - The worst setup paths run from lane 0's fourth delay-line memory's
     read data across the hub to the insert registers of banks 0 and 2,
     whose clock comes from a gated tree 19 ps earlier than the
     memories' (365.6 against 384.9 ps at SS); the data take 706 ps from
     the memory's output to the register.
   - The clock-pin slew miss is a main-tree leaf whose registers span
     73 um, under the 80 um at which leaves are split, with one register
     50 um from the leaf's buffer: the split wants a limit on the distance
     from the buffer, not on the span.
   - The port-register skew comes from the ungated registers, which the
     tree builder balances coarsely against the gated ones (58 ps apart on
     placement estimates at the tree).
   - With the banks aimed 45 ps ahead of the hub, the north banks come out
     17 to 49 ps behind it and the south ones 4 to 11 ps, and the south
     banks' responses now miss hold by up to 14.2 ps in flat timing: a
     smaller aim for the south banks is next.
   - The VSS drop: one M7 offset can't centre a pair on both the west and
     the east banks' centre lines, and the west banks' VSS nodes lie
     0.24 um of M6 from their V6 cuts.

Next
   - Let the ECO's reroute finish, or run a reroute that can't stop on
     DRT-1231 (each stop costs the rounds before it), then judge the ECO's
     layout whole.
   - Reroute the net of the router's last short, or keep the channel's M6
     clear of the banks' edges.
   - Place the M7 pairs over the west and the east banks' centre lines
     each, for the last 0.05 % of VSS drop.
   - Split clock leaves by the distance from their buffer; balance the
     ungated registers against the gated ones for the port skew; a smaller
     aim ahead of the hub for the south banks.
