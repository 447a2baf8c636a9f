Run pag-20: the top of release 1.1's clean build
================================================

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

The session that ran the route ended during the ECO's full route, and the
next one ran the ECO again from its start, from the same stamps
(identical figures up to its repair).

The tree stage's clock report stopped at every corner at the top with
"invalid command name NULL": the port-register list took the fan-in of
the outputs, which at the top includes input ports, which have no
instance. Fixed in ``45d4ea4``; the report then read 724 port registers
of ``clk`` within 39.4, 54.6 and 44.2 ps of their mean at FF, SS and TT on
placement estimates (the flow stops only on extracted wires), and within
40.5 ps (FF) and 42.7 ps (SS) on the routed extraction, in a session of
its own on ``routed.odb``.

After the ECO
-------------

The ECO's full route ended with no router marker (79 minutes at 12
threads, 26.3 GB). On its extraction:

========================== =========================================
Figure                     After the ECO's full route
========================== =========================================
Setup WNS, SS / TT / FF    +1.8 / +129.6 / +194.6 ps
Hold WNS, SS / TT / FF     -1.9 / +9.9 / -0.2 ps, 2 endpoints
========================== =========================================

The SS miss is a delay-line memory's read data into an egress register
(``g_lane[1].u_line.g_macro[1]`` to ``g_lane[1].u_egress.spare_data[83]``),
6.9 ps under the ECO's repaired figure of +5.0 ps: the route moved it by
more than the 5 ps that the ECO keeps for it. The FF one is
``u_bank0/req_ex1_bytes[1]``, which the flow reads with 5 ps of margin at
the bank's clock pin.

Attempts
--------

1. The Vt swap (31 cells, SS setup +1.8 to +8.2 ps) stopped on the hold
   miss at SS, though the swap had not made it. Fix (``b37ba51``): the
   swap stops only where it leaves hold below zero and worse than it found
   it, and the top's patch stage repairs hold on its own extraction to its
   margins and 2 ps, as the bank's does (the top's setting,
   ``cfg(patch_hold_margin)`` of 2 ps, moved to ``flow/pag/patch.tcl`` in
   ``3042722``, with the same commands at each level). The bank's swap and its two
   patch rounds ran again on that commit and wrote byte-equal databases.
2. The patch sized one buffer for the budget of ``u_bank3/rst_n`` (530.1
   to 477.9 ps at SS with ideal clocks; no chain was needed), repaired
   hold with 4 buffers (+3.0 ps at SS, +2.4 at FF on its extraction),
   moved one clock buffer of the skid FIFO's head for clock-pin slew, and
   routed 81 nets again. Its route stopped twice on a pin without an
   access point (the SE pins of ``g_bank[0].u_capture.cm_bytes[54]`` and
   ``g_bank[0].u_launch.req_tb_op[1]``), and each retry began from the
   wires that the stopped attempt had written: 226 and then 906 markers
   carried over, and the third attempt ended its twelve rounds with 907
   (517 shorts, 258 end-of-line keep-outs, on M2 to M4 across the hub).
   Change tried (``4b3dd7c``): each retry clears the wires of every net
   it routes, and checks their guides again.
3. The bank's two patch rounds ran again on ``4b3dd7c`` and wrote
   byte-equal databases; the top's patch made the same edits, and its
   route stopped at the same pin (``cm_bytes[54]/SE``) after the 0th
   round's first third. The retry found 0 nets to route with a wire, so
   the change did nothing, and the next attempt read 676 markers at the
   halfway point of its 0th round, as attempt 2's retry had. The markers
   that carry over are therefore not wires of the nets the patch routes;
   the likely cause, not proven here, is the router's state within the
   session, which a retry in the same session reuses. Release 1.0's patch
   (run pag-19) retried cleanly after a stop at 10 % of the 0th round,
   before the router had written any result. The change was taken back
   (``1a3900f``).

State at the end of the session
-------------------------------

The top is not signed off and release 1.1 is not released. The third
patch attempt's route was stopped at 09:10 UTC, 10 minutes into
its second try, since it followed attempt 2's course; it wrote no
database. The next step is a route retry in a session of its own: the patch
writes its database before the route, and a route that stops at a pin
without an access point ends the session with the pins named, so that
a fresh session reads that database, routes those cells' nets again as
well, and routes once more. The fill, the views, sign-off whole and with
``--release``, the own checks, ``make handoff`` and ``make check-handoff``
have not run on this top.

No layout picture is committed for this run: the top has no final
database yet, and the README's block picture is still run pag-19's.

Wall time (12 threads): ECO 4,982 s (26.3 GB), Vt swap about 100 s, each
patch attempt about 45 to 70 minutes, most of it in the route.
