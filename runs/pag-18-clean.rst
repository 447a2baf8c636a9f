Run pag-18: the top in the second clean build
=============================================

The top of the same ``make signoff`` as run pag_bank-17, on that bank: a
fresh clone of ``dc9b64a`` with ``build/`` a link to a new, empty folder,
at the Makefile's 12 threads, no stage held with ``make -o`` and no
database copied in. The clone pulled the later commits as they landed,
and ``make signoff`` went on each time from the first stage whose inputs
had changed:

- The ECO's changes (``flow/lib/eco.tcl``, ``flow/pag/eco.tcl`` and the
  ECO's inputs in ``Makefile``) were in before the top's ECO started.
  One of them (``e716ae8``) came after the bank's ECO had run, and the
  bank's ECO shares ``flow/lib/eco.tcl``, so a later ``make signoff``
  ran the bank's ECO and its later stages again. Every file that they
  wrote (the ECO, swap and fill databases, ``final.def``, ``final.gds``,
  ``final.v``, the three SPEF files and the views) came out byte for byte
  as before, and the bank's sign-off ran again: SIGNOFF PASS.
- The patch stage's fixes (``90e5088``, ``9463af9``) came after its
  first two attempts stopped (below).

Every stage's stamp matches commit ``9463af9``.

Up to its detailed route the run is run pag-17 again: the same stages on
the same inputs gave the same figures (clock tree: 2,217 hold buffers and
98 budget buffers; global route: overflow 0, setup +10.3 ps at SS, hold
-12.1 ps at FF with 59 misses; detailed route: 22,830 markers after the
first round, 0 at the end; on the routed wires, extracted, setup -16.1 ps
at SS and hold -15.7 ps at FF on 458 endpoints).

Clock balance on the routed wires
---------------------------------

The ECO now measures the banks against the hub before its repair, as the
own clock check does (``scripts/check_targets.tcl`` on the routed bank and
the routed top, one corner a session), and adds or removes delay buffers
ahead of each bank's clock buffer so that the worse of SS and FF comes
nearest to zero (``reports/eco_balance.txt``; a delay buffer reads
19.6 ps at SS and 10.9 ps at FF, the mean of the tree's 221 delay
buffers that drive one pin):

========= ================ ================ ==================
Bank      SS, routed       FF, routed       Change
========= ================ ================ ==================
u_bank0   -18.4 -> +1.2    +2.5 -> +13.4    one buffer added
u_bank1   -6.5             +13.0            none
u_bank2   -36.0 -> -16.4   +7.0 -> +17.9    one buffer added
u_bank3   -6.2             +33.2            none (no delay
                                            buffer to remove)
========= ================ ================ ==================

The predicted figures count each added buffer at the measured mean; the
final layout's own check gives the measured ones (below).

ECO, Vt swap and patch
----------------------

- ECO (5,186 s, 26.1 GB): on the routed, extracted wires setup read
  -16.1 ps at SS (9 endpoints) and hold -15.7 ps at FF (458 endpoints).
  After the balance buffers, slew repair (36 buffers, and 5 strong
  buffers on bank response nets still over 288 ps) and setup and hold
  repair to 5 ps over the SDC: setup +10.3 ps at SS, hold +5.0 ps at SS
  and FF, with 1,900 hold buffers. 1,945 cells changed; every net was
  routed again, 0 markers at the end.
- Vt swap (92 s): on the ECO's extracted wires setup read +0.8 ps at SS
  and hold +0.9 ps at FF; 35 cells on the four paths under 10 ps were
  swapped to a faster Vt, and setup read +12.1 ps at SS.
- Patch: the swapped layout's extracted wires left two clock nets of the
  skid FIFOs' head registers (``g_lane[0]`` and ``g_lane[1]``) over 95 %
  of the 60 ps clock-pin limit at TT (17 pins) and no slew miss at SS.
  The stage changed 2 cells and took 13 beside them (26 nets). Its
  detailed route stopped twice on a pin without an access point
  (DRT-1231, the SE pin of ``g_bank[2].u_capture.dr_count[6]``, a cell
  that it had not touched): first the stage had no way on from there,
  then its command reached ``tee`` unsubstituted (STA-0574). Both were
  fixed in ``flow/lib/patch.tcl`` (``90e5088``, ``9463af9``): the nets of
  such a cell and of its neighbours get their guides back and are
  routed again. In the stage's third run the route stopped on the same
  pin once more; the stage then took the 12 nets of that cell and its
  neighbours as well and routed again: 311 markers after the first
  round, 0 after the fourth; the incremental global route had no
  congested grid cell. The stage then filled, streamed and wrote the views; the top's
  sign-off and the own checks started as this record landed.

Sign-off
--------

``signoff run signoff/pag.toml -j 8 --record`` ran whole inside
``make signoff`` (signoff 1.6d), with the locked limits beside the clone:
**SIGNOFF PASS**, 29 checks (not applicable: frozen, antenna, rebuilt,
faults, record). Its check lines are in ``pag-18-signoff.txt``. The first
run, started at the previous landing, died with its session after the
power check; ``make signoff`` in the same clone ran it again from the
start, with every stage up to date. The bank's sign-off ran again beside
it: SIGNOFF PASS, 28 checks, every figure as before.

=========================== ============== ============== ==============
Figure                      SS             TT             FF
=========================== ============== ============== ==============
Setup WNS, func             +12.1 ps       +150.0 ps      +213.7 ps
Hold WNS, func              +4.7 ps        +9.3 ps        +1.0 ps
Setup WNS, scan_shift       +6.40 ns       +6.55 ns       +6.65 ns
Hold WNS, scan_shift        +4.7 ps        +9.3 ps        +1.0 ps
Port-register skew, clk     34.3 ps        37.0 ps        39.0 ps
Slew, worst pin             292.9 ps       288.7 ps       288.7 ps
=========================== ============== ============== ==============

- TNS 0 in every mode and corner (36 of 36 slack items). The worst FF
  hold path runs from a skid FIFO's head register to the tracker
  (``g_lane[1].u_skid.head_data[160]`` to ``u_track.entry_stage[0][9]``).
- Clock-pin slew 47.9 ps at TT (limit 60); the AXI clock's port skew
  6.1 ps at most (limit 94.1).
- Routing: 0 opens of 43,389 signal nets, 0 shorts, 0 rule violations;
  the deck passes on the merged GDS (258 rules); LVS passes (0 opens of
  43,391 nets, 0 shorts, every port labelled).
- IR drop: VDD 1.70 % at ``u_bank0``, VSS 1.73 % at ``u_bank3`` (limit
  2.0 %).
- Power at TT on the workload: 476.3 mW (449.5 mW of it the macros,
  counted with each bank's 98.9 mW).
- Die-area goal: 102,931 um2, met.
- Wire length 705,352 um; 542,692 vias.

Own checks
----------

``make signoff-own`` ran beside the sign-off. Every check passed but
the targets:

- Reset with unknown values, RTL and synthesized netlist: pass (lanes
  ready at cycle 142, no control output unknown in 10,000 cycles).
- Scan shift: the routed top's 10 chains and the bank's 2 flushed
  256 bits each at their traced length.
- Flat timing (``pag-18-flat-timing.txt``): setup and hold met in both
  modes at SS, TT and FF with every net annotated: func setup +12.1,
  +157.7 and +211.9 ps, hold +4.7, +7.9 and +1.0 ps; scan_shift hold
  +1.0, +11.0 and +1.2 ps. Each bank's round trip is 12 register stages,
  as the bench's latency. The worst path of each class at FF: hub to
  bank hold +4.3 ps, bank to hub hold +13.9 ps, inside a bank hold
  +4.6 ps, AXI to core hold +4.2 ps.
- Targets: the clock balance passes at both corners (bank registers
  minus hub: SS +1.4, -12.4, -22.3, -12.1 ps; FF +15.5, +8.6, +12.7,
  +28.6 ps; within 40), and the south banks' ``rsp_`` minimum at FF is
  +25.9 and +0.4 ps (``u_bank0``, ``u_bank1``; at least 0), so both rows
  that runs pag-15 and pag-16 left in the pending file pass here. One
  item fails: ``ports/u_bank2``, whose ``req_cm0_valid`` arrives at
  528.4 ps at SS with ideal clocks, against the budget of 520. Its path
  runs from the tracker's valid register through an INVx4 that feeds all
  four banks' ``req_cm0_valid`` and six buffers to the north-west bank;
  its sign-off slack with the tree's clocks is +158.1 ps, since the bank's
  view carries its own path from that pin. The flow's repair does not
  read the budgets' setup side; the cts stage meets only their hold side.

Noticed and left alone: the reset input of the banks has the same 520 ps
budget in the specification's partition table, and reads 640.9, 548.4 and
533.3 ps at SS with ideal clocks at ``u_bank2``, ``u_bank3`` and
``u_bank0`` (from a session on the swapped database, the patch stage's
wires). The own targets check judges the request and response pins
only. Sign-off's slack on the path into ``u_bank2/rst_n`` is +306.0 ps:
the bank registers its reset at the pin. The flat timing's worst hub to
bank setup path at SS is this reset path, at +52.5 ps.

Hand-off
--------

``make handoff`` on this build wrote every view (sizes under Hand-off
views in the README); ``make check-handoff`` opened them from the
hand-off folder and the kit only: **HANDOFF CHECK PASS**, 22 items. The
top's timing from the handed-off files: func setup +12.10 ps and hold
+4.68 ps at SS, +149.97 and +9.35 ps at TT, +213.73 and +0.95 ps at FF;
scan_shift setup +6394.90 ps and hold +23.17 ps at SS. The func figures
are sign-off's; for scan_shift sign-off's report gives setup +6.395 ns
and hold +4.7 ps at SS, the same hold as func.

Cells and hold buffers
----------------------

From ``scripts/cells_by_unit.py`` on the final netlist (``final.v``,
after the patch; the database after the Vt swap, written out as a
netlist, gave the same counts):

- 42,187 cells (30,169 synthesized, 35,084 placed), of which 4,641 hold
  buffers and 2,076 clock tree cells; 4,818 taps beside them.
- Hold buffers by stage: 2,217 at the tree (and 98 budget buffers on the
  banks' pins), 400 at global route, 1,900 in the ECO (run pag-16's ECO:
  727). By unit, 1,720 count with the ingress registers (the lane inputs,
  minimum input delay 0) and 1,359 with the capture registers (the banks'
  responses).
- The block: 4 x 17,735 + 42,187 = 113,127 routed cells, of which 10,789
  hold buffers; 96,512 placed, against the estimate of about 97,000.

Wall time and peak memory
-------------------------

From ``build/pag/logs/times.txt`` (12 threads):

============================ ======== =========
Stage                        Time     Peak
============================ ======== =========
synth to scan_stitch         5.1 min  1.8 GB
cts                          1,141 s  2.0 GB
global_route                 303 s    3.4 GB
route                        4,476 s  23.0 GB
eco                          5,186 s  26.1 GB
swap                         92 s     2.3 GB
patch, three attempts        above    above
============================ ======== =========

The tree stage ran beside the bank's sign-off (868 s alone at 8 threads
in run pag-17). The route took 75 minutes at 12 threads, against 116 at
8 in run pag-17, with the same result.
