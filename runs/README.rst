Implementation runs
===================

Each row is one run of a level's flow (``make report-bank`` into
``build/pag_bank/``, ``make report-top`` into ``build/pag/``).
For placed runs, slack is at SS (0.63 V, 100 C) with placement parasitics,
ideal clocks, 28 ps setup and 8 ps hold uncertainty, 5 % OCV and 10 % on
the macros.
For routed runs (``make fill-bank`` and the stages after it), slack is
sign-off's, with extracted parasitics and the built clock tree: setup at
SS and the worst hold of SS and FF, in either mode.
Utilization counts cells, taps and macros over the core.
Overflow is from a global route on M2 to M6, and DRC is the router's
violation count after detailed routing.
The records beside this file explain the runs that changed the flow or the
floorplan.

====================== ========== ======================== ======== ======== ====== ====== ======== ===== ============== =================
Run                    Date       Commit                   Stage    WNS ps   TNS ps Hold   Overflow DRC   Utilization    Cells (synth,
                                                                                    ps                                   placed, SLVT)
====================== ========== ======================== ======== ======== ====== ====== ======== ===== ============== =================
pag_bank-01            2026-12-25 a0a037c, bank RTL        placed   +58.2    0      +28.8  not run  n/a   43.4 % of      14,791, 15,289,
                                  not yet committed                                                       19,109 um2     10.0 %
pag_bank-02            2026-12-25 a0a037c, bank RTL        placed   +52.4    0      +27.7  not read n/a   43.2 %         14,542, 15,048,
                                  not yet committed                                                                      11.6 %
pag_bank-03            2026-12-25 5403054                  placed   +22.6    0      +29.7  0        n/a   43.5 %         14,503, 15,201,
                                                                                                                         8.2 %
pag_bank-04            2026-12-25 5403054                  placed   +46.3    0      +29.3  0        n/a   50.0 % of      14,503, 15,156,
                                                                                                          16,602 um2     8.2 %
pag_bank-05            2026-12-25 8595a1e, one way         placed   +66.7    0      +28.7  0        n/a   50.1 %         14,768, 15,398,
                                                                                                                         10.1 %
pag_bank-06            2026-12-25 8595a1e, back end not    routed   +55.9    0      +3.5   0        0     51.9 %         14,768, 18,242,
                                  yet committed                                                                          8.8 %
pag_bank-07            2026-12-25 ff77bc6, back end not    routed   +35.2    0      +8.4   0        0     52.3 %         14,768, 19,053,
                                  yet committed                                                                          not counted
pag_bank-08            2026-12-25 ff77bc6, back end not    routed   +32.9    0      +8.0   0        0     52.3 %         14,768, 19,057,
                                  yet committed                                                                          8.4 %
pag_bank-09            2026-12-25 e715456, grid and ECO    routed   +17.1    0      +12.1  0        0     52.5 %         14,768, 19,499,
                                  not yet committed                                                                      8.3 %
pag-01 (top)           2026-12-25 ff77bc6                  placed   +0.2     0      +11.5  ~180k    n/a   hub strip      28,820, 31,543,
                                                                                                          about 43 %     10.1 % (synth)
pag-02 (top)           2026-12-25 6ddad1a, abstract        placed   +6.0     0      +11.6  GRT-0229 n/a   hub strip      28,820, 31,543
                                  without bloat                                            stop
pag-03 (top)           2026-12-25 e715456, banks           placed   +5.0     0      +11.6  56,796   n/a   hub strip      28,820, 31,543
                                  reserved to M6                                           (M2-M7)
pag_bank-10            2026-12-25 44c2a14 to 19cd938,      routed   +15.0    0      +13.2  0        0     52.5 % of      14,768,
                                  wider outline, Vt                                                       16,846 um2     20,864 with
                                  swap                                                                                   fill, 7.7 %
pag-04 (top)           2026-12-25 44c2a14, wider bank      placed   not read n/a    n/a    2        n/a   hub strip      28,820
                                                                                           (M2-M7)        57.78 um tall
pag-05 (top)           2026-12-25 scratch, trial die       clock    +14.3    0      +13.0  not run  n/a   n/a            4,204 hold
                                  and old outline          tree                                                          buffers
pag-06 (top)           2026-12-25 0c2f3f2, chains          global   -315 at  n/a    +9.8   stopped  n/a   n/a            5,594 hold
                                  retimed at both ends     route    tree                   at 47                         buffers
                                                                                           rounds
pag-07 (top)           2026-12-25 e0b3daa                  global   -315 at  -671   +9.8   0 (15 %  24408 n/a            28,675, 38,853
                                                           route;   tree,    (tree)        derate)  first                after the tree
                                                           detailed -284 at                         pass
                                                           route    global
                                                           stopped  route
pag-08 (top, trial)    2026-12-25 scratch, density         global   -123 at  -362   -15.2  0        n/a   n/a            204 hold
                                  0.35, repair after       route    tree,    (tree) (FF)                                 buffers
                                  stitching                         -134 at
                                                                    global
                                                                    route
pag_bank-11            2026-12-25 b39f210, layout of       routed   +15.0    0      +13.2  0        0     52.5 %         14,768,
                                  pag_bank-10, new bench                                                                 20,864 with
                                                                                                                         fill
pag-09 (top)           2026-12-25 bde7aeb RTL, c2d4d84     routed   -133.4   -18040 -11.2  0 (15 %  0     n/a            28,734,
                                  flow; ECO reroute did                             (FF)   derate)                       39,969 routed,
                                  not converge                                                                           7.5 %
pag-10 (top)           2026-12-26 18776f5 RTL, 1468562     routed   -104.2   -6744  -18.6  0 (15 %  0     n/a            28,338,
                                  flow; sign-off before                             (FF)   derate)                       39,432 routed,
                                  the ECO                                                                                3.4 %
pag-11 (top)           2026-12-26 0f94e1d RTL, afb1784     routed   -58.4    -2540  met    0 (15 %  1     n/a            29,132,
                                  flow; sign-off before                                    derate)                       40,906 routed,
                                  the ECO                                                                                2.6 %
pag-12 (top)           2026-12-26 pag-11's route; ECO to   routed   +1.9     0      +9.1   0 (15 %  1     n/a            29,132,
                                  views with 098ae39;                               (FF)   derate)                       41,272 routed,
                                  sign-off after the ECO                                                                 2.8 %
pag-13 (top)           2026-12-26 0f94e1d RTL, 0b71acf     routed   -99.3    -5754  -10.2  0 (15 %  0     n/a            29,132,
                                  flow; sign-off before                             (SS)   derate)                       3,278 hold
                                  the ECO, no DRC deck                                                                   buffers at
                                                                                                                         the tree
pag_bank-14            2026-12-26 11702ff, three more      routed   +20.2    0      +12.4  0        0     53.6 % of      14,768, cell
                                  rows, SDC after                                                         17,023 um2     area 3,124 um2
                                  parasitics
pag_bank-15            2026-12-26 77ee454, clocks defined  routed   +18.2    0      +12.8  0        0     51.5 % of      14,768, 22,950
                                  before global route                                                     17,023 um2     before fill,
                                                                                                                         3,989 hold
pag-13 (top, ECO)      2026-12-26 run 13's route; ECO with routed   -20.2    -48    +3.4   0 (15 %  0     n/a            29,132,
                                  7cc76a3, Vt swap with                             (SS)   derate)                       42,097 routed,
                                  0d1ff9c                                                                                2.9 %
pag-14 (top, trial)    2026-12-26 0d1ff9c on run           global   -101.9   -1244  +1.0   0 (15 %  n/a   n/a            3,628 and
                                  pag_bank-15's bank;      route    (lead    (lead  (FF)   derate)                       3,789 hold
                                  memories aimed 80, then           80),     80)                                         buffers at
                                  120 ps ahead                      -87.5                                                the tree
                                                                    (120)
pag-15 (top, ECO)      2026-12-26 375d00a RTL, f012f50     routed   +9.8     0      +7.5   0 (15 %  1     n/a            30,169,
                                  flow to detailed route,                           (FF)   derate)                       44,812 routed,
                                  d6b486b for the ECO; on                                                                4.4 %
                                  run pag_bank-15's bank
pag-16 (top, patch)    2026-12-27 pag-15's layout; local   routed   +10.6    0      +5.7   not read 0     n/a            30,169,
                                  patch of 96cee03,                                 (FF)                                 44,819 routed,
                                  SIGNOFF PASS                                                                           4.4 %
pag_bank-16 (clean)    2026-12-27 stamps of 272e256 (clone routed   +10.9    0      +4.6   0        0     50.5 % of      14,768, 20,577
                                  of 15bd9e3, ECO on from                           (FF)                  17,023 um2     before fill,
                                  272e256), SIGNOFF PASS                                                                 1,537 hold
pag-17 (top, clean)    2026-12-27 272e256, same clone, on  routed,  -16.2    -64    -15.7  0        0     n/a            2,217 hold
                                  pag_bank-16's bank; ECO  before   (SS)            (FF)                                 buffers at
                                  to run again             ECO                                                           the tree
pag_bank-17 (clean 2)  2026-12-27 clone of dc9b64a; stamps routed   +10.9    0      +4.6   0        0     50.5 %         14,768, 20,577
                                  of 9463af9; 12 threads;                           (FF)                                 before fill,
                                  SIGNOFF PASS, --release                                                                1,537 hold
                                  too; as pag_bank-16
pag-18 (top, clean 2)  2026-12-27 same clone, stamps of    routed,  +12.1    0      +1.0   0        0     75.3 % with    30,169,
                                  9463af9, on pag_bank-17; patched  (SS)            (FF)                  the banks      42,187, 4.8 %;
                                  SIGNOFF PASS, --release                                                                4,641 hold
                                  too; own targets miss
                                  one request budget
pag-19 (top, clean 2)  2026-12-27 same clone, stamps of    routed,  +12.1    0      +1.0   0        0     75.3 % with    30,169,
                                  2f726b7: pag-18 to its   patched  (SS)            (FF)                  the banks      42,187, 4.8 %;
                                  swap, patch sized for                                                                  4,641 hold
                                  the budget; SIGNOFF
                                  PASS, --release too;
                                  own checks pass
pag_bank-18 (hosts)    2026-12-27 fresh clone of 21dbf2e;  tree     n/a      n/a    n/a    n/a      n/a   n/a            n/a
                                  tree stage runs with
                                  environments of
                                  different sizes
pag_bank-19 (clean 3)  2026-12-28 clone of 263aaef; stamps routed   +47.0    0      +2.5   0        0     50.2 %         14,857, 16,953,
                                  of 5264374; SIGNOFF               (SS)            (FF)                                 740 hold
                                  PASS
pag-20 (top, clean 3)  2026-12-28 same clone, on           in       n/a      n/a    n/a    n/a      n/a   n/a            n/a
                                  pag_bank-19              progress
pag_bank-20 (clean 4)  2026-12-29 clone of ec03fc4, pulled routed   +47.0    0      +2.5   0        0     50.2 %         14,857, 16,953,
                                  dfa3274; SIGNOFF PASS             (SS)            (FF)                                 740 hold
pag_bank-21 (patch)    2026-12-29 same clone, pulled       routed   +47.0    0      +2.5   0        0     50.2 %         14,857, 16,953,
                                  c44311c; patch rounds             (SS)            (FF)                                 740 hold
                                  byte-equal; figures of
                                  pag_bank-20's sign-off
pag-21 (top, clean 4)  2026-12-29 same clone, c44311c, on  routed,  n/a      n/a    n/a    0        4     n/a            30,169
                                  pag_bank-21; its 4       ECO
                                  markers are against      not
                                  obstructions             finished
pag_bank-22 (clean 5)  2026-12-30 fresh clone of 242050d;  routed   +47.0    0      +2.5   0        0     50.2 %         14,857, 16,953,
                                  databases byte-equal              (SS)            (FF)                                 740 hold
                                  to pag_bank-19's;
                                  SIGNOFF PASS
pag-22 (top, clean 5)  2026-12-30 same clone, on           detailed n/a      n/a    n/a    0        n/a   n/a            30,169
                                  pag_bank-22              route
                                                           running
====================== ========== ======================== ======== ======== ====== ====== ======== ===== ============== =================

Records:

- ``pag_bank-01-scan-enable.rst``: the scan enable net was left unbuffered
  (runs 01 to 03).
- ``pag_bank-02-outline.rst``: the outline was resized from the first
  placed runs (run 04), with ``pag_bank-04-placed.png``.
- ``pag_bank-03-ci-checks.rst``: each check of ``make ci-bank`` was seen to
  fail on a bad input.
- ``pag_bank-06-routed.rst``: the first routed bank, its macro clocks and
  its sign-off (run 06).
- ``pag_bank-07-slew-supply.rst``: slew misses and supply drop at sign-off,
  and the ECO stage (runs 07 and 08), with ``pag_bank-08-routed.png``.
- ``pag_bank-09-grid-eco.rst``: M5 straps at half the pitch for the supply
  drop, and slew buffers and timing repair in the ECO stage (run 09), with
  ``pag_bank-09-grid.png``.
- ``pag-01-placed.rst``: the first placement of the top and its global
  route overflow, with ``pag-01-placed.png``.
- ``pag-02-abstract.rst``: the top placed again on the bank's real M6
  shapes; global routing stops at the hub's centre.
- ``pag-03-route.rst``: why the top's global route falls short, with
  ``pag-03-congestion.png``.
- ``pag-04-hub.rst``: the taller hub strip and the wider bank outline.
- ``pag-05-clock.rst``: the top's clock tree, its balance with the banks
  and the AXI clock, and the scan chains ordered by clock gate.
- ``pag-06-route.rst``: the top's track derate after the clock tree.
- ``pag-07-route.rst``: the top's first pass through the clock tree and
  into routing, with ``pag-07-placed.png``.
- ``pag-08-spread.rst``: a trial with the hub's logic spread and the
  stitched nets buffered, with ``pag-08-placed.png``.
- ``pag_bank-10-outline.rst``: the bank on the wider outline, and the Vt
  swap for its last setup miss.
- ``pag-09-routed.rst``: the top's first routed run, its ECO that did not
  converge, its sign-off, and the delay-line write path that still misses
  setup.
- Run ``pag_bank-11`` is the sign-off of run ``pag_bank-10``'s layout
  again with the testbench of ``b39f210`` (two more bank mutants caught):
  **SIGNOFF PASS**, every figure as in run ``pag_bank-10``.
- ``pag-10-routed.rst``: the top's second routed run, on a stronger grid
  with the delay-line macros nearer the centre, the banks' scan inputs
  wired as in the RTL, and the ECO that keeps to its own cells, with
  ``pag-10-routed.png``.
- Run ``pag_bank-12`` is the sign-off of run ``pag_bank-10``'s layout
  again with the top's RTL of ``18776f5``, through which the bank's bench
  runs: **SIGNOFF PASS** (27 checks), every figure as in run
  ``pag_bank-10``. The top's ``levels`` check then passes
  (``--only levels``).
- ``pag-11-routed.rst``: the top's third routed run, with the delay line's
  write registered, the banks aimed ahead of the hub, wide clock leaves
  split, denser M8 and M9 and legalization that keeps unchanged cells at
  global route, with ``pag-11-routed.png``. The bank was built again with
  the changed scripts and came out byte-identical to run ``pag_bank-10``.
- Run ``pag_bank-13`` is the sign-off of that bank again with the top's
  RTL of ``0f94e1d``: **SIGNOFF PASS** (27 checks), every timing figure as
  in run ``pag_bank-10``.
- ``pag-12-eco.rst``: run ``pag-11``'s routed top through the ECO with
  every net routed again, and its sign-off: setup and hold met, with
  ``pag-12-routed.png`` and the sign-off excerpt ``pag-12-signoff.txt``.
- ``pag_bank-14-rows.rst``: the bank three rows taller on the current
  flow: **SIGNOFF FAIL** on one register's port skew and the cell area
  against the record, and 53.62 % utilization, with the sign-off excerpt
  ``pag_bank-14-signoff.txt``.
- ``pag-13-clock.rst``: the top built again with the gated registers
  balanced to the ungated ones, the north banks and the delay-line
  memories aimed ahead, the grid's M7 and M9 pairs centred on every bank,
  and the SDC read after the parasitics, judged before its ECO
  (``pag-13-signoff-routed.txt``), with ``pag-13-routed.png`` (its filled
  layout before the ECO).
- ``pag_bank-15-routed.rst``: the bank built again with the clocks defined
  before global route: **SIGNOFF PASS** and 51.50 % utilization, with
  ``pag_bank-15-routed.png`` and the sign-off excerpt
  ``pag_bank-15-signoff.txt``.
- ``pag-13-eco.rst``: run ``pag-13``'s routed top through its ECO and the
  Vt swap, judged whole: clocks, drop and routing pass; setup misses by
  20.2 ps at SS on three clock-gate enables, and the ECO's placement
  estimates read long nets' wires 30 % light. With ``pag-13-eco.png`` and
  the sign-off excerpt ``pag-13-signoff-eco.txt``.
- ``pag-14-trial.rst``: the top to global route on run ``pag_bank-15``'s
  bank, with the memories aimed 80 and 120 ps ahead, the long nets'
  estimate scaled, and the large clock gates split by location; what the
  repair leaves is mostly clock-gate enables.
- ``pag-15-eco.rst``: the top from synthesis to GDS on run
  ``pag_bank-15``'s bank, with the skid FIFO's gate enables off the pop,
  the long-net estimate scaled by 1.25 and the banks' early arcs read at
  0.85 by the repair: setup and hold pass at sign-off and in flat timing;
  one slew pin, one clock leaf net and one M6 spacing miss stay open. With
  ``pag-15-eco.png`` and the sign-off excerpt ``pag-15-signoff-eco.txt``.
- ``pag-16-patch.rst``: run ``pag-15``'s layout through the local patch
  stage, which buffered 7 slow nets, moved one clock leaf buffer to its
  registers and routed 115 nets again with every other wire kept:
  **SIGNOFF PASS** (29 checks); the own targets still miss the south
  banks' response minimum and the clock balance at FF. With
  ``pag-16-patch.png`` and the sign-off excerpt ``pag-16-signoff.txt``.
- ``pag_bank-16-clean.rst``: the bank from ``make signoff`` in a fresh
  clone, with hold margin only at the memories and the ports, chains
  ordered by clock gate and wide leaf nets split: **SIGNOFF PASS**
  (27 checks), 1,537 hold buffers against 3,989, port-register skew
  23.6 ps; the exact table's hold gate's registers still clock 57.6 ps
  after the ungated ones at SS. With ``pag_bank-16-routed.png``.
- ``pag-17-clean.rst``: the top of the same clean build, on run
  ``pag_bank-16``'s bank, in progress: routed with 0 markers and no
  overflow, 2,315 hold and budget buffers at the tree against 4,794; on
  the routed wires setup -16.2 ps and hold -15.7 ps before its ECO, and
  the banks lead the hub by up to 58.1 ps at SS (40 allowed). The record
  gives the trial before it and the stage reached at its landing.
- ``pag_bank-17-clean.rst``: the bank of the second clean build, at 12
  threads: **SIGNOFF PASS** (28 checks; 29 with ``--release``), every
  recorded figure and the route picture the same as run pag_bank-16's,
  41 minutes to its last report.
- ``pag-18-clean.rst``: the top of the second clean build: the same route
  as run pag-17, the ECO's new clock balance on the routed wires (two
  delay buffers; the banks within -16.4 to +33.2 ps of the hub as
  predicted), the ECO, Vt swap and the patch stage's two stops on a pin
  without an access point and their fixes; then **SIGNOFF PASS** (29
  checks; 30 with ``--release``, the record compared), the own checks (all
  pass but one budget: ``u_bank2/req_cm0_valid`` at 528.4 ps against 520
  at SS with ideal clocks; the clock balance and the south banks'
  response minimum now pass) and the hand-off check (22 items pass).
  ``pag-18-signoff.txt`` and ``pag-18-flat-timing.txt`` are excerpts.
- ``pag-19-budget.rst``: the same build's top with the patch stage that
  sizes the late path into a bank's request pin for its setup budget
  (one inverter; ``u_bank2/req_cm0_valid`` 528.4 to 484.3 ps), its first
  attempt that left nets unrouted and the fix; **SIGNOFF PASS** (29
  checks; 30 with ``--release``), every own check passes, hand-off check
  passes. Release 1.0 carries this layout.
  ``pag-19-signoff.txt`` and ``pag-19-flat-timing.txt`` are excerpts.
- ``pag_bank-18-hosts.rst``: where a second build of release 1.0 parted
  from it: at the tree stage's mirroring, whose result followed the size
  of the process environment, not the host; the later stages repeat byte
  for byte under different environments and thread counts.
- ``pag_bank-19-clean.rst``: the bank of release 1.1's clean build:
  **SIGNOFF PASS** (28 checks) after two fixes of the new patch rounds;
  setup +47.0 ps at SS, hold +2.5 ps at FF, port-register skew 21.0 ps,
  740 hold buffers against 1,537.
- ``pag-20-clean.rst``: the top of release 1.1's clean build, not signed
  off: routed with no overflow; the ECO (1,806 hold buffers) and its full
  route with no marker, after which one delay-line read path missed hold
  by 1.9 ps at SS; the Vt swap's stop on that miss and its fix (the top's
  patch repairs hold); the patch route's stops on a pin without an access
  point, whose retries in the same session carried the stopped attempt's
  markers (907 left after twelve rounds), and a change that did not touch
  the cause, taken back. The tree stage's clock report at the top and its
  fix are there too.
- ``pag_bank-20-patch-markers.rst``: the patch stage that routes again the
  nets of a router marker between nets and stops on one that is left,
  after a build of ``ec03fc4`` elsewhere reached the top's sign-off with
  an M7 short: the bank of a new clean build through its patch rounds,
  byte-equal to run pag_bank-19's, and two scratch runs of the stage on
  that bank, one of them the stop's bad-input run. No top layout has run
  the new stage yet.
- ``pag_bank-21-patch-sessions.rst``: the patch stage that routes once a
  session and runs again in a fresh session with the nets that a stop
  lists: the bank's patch rounds of the same clone, byte-equal to run
  pag_bank-19's, and a scratch run whose first session stops on 38
  markers and whose second, fresh, routes clean.
- ``pag-21-eco.rst``: the top of the same clone up to its ECO, the first
  top to run the patch stage of ``c44311c``; written with the ECO
  running, before the patch. The ECO did not finish, and the folder is
  gone.
- ``pag-22-clean.rst``: a clean build of ``242050d``, every stage started
  by ``make``: the bank byte-equal to run pag_bank-19's and signed off
  again (run pag_bank-22), and the top up to its detailed route.
