pag-10: the top's second routed run
===================================

Run 10 built the top again on the routed bank of run ``pag_bank-10``, with
the RTL of ``18776f5`` and the flow of ``1468562``.
The stages up to global route ran with four threads in a scratch checkout
of ``e5e1453`` (``make global-route-top THREADS=4 TOP_THREADS=4``), whose
files equal this checkout's for every stage up to there; the database was
carried over, and detailed routing and the stages after it ran here with
eight threads.
Sign-off and the own checks judged the routed database before its ECO
(``make gds-top final-views-top clock-report-top FILL_FROM_pag=routed``),
since the ECO's reroute had not finished.

Changes from run ``pag-09``, each from that run's sign-off or a trial
after it:

- RTL (``18776f5``): the saturation flag of a drained slot is compared on
  each slot ahead of the bank select, and the writer's source mux is
  steered by ``record_valid`` first.
- Bench (``5a0d1e0``): the design's assertions wait for the first core
  reset. Every gate-level run of sign-off then passed on run ``pag-09``'s
  layout (24 of 24), where all had stopped at edge 0.
- Synthesis (``80026c1``): no register is merged into a ROM's read port,
  so the hash's 192 round-1 registers keep their names.
- Grid (``7494900``): M6 is reserved over the banks ahead of pdngen (the
  core grid's M6 straps had crossed every bank), M5 straps every 2.7 um,
  M7 every 5.4 um, and M5 straps every 1.08 um over each delay-line macro.
- Clock tree (``6d8249a``): leaves of at most 10 registers within 20 um.
- Scan (``06142e5``): the banks' scan inputs are wired from the ports as in
  the RTL, with a false setup path from ``scan_in`` to the bank pins in func
  mode; the repair after stitching holds every net to the kit's slew limit.
- Floorplan (``e5e1453``): the delay-line macros stand 110 um from each end
  of the hub instead of 40 um.
- ECO (``1468562``): see below.

Trials on the way
-----------------

Supply drop, on run ``pag-09``'s layout
   The grid was rebuilt on run ``pag-09``'s final database (signal wires
   removed, ``pdngen -ripup``) and judged by sign-off's own drop script with
   that run's cell power, VDD only. The script reproduced sign-off's 5.28 %.

   ================================================ ========== ==========
   Grid                                             Macros     Cells
   ================================================ ========== ==========
   run ``pag-09`` (M5 and M6 every 5.4, M7 10.8)    5.28 %     2.29 %
   plus M5 every 1.08 um over each macro            3.22 %     2.28 %
   and M5 every 2.7 um                              3.13 %     1.87 %
   and M7 every 5.4 um (taken)                      1.88 %     1.03 %
   M6 every 2.7 um instead of the M7 step           2.32 %     1.61 %
   ================================================ ========== ==========

Scan inputs of the banks
   With the retiming flop at each bank's chain input removed, setup after
   the tree missed by 239 ps on ``scan_in[7]`` to bank 3: the port buffer
   drove a 400 um wire to the pin unrepeated (1.15 ns of slew), since the
   bank's view gives its pins no slew limit. With the kit's limit set for
   the repair after stitching, the wire was repeated and missed by 102 ps,
   as the pin lies about 450 um from its port; the func-mode setup check
   there is false (see the SDC), and the tree then met setup (+13.2 ps).
   Sign-off's crossings check then took those eight paths as asynchronous;
   a ``[[crossing]]`` entry (scheme ``static``, func mode) with the same
   reason answers it, added after the whole run (below).

Global route
   Setup at SS after global route, read back from the route's own
   parasitics before the repair, and after it:

   ========================================== ========= ========= ==========
   Trial                                      Read back Repaired  TNS
   ========================================== ========= ========= ==========
   new grid, macros at 40 um (eight threads)  -203.9    -161.7    -41.0 ns
   run ``pag-09``'s grid, macros at 40 um     -123.4    -81.7     -3.9 ns
   new grid, macros at 110 um (taken)         -86.1     -67.8     -2.0 ns
   ========================================== ========= ========= ==========

   The first row's worst paths ran from lane 0's fourth macro's read data
   through the insert logic at the hub's centre and back (cells at 191,
   302, 210 and 310 um along the path).
   The denser M5 and M7 straps cost about 80 ps at global route with the
   macros at 40 um; moving the macros toward the centre gained about 118.

Clock tree and routes
---------------------

The macros lead the registers by 64.3 ps, the four bank pins spread over
13.7 ps, and three buffers on the hub's register root brought the banks'
registers to 5.6 ps behind the hub's (placement parasitics, SS).
The tree's repair inserted 5,027 hold buffers (1,989 in run ``pag-09``)::

   tree repaired ss: setup WNS 11.4 ps, hold WNS 32.6 ps
   tree repaired ff: setup WNS 234.2 ps, hold WNS 9.7 ps
   tree repaired: setup TNS 0.0 ps, hold TNS 0.0 ps, violating endpoints 0 setup, 0 hold

The global route had no overflow (15 % track derate); its repair left
-67.8 ps and FF hold -12.5 ps.
Detailed routing took 98 minutes and ended clean, in eight rounds::

   21028  4141  2924  66  10  5  5  0

On the extracted wires (the ECO stage's reading, three corners loaded)::

   routed, extracted ss: setup WNS -104.2 ps, hold WNS 29.3 ps
   routed, extracted ff: setup WNS 216.4 ps, hold WNS -18.6 ps
   routed, extracted tt: setup WNS 102.8 ps, hold WNS 5.5 ps
   routed, extracted: setup TNS -6743.5 ps, hold TNS -471.0 ps, violating endpoints 255 setup, 71 hold

The ECO
-------

Run ``pag-09``'s ECO stopped in the router's third round on a pin without
access point (DRT-1231), on a flop beside a new buffer, and its whole
reroute did not converge.
The ECO now locks every unchanged cell while it legalizes, counts a
resized cell as changed unless only its Vt differs, unroutes the nets of
every cell within 0.5 um of a changed one in its row, and, should the
router still stop on such a pin, takes that cell's wires away and routes
again.
A first version that only retried after the stop hit the same pin again
in the third round on run ``pag-09``'s database and started over.
The version committed rerouted 4,146 nets there (979 cells changed; 2,063
cells within 0.5 um of a change in its row, the changed ones among them,
as the stage's log line counts them) and went 17,758, 2,026, 1,587, 134 and 59 violations in its
first five rounds without a stop; that trial was ended there, since the
run's own ECO needed the cores.

On this run the ECO's repair read::

   extracted, repaired ss: setup WNS 5.1 ps, hold WNS 32.0 ps
   extracted, repaired ff: setup WNS 227.1 ps, hold WNS 15.0 ps
   extracted, repaired: setup TNS 0.0 ps, hold TNS 0.0 ps, violating endpoints 0 setup, 0 hold

It changed 1,363 cells and reroutes 5,108 nets (2,855 cells within
0.5 um of a change in its row, the changed ones among them).
Its detailed route went 19,700 and 2,355 violations in its first two
rounds and then stopped in the third on a pin without access point
(DRT-1231), ``u_settings.seed[58]``'s SI, a flop that neither changed nor
stood beside a changed cell; as written, it took that cell's wires away
and started the route again, which was in its first round when this
record was written.
So the router can still reach pins that the ECO did not hand it, as it
widens its search in the third round: the next step is to hand it the
nets of every cell in the rows above and below a change as well, or to
reroute every net on the kept guides in a session of its own.

Sign-off of the routed database
-------------------------------

``signoff run signoff/pag.toml -j 5 --record`` (this checkout, with run
``pag_bank-11`` beside it): SIGNOFF FAIL, 19 checks passed.

==================== ==================================================================
Check                Result
==================== ==================================================================
slack                setup -104.2 ps at SS in func (255 of 17,032 endpoints, TNS
                     -6.74 ns), from ``u_track.drain_lane_stage[5]`` to lane 1's
                     first macro; hold -18.6 ps at FF in both modes (71 endpoints,
                     into bank 2's ``req_`` pins)
electrical           26 pins over 320 ps at SS (worst 416 ps), 3 at TT and FF
clocks               clock-pin slew 159.9 ps at TT on 26 of 7,408 pins (the leaves
                     of each bank's gated insert clock span 150 um); port-register
                     skew 54.1 ps at SS (9 of 724) and 49.4 ps at TT (1)
ir                   6.06 % VDD and 4.74 % VSS at the banks' own nodes (each bank's
                     99 mW at its centre, now fed through the top's M7 straps
                     alone); 2.77 % and 3.26 % elsewhere; the delay-line macros
                     2.26 % and 2.36 %
levels               run ``pag_bank-11`` passed, but its bench runs through the
                     top's RTL, which changed since; run ``pag_bank-12`` judged
                     the bank again with this RTL (SIGNOFF PASS), and
                     ``--only levels`` then passes
crossings            the eight ``scan_in`` paths into the banks, asynchronous in
                     func mode once their setup is false; the ``[[crossing]]``
                     entry added after this run answers them (``--only crossings``
                     passes, 3 of 3)
drc, lvs, rtl,       pass on every item, and fail only because their pending rows
equiv                of run ``pag-09`` (M6 markers, the short, the hash registers,
                     the bank scan pins) now name nothing: the rows are removed
gatesim              passes (24 of 24), as on run ``pag-09`` with the bench's
                     assertion hold-off
mutants, coverage    28 of 30 and 19 of 20; 99.6 % lines, 98.6 % branches
==================== ==================================================================

Own checks (``make signoff-own``): reset X (RTL and netlist) and the scan
shift of both levels pass (ten chains of the top, 19,320 scan flops);
targets fail on the bank's utilization (52.45 %), the south banks' response
minimum at FF (-2.3 and -2.5 ps), and the clock balance (the banks trail
the hub by 42.5, 41.2, 82.1 and 64.6 ps at SS, the hub's registers spread
over 129 ps); flat timing fails with func setup -202.5 ps at SS on the
eight ``scan_in`` paths into the banks, whose false path names the banks'
pins, which are no endpoints in the flat netlist.
The same script with that line written as ``-through`` the pins (a
diagnosis only, not committed) read -104.2 ps, as sign-off.
Hold in flat timing is -14.6 ps at FF in func and -13.3 ps in
scan_shift.
Every bank's round trip is 12 register stages.

.. image:: pag-10-routed.png

The picture shows the top's own wiring on M2 to M6 after detailed routing;
the banks, read as abstracts, are blank, the channels carry the north
banks' buses, and the delay-line macros stand 110 um from each end of the
hub.
