Run pag-19: the clean build's top, patched for the request budget
=================================================================

Run pag-18's own targets check failed one item: ``u_bank2/req_cm0_valid``
came at 528.4 ps at SS with ideal clocks, against the partition's setup
budget of 520 ps (the specification's partition ports table). The
top's flow meets the budgets' hold side in its clock tree stage and never
reads their setup side; the bank's views time the real path, with
+158.1 ps of sign-off slack, so only the budget was missed.

The path starts at the tracker's valid register (an SDFHx1 driving
11.9 fF), passes an INVx4 (``_25820_``, 24.9 fF, 118 ps of slew) that
drives all four banks' ``req_cm0_valid``, then four placement buffers and
two long-wire buffers to the north-west bank.

The fix, in the patch stage (``flow/lib/patch.tcl``, ``2cd9c2e`` and
``2f726b7``): on the swapped database's extracted wires, with SS and FF
loaded and ideal clocks as the own check reads them, each request pin
over its budget less 10 ps gets its path's buffers and inverters resized
one at a time, the change that takes most off the arrival first, as long
as every bank input stays above its hold budget plus 3 ps at FF. The
whole level's setup and hold slack with the tree's clocks is read before
and after; had either got worse and gone under zero, every change would
have gone back. The resized cells then count as changed cells: they are
legalized and their nets, and their neighbours', routed again.

This run is the same clean build as runs pag_bank-17 and pag-18 (the
clone of ``dc9b64a`` with ``build/`` as it stood): ``make signoff`` went
on from the patch stage, the first stage whose inputs had changed, with
every earlier stage's stamp unchanged. Every stage's stamp matches commit
``2f726b7``.

First attempt
-------------

With ``2cd9c2e`` the sizing ran after the incremental global route had
started. Its trials (each candidate cell put in and taken back) changed
the cells on the late path, and the incremental route took the wires off
their 16 nets; those nets were not among the touched ones, so the stage
took their guides away too, and after a clean detailed route (0 markers)
the check found 680 nets unrouted and the stage stopped. ``2f726b7`` sizes
before the incremental route starts and routes every net left without a
wire again; a session on the same database then found no such net before
the route.

The patch
---------

- Sizing: one change, ``_25820_`` from INVx4_ASAP7_75t_R to
  INVx6_ASAP7_75t_SL: ``u_bank2/req_cm0_valid`` 528.4 to 487.5 ps; setup
  +12.1 ps and hold +0.9 ps with the tree's clocks before and after
  (``reports/patch_budget.txt``). No request pin is left over its budget.
- Clock nets: the same two skid FIFO head clock buffers as in run pag-18
  moved to the middle of their sinks.
- 3 cells changed, 20 beside them, 41 nets routed again. The detailed
  route stopped once on the pin without an access point that run pag-18
  met (DRT-1231, the SE pin of ``g_bank[2].u_capture.dr_count[6]``), took
  the 12 nets of that cell and its neighbours and routed again: 490
  markers after the first round, 9, 6, and 0 after the fourth. The
  incremental global route had no congested grid cell.
- The router's own check around each of the 53 nets, on a 2 um grid, for
  the log: 46 areas with no marker, 7 with 3 to 20 (sign-off's routing
  check and the deck judge the layout; see below).
- Wall time: patch 2,795 s (27.3 GB), fill 166 s (22.4 GB), views and GDS
  about 3 minutes.
- ``pag-19-block.png``: the whole block from this run's merged GDS
  (``scripts/gds_image.py``), the README's picture.

Sign-off
--------

``signoff run signoff/pag.toml -j 8 --record`` ran whole inside
``make signoff`` (signoff 1.6d), with the locked limits beside the clone:
**SIGNOFF PASS**, 29 checks (not applicable: frozen, antenna, rebuilt,
faults, record); the check lines are in ``pag-19-signoff.txt``. The bank's
sign-off ran again beside the top's patch: SIGNOFF PASS, 28 checks, every
figure as before. ``make signoff`` ended with "every level and check
passed".

=========================== ============== ============== ==============
Figure                      SS             TT             FF
=========================== ============== ============== ==============
Setup WNS, func             +12.1 ps       +149.0 ps      +213.8 ps
Hold WNS, func              +4.7 ps        +9.3 ps        +1.0 ps
Setup WNS, scan_shift       +6.40 ns       +6.55 ns       +6.65 ns
Hold WNS, scan_shift        +4.7 ps        +9.3 ps        +1.0 ps
Port-register skew, clk     34.2 ps        37.0 ps        38.9 ps
Slew, worst pin             292.9 ps       288.7 ps       288.7 ps
=========================== ============== ============== ==============

- TNS 0 in every mode and corner (36 of 36 slack items). The worst FF
  hold path is run pag-18's: a skid FIFO's head register to the tracker
  (+0.98 ps).
- Clock-pin slew 47.9 ps at TT (limit 60).
- Routing: 0 opens of 43,389 signal nets, 0 shorts, 0 rule violations;
  the deck passes on the merged GDS (258 rules); LVS passes. The seven
  areas where the patch's own router check listed markers hold none in
  sign-off's routing check or the deck.
- IR drop: VDD 1.70 % at ``u_bank0``, VSS 1.73 % at ``u_bank3`` (limit
  2.0 %). Power at TT on the workload: 476.3 mW, 449.5 mW of it the
  macros with each bank's 98.9 mW.
- Cells: 42,187 (the resize adds none), cell area 6,490.0 um2; wire
  length 705,349 um, 542,678 vias.

``signoff run signoff/pag.toml --release -j 12`` on the same build, into
a folder of its own: **SIGNOFF PASS**, 30 checks (the record compared:
21 of 21 figures), in 23 minutes.

Own checks
----------

``make signoff-own`` ran beside the sign-off: **OWN CHECKS PASS**.

- Reset with unknown values, RTL and netlist: pass (lanes ready at cycle
  142). Scan shift: the top's 10 chains and the bank's 2 flushed 256 bits
  each at their traced length.
- Targets: pass. Request budget at SS with ideal clocks: ``u_bank0``
  359.5 ps, ``u_bank1`` 303.3, ``u_bank2`` 484.3, ``u_bank3`` 411.2
  (at most 520; run pag-18: 397.0, 303.3, 528.4, 440.0). Response
  minimum at FF: +25.9, +0.4, +26.7, +25.1 ps (at least 0). Request
  minimum at FF: 35.9, 36.9, 61.0, 59.3 ps (at least 35), as in run
  pag-18. Clock balance, bank registers minus hub: SS +1.4, -12.4,
  -22.3, -12.1 ps; FF +15.5, +8.6, +12.7, +28.6 ps (within 40). Bank
  utilization 50.51 %; SLVT 4.8 % of the top's cells and 9.1 % of the
  bank's; pin order and channels as run pag-18.
- Flat timing (``pag-19-flat-timing.txt``): pass. func setup +12.1,
  +158.8 and +213.2 ps and hold +4.7, +9.1 and +1.0 ps at SS, TT and FF;
  scan_shift hold +1.7, +11.0 and +1.2 ps; every net annotated. Each
  bank's round trip is 12 register stages. The worst path of each class
  at FF: hub to bank hold +4.2 ps, bank to hub hold +14.0 ps, inside a
  bank hold +4.6 ps, AXI to core hold +4.2 ps; at SS the worst hub to bank
  setup path is the reset into ``u_bank2`` (+52.5 ps).

Hand-off
--------

``make handoff`` on this build wrote every view; ``make check-handoff``:
**HANDOFF CHECK PASS**, 22 items, with the top timed from the handed-off
files at func setup +213.83 ps and hold +0.98 ps at FF and scan_shift
setup +6395.01 ps at SS, as in sign-off's run (scan_shift hold +23.17 ps
there against sign-off's +4.7, which reports one hold figure for both
modes).

Left as they are
----------------

- The banks' reset input reads over its 520 ps budget at SS with ideal
  clocks (run pag-18's wires: 640.9 ps at ``u_bank2``, 548.4 at
  ``u_bank3``, 533.3 at ``u_bank0``); the patch sizes for the request pins
  alone, as the own targets check judges them, and sign-off's slack on
  that path is +306.0 ps, since the bank registers its reset at the pin.
  In a trial session, sizing alone brought ``u_bank2``'s reset from 640.9
  to 557.6 ps: a long wire after a BUFx12f takes 100 ps, which wants a
  repeater.
- The budgets' setup side is met by the patch, after the route, and not
  at its cause: the placement and tree stages do not read it.
- Found on reading the stage again after this run: the sizing looks the
  budgets up by the pin's full name, so both its setup list and its hold
  guard hold only the scalar pins, and no bus bit (the tree stage strips
  the bit index first). The guard is also absolute, so with the bus bits
  in, ``u_bank0``'s ``req_tb_key[76]``, already at 35.9 ps against the
  35 ps budget plus the 3 ps floor, would bar every change. The one late
  pin here was scalar; the own targets check, which reads every pin,
  finds the request pins within their setup budget and the four banks'
  hold minima as in run pag-18. The fix (strip the index, and bar a change
  only where it takes a pin below the floor or further below it) changes
  ``flow/lib/patch.tcl`` and so waits for a build that runs the patch
  stage again.
- ``read_port_setup_budgets`` in the patch repeats the shape of
  ``read_port_budgets`` in ``flow/lib/backend.tcl``; one procedure with a
  column argument belongs in ``backend.tcl``, which every back-end stage
  of both levels hashes, so it waits for a build that starts again anyway.
