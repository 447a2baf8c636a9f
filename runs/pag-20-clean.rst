Run pag-20: the top of release 1.1's clean build, in progress
=============================================================

The same clone and build as run pag_bank-19, on that run's bank views.
The top's first stages ran once on the bank of the first patch attempt,
until its tree stage, and again from synthesis on the signed-off bank.
Host: Intel Xeon, family 6 model 207, 15 cores at 2.3 GHz under KVM.

What is new at the top
----------------------

- Mirroring by a fixed order (run pag_bank-18), in placement and in the
  tree stage.
- The tree stage moves a late clock gate up the tree (none trailed by
  more than 7.3 ps here, so none moved).
- The patch stage sizes for every budgeted bank pin, bus bits included,
  and gives a pin that sizing leaves late a buffer chain of its own.
- The flow stops where the registers of ``clk`` on port paths spread more
  than 5 % of the period from their mean, at any corner, on the final
  extraction.

Figures so far
--------------

======================== ================================ ================================
Figure                   Release 1.0 (runs pag-18, -19)   This run
======================== ================================ ================================
Synthesized cells        30,169                           30,169
Tree stage, SS setup     -39.9 ps (6 endpoints)           -54.1 ps (6 endpoints)
and FF hold              -1.4 ps                          -2.4 ps
Global route overflow    0                                0
Detailed route markers   0                                4 after 60 rounds (M4 end of
                                                          line and spacing, M5 spacing,
                                                          M6 short); the ECO routes every
                                                          net again
Routed, extracted:       -16.1 ps SS setup, -15.7 ps FF   +0.3 ps SS setup, -10.6 ps FF
setup and hold           hold, 458 hold endpoints         hold, 202 hold endpoints
ECO hold buffers         1,900                            1,806
ECO, repaired            +10.3 ps SS setup, +5.0 ps hold  +9.8 ps SS setup, +5.0 ps hold
======================== ================================ ================================

The ECO's clock balance read the banks' registers against the hub's at
-9.3, -5.6, -23.0 and -9.4 ps at SS and +5.0, +15.6, +14.0 and +27.4 ps at
FF (u_bank0 to u_bank3, within 40 ps), after taking out one delay buffer
ahead of u_bank1.

Wall time (12 threads): synth 31 s, floorplan 6, pdn 71, global_place 92,
place 44, scan_stitch 22, cts 894, global_route 265, route 4,599 (23.2 GB).
The ECO was running when this record was written; its full route took
86 minutes in release 1.0.

Not yet run
-----------

The ECO's route, the Vt swap, the patch, the fill, the views, sign-off
whole and with ``--release``, the own checks (flat timing with the round
trips, the budgets of every bank pin), ``make handoff`` and
``make check-handoff``.
