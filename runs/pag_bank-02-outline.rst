Bank run 04: outline from the first placed runs
===============================================

The bank was first laid out on 213 x 91.44 um, sized for an estimate of the
RTL.
The RTL came out smaller, and run 03 placed it at 43.5 % utilization with
global-route overflow 0 and 14 % of the routing resources used.

Sizing
------

The outline is sized for 52 % utilization (cells, taps and macros over the
core) after routing.
The figures of run 03 give the parts.

====================================================== ===========
Item                                                   Area (um2)
====================================================== ===========
Macros (10 x 128x64, 2 x 64x256)                       5,921
Placed cells of run 03                                 2,296
Taps of run 03 (fewer on a smaller core)               90
Clock tree, about 150 buffers for 3,000 sinks          25
Hold buffers at FF with ideal clocks (320, trial run)  15
Repair up to routing, 8 % of the cells                 185
Total after routing                                    8,530
====================================================== ===========

A trial hold repair at FF on run 03 (``repair_timing -hold``) found 320
endpoints, nearly all macro inputs, with the worst at -12.9 ps, and
inserted 320 buffers for +0.4 % area.
The clock tree will add skew to that, so the table's hold figure is a floor.

At 52 % the core needs 8,530 / 0.52 = 16,400 um2.
The macro row needs 196 um of the width (two 64x256 with their 11 um
channel, five 128x64 pairs with 7 um channels), so the width drops only to
204.024 um, which keeps a 6.8 um strip at the west end and keeps the width
an odd multiple of half the M5 pitch.
The core height is then 303 rows (81.81 um).

============================ ================ ================
Figure                       Run 03           Run 04
============================ ================ ================
Die                          213 x 91.44 um   204.024 x 83.04 um
Core                         19,109 um2       16,602 um2
Utilization after placement  43.5 %           50.0 %
Placed cells                 15,201           15,156
Setup WNS at SS              +22.6 ps         +46.3 ps
Setup WNS, route parasitics  not run          +22.6 ps
Hold WNS at SS               +29.7 ps         +29.3 ps
Global-route overflow        0                0
Routing resources used       14.1 %           16.6 %
============================ ================ ================

The slack moves by about 25 ps from run to run, with the worst path either
on the reset tree or on a counter's read-modify-write loop, so the change
of outline is within that spread.

Worst paths of run 04
---------------------

All ten worst paths run from the epoch bit of a counter macro's read data
into the 64-bit result register of its update unit::

      46.3  16  u_counters.g_macro[1].u_ram.u_macro/rdata_out[63] -> u_counters.g_macro[1].u_update.result_word[10]$_DFF_P_/D
      46.4  16  u_counters.g_macro[1].u_ram.u_macro/rdata_out[63] -> u_counters.g_macro[1].u_update.result_word[7]$_DFF_P_/D

The path has 16 cells.
The macro's clock to output is 239.8 ps (218 ps and the 10 % derate).
The epoch compare and the forward select (``memory_current`` to ``base``,
a BUFx6f driving 27 loads) take about 90 ps, the 40-bit add about 330 ps
and the saturation (carry out to all 40 bits, a BUFx3 driving 17 loads)
about 75 ps.
The path has 46 ps of margin on placement estimates and 23 ps on the global
route's.

Placement
---------

.. image:: pag_bank-04-placed.png

Macros (grey) stand along the north edge: the counter pairs from the west,
then the SUM and COUNT pair, then the key macros at the north-east corner.
Cells gather under the macros and towards the pins at the east end of the
south edge, and the south-west corner stays sparse.

Not checked: routing in detail, the clock tree and hold at FF after it.
The next placed run with a clock tree should confirm the 52 %.
