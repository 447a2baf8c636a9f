Bank runs 07 and 08: slew misses and supply drop
================================================

Run 06 failed sign-off on 49 slew misses at SS and on an IR drop of
1.12 % (VDD) and 1.27 % (VSS), against 1.0 %.
Run 07 changed the repair after global route and the macros' clock
buffers, and run 08 added a slew repair on the routed bank's extracted
wires.

Slew
----

The misses of run 06 sat on nets that the repair after global route had
left within the limit on estimated parasitics.
Run 07 gives that repair a slew margin of 25 % and a load margin of 10 %
(``cfg(slew_margin)``, ``cfg(cap_margin)``).
It cut the misses from 49 to 11 at SS, but the worst grew::

   run 06  fail slew/func/SS: 49 pins over; worst _15446_/A 0.3769 ns (at most 0.32)
   run 07  fail slew/func/SS: 11 pins over; worst _23111_/A 0.5146 ns (at most 0.32)

The worst net of run 07 runs 30 um from the QN of a scan flop
(``u_exact.hold_slot[96]``, an ``SDFHx1``) up to an inverter at a key
macro's write port, in the crowded channel between the two key macros.
Global routing estimated it well inside the margin.

The ECO stage (``flow/pag_bank/eco.tcl``, ``make eco-bank``) therefore
extracts the routed bank in a session of its own, reads that SPEF at every
corner, runs ``repair_design`` with a 10 % margin, and routes again.
The extraction reproduced sign-off's figures exactly::

   _23111_/A                             320.00  514.59 -194.59 (VIOLATED)
   [INFO RSZ-0038] Inserted 4 buffers in 7 nets.

Routing only the changed nets stopped the detailed router after about ten
minutes on a pin that the repair had not touched::

   [ERROR DRT-1231] Pin u_exact.g_key\[0\].key\[25\]$_DFF_P_/SE does not have access point

The stage now unroutes every signal net after the incremental global
route and routes them all again on their guides.

Supply drop
-----------

In run 06 the worst drop lay at the macros' clock buffers (``BUFx12f``) at
the top of the counter channels, where the macros' own current already
drops 6.4 mV (0.91 %) at their supply pins.
A trial placed the buffers 2 um below the macros instead.
Its global route estimated the wire up the channel to the clock pins
at 250 ps with a slew of 567 ps, which left hold at FF at -197 ps, so the
trial was stopped before detailed routing.
Run 07 keeps the buffers at the pins and makes them ``BUFx4f``, with a
``BUFx12f`` trunk below the macros.

============================ =============== =============== ===============
Figure                       Run 06          Run 07          Run 08
============================ =============== =============== ===============
Setup WNS, SS                +55.9 ps        +35.2 ps        +32.9 ps
Hold WNS, FF                 +3.5 ps         +8.4 ps         +8.0 ps
Hold WNS, SS                 +12.3 ps        +13.8 ps        +14.1 ps
Slew misses, SS              49              11              4
IR drop VDD                  1.12 %          1.02 %          1.02 %
IR drop VSS                  1.27 %          1.09 %          1.09 %
Clock skew, SS               65 ps           56 ps           56 ps
Hold buffers                 2,103 + 127     2,871 + 155     2,871 + 155
Utilization                  51.9 %          52.3 %          52.3 %
Final cells                  18,242          19,053          19,057
Router violations            0               0               0
============================ =============== =============== ===============

Run 07 raised the hold margin of the repair from 10 to 15 ps, which added
about 770 hold buffers and lifted hold at FF from +3.5 to +8.4 ps.

Run 08 rerouted the whole bank in 15 minutes with no router violation.
The four buffers mended the nets that they were put on, but the new
routes left four other pins over the limit at SS, none at TT or FF::

   fail slew/func/SS: 4 pins over; worst u_exact.write_key[46]$_DFF_P_/D 0.3938 ns (at most 0.32), _15968_/Y 0.381 ns (at most 0.32)

A second round of the ECO on the new extraction should clear them, and
was not run within this session.
The supply drop of run 08 is that of run 07, at the same clock buffers.
It needs a stronger grid over the channels (M5 straps and M5 to M6 vias),
since the macros' own current leaves only 0.09 % of the 1.0 % budget.
Gate-level simulation fails only from the seed3 and all-ones starts, on
hub assertions at the first edge, on the synthesized netlist as on the
final one.
All three stand in ``signoff/pending``.

The bare ``drt::check_drc`` of the fill stage reports 201 markers, each
within 0.06 um of an edge of its 7 by 7 GCell tiles, which sign-off's
router check leaves out as false, and that check finds none.

.. image:: pag_bank-08-routed.png

The picture shows the signal and clock wires on M2 (light blue) to M6
(purple), without the supply grid, with the macros outlined.

