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

Started at this landing; not reached in time for it.

Own checks
----------

Not reached at this landing. On the database after the ECO and the Vt
swap, with its extracted wires (``swapped.odb``, ``swapped_patch.spef``),
the banks' mean register arrival minus the hub's, measured as the own
clock check measures it (every register of the top against each bank's
pin plus its own registers' mean, late, with the SDC's derate), reads
+1.5, -12.3, -22.2 and -12.0 ps at SS and +15.5, +8.6, +12.7 and
+28.6 ps at FF (``u_bank0`` to ``u_bank3``), within 40; the ECO's
predictions were +1.2, -6.5, -16.4, -6.2 and +13.4, +13.0, +17.9,
+33.2 ps. This is not the own check's run, which reads the final
layout.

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
