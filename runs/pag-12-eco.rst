pag-12: the ECO on run pag-11's routed top
==========================================

Run 12 is run ``pag-11``'s routed database (RTL of ``0f94e1d``, stages up
to detailed routing with the flow of ``afb1784``) taken through the ECO,
the Vt swap, fill, stream and final views with the flow of ``098ae39``, in
this checkout with eight threads (``make fill-top gds-top
final-views-top``, with the stages before the ECO held as they were by
``make -o``, since their scripts had changed only in comments and a
refactor that changes no behaviour). The banks are run ``pag_bank-10``'s.

The ECO's route changed for this run (``098ae39``):

- Every net is routed again on the kept guides, where run ``pag-11``'s
  ECO kept the untouched nets' wires and rerouted the rest. Keeping them
  saved no time at the top: the router's first three rounds visit the
  whole die either way (28 and 30 minutes for the first two in run
  ``pag-11``'s ECO, 28 and 35 in its whole route). With the wires kept,
  the router stopped in its third round on a pin without an access point
  inside its window (DRT-1231) in runs ``pag-09``, ``pag-10`` and
  ``pag-11``; the router raises it when none of a pin's access points
  falls inside the window of the worker that routes its net.
- Legalization after the repair moves only new and resized cells, as at
  global route.

ECO
   On run ``pag-11``'s extracted wires the repair read -58.4 ps of setup
   at SS (164 endpoints, TNS -2.56 ns) and hold met (+7.4 ps at FF).
   repair_design resized 8 cells and put 34 buffers on 94 nets; 97 slow
   nets got a BUFx4f at their driver; setup repair resized 77 cells (21
   up, 56 to a faster Vt) and hold repair added 259 buffers. Its own
   estimate then read +5.5 ps at SS and +15.0 ps of hold at FF. 390 cells
   changed, 748 nets got new guides, and the whole route took 101 minutes
   (6,081 s): 22,864 violations after the first round, 4,557 after the
   second, 3,602 after the third, and one left after the last, the same
   M6 short as in run ``pag-11`` (net6641 against bank 1's west edge, now
   at (232.848, 88.384) um).
Vt swap
   On the rerouted layout's extracted wires, five rounds swapped 403
   cells to a faster Vt; the estimate read +1.9 ps at SS and +9.8 ps of
   hold at FF.

Found on the way
   - The ECO read its SPEF back without the parasitics of the 39 split
     clock leaves (1,000 and more STA-1652 warnings): ``insert_buffer``
     gave each leaf buffer and its net the same name, and the SPEF's name
     map then pointed the nets' nodes at the cells. Fill already renames
     such nets before the final SPEF, so sign-off and the hand-off are not
     touched. The leaf and slew buffers now name their nets apart
     (``d72a170``).
   - The slew buffering found the 166 bank pins in its list of slow pins
     by a name with escaped brackets, which matches no bus pin, and left
     them as they were; a session on this run's database found them by
     the name as printed (``7a3e222``).
   - Global route, the ECO and the Vt swap read the SDC before any
     parasitics. Its port delays count from the register whose clock
     arrival is nearest the mean when it is read, so on bare wires that
     register could stand far from the mean (75 ps after it on run
     ``pag-13``'s global route). Each stage, the own targets and flat
     timing now read the parasitics first (``3edb1d0``), and a stage that
     estimates them defines the clocks first (``c45f44e``). This run's ECO
     repaired with the old order.

Results
-------

Sign-off ran whole on the filled and streamed database
(``signoff run signoff/pag.toml -j 4 --record``), with the bank's run
``pag_bank-13`` beside it: **SIGNOFF FAIL**, 24 checks passed. Slack
failed only on its pending row, which no longer matched a miss; routing,
drop, clocks and electrical stayed open on theirs. With the pending rows
brought up to date (``pag:slack`` removed), ``--only
slack,electrical,clocks,power,ir,routing`` ran again into a folder of its
own: slack and power passed (36 of 36 and 4 of 4 items), and
electrical, clocks, drop and routing stayed open on their rows.

============================ ============================================
Check                        Run ``pag-12`` (routed, after the ECO)
============================ ============================================
slack                        met: setup +1.9 ps at SS, +132.6 at TT,
                             +203.2 at FF; hold +20.3, +20.2 and +9.1 ps;
                             scan_shift setup +6.28 ns at SS (run
                             ``pag-11``: -58.4 ps at SS, 167 endpoints)
electrical                   2 pins over 320 ps of slew at SS
                             (``place8633/A`` 408.7 ps, ``_29352_/Y``
                             330.7 ps), 1 at TT and FF (46 and 13 in run
                             ``pag-11``)
clocks                       clock-pin slew 104.0 ps at TT on 1 of 7,796
                             pins; port-register skew 88.6 ps at SS (4 of
                             724), 68.8 at TT, 57.8 at FF, against 47.05;
                             the tree is run ``pag-11``'s
ir                           VDD 1.81 %, VSS 2.05 % at the west banks'
                             nodes (run ``pag-11``'s grid)
routing                      one M6 short, net6641 against bank 1's
                             obstruction at (232.862, 88.400) um
drc (deck)                   passes (212 of 1,058 windows)
lvs, equiv, rtl, crossings,  pass
exceptions, grid, gatesim,
bench, coverage, mutants,
levels, power
============================ ============================================

Power reads 474.9 mW (474.8 in run ``pag-11``), wire length 694,532 um,
and the routed netlist holds 41,272 cells (2.8 % SLVT).

``place8633/A``, in the hub just under bank 0, hangs 82 um of wire across
the bank below a BUFx4f that the ECO's slew buffering put at the net's
driver in the channel above it: a stronger buffer was needed. ``_29352_``,
an INVx2 at the hub's south edge, drives bank 3's ``req_ex0_key[49]``
about 140 um away across bank 1; the buffering had skipped every bank pin
in its list. Both are changed for the next ECO (``7a3e222``).

Own checks on this layout (``make signoff-own``, with the scripts of
``3edb1d0``, which read the parasitics before the SDC): reset X on RTL and
netlist and the scan shift of both levels pass; each bank's round trip is
12 register stages. Flat timing fails: func setup +1.9 ps at SS, func hold
-13.6 ps at SS (16 endpoints, the south banks' responses into the hub) and
+1.7 ps at FF, scan_shift hold -4.6 ps at FF (1 endpoint), and the same four
unused AXI address inputs without parasitics. The targets fail on the
bank's utilization (52.45 %), the south banks' response budget at FF
(-2.5 and -2.4 ps) and bank 2's clock at FF (48.7 ps behind the hub,
against 40); the hub's registers spread over 195.8 ps at SS.

Next
   - Judge run ``pag-13``'s balanced tree and re-aimed grid, and take it
     through the ECO with the slew buffering that reaches the banks' pins.
   - The bank with three more rows (run ``pag_bank-14``), then the top on
     it, with M6 reserved past the banks' edges.
