pag-03: what the top's global route is short of
================================================

Run ``pag-02`` stopped in global routing with::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
   (292, 13) usage=65535 limit=3400

The limit is 100 times the 34 tracks of a vertical GCell edge, and 65,535
is the router's 16-bit edge counter wrapped below zero, so the message is a
fault in the router, not a measure of demand.
With 0.57 um GCells the edge lies at x = 166.4 um, y = 7.4 um, in the hub
under the pins of ``u_bank0`` and 44 um west of ``clk``.
It did not come back here: the committed flow went through 21 of its 50
extra iterations without it, and no variant below stopped.
The runs were made from ``e715456`` in a scratch checkout, and every
variant but the dropped one routes the same placement (setup WNS +5.0 ps,
hold +11.6 ps).

Causes
------

The abstract of the placed bank carries almost nothing on M1 to M5 and only
the supply straps on M6 (16 rectangles), so the top's router takes the
banks' own layers for the hub's nets.
The committed flow's overflow of 9,043 after three extra iterations is
mostly of that kind: 6,231 of it lies inside the south banks, on hub nets
such as ``net8415`` (a buffer at x = 156 um driving an inverter at
x = 276 um, both in the hub).
Once M1 to M6 are reserved over the banks, the overflow is 79,001.

Of that, 23,080 is vertical, over the south banks, where the north banks'
buses drop on M7.
The router gives M7 no capacity at all in each GCell row that touches one of
the bank's M6 obstructions (the strap pairs, 0.672 um tall across the whole
outline), for example at y = 43.32, 49.02, 54.15 and 59.85 um.
Read with an abstract without those obstructions, the same placement has
2,156,902 M7 resources instead of 1,913,096, and its M7 overflow falls from
23,684 to 43.
This is the effect that run ``pag-01`` saw with the bloated M6 blockage, on
a smaller scale.

The rest is horizontal, in the hub around the die's centre line.
There 1,624 nets of the hub and 75 bank nets cross the centre line, while
the hub's 56 GCell rows offer about 1,180 horizontal tracks on M2, M4 and
M6 after the 25 % adjustment (1,570 without it).
About 600 of those nets reach a bank's launch or capture registers, the
rest is the flattened dispatch and collection logic.
The cells are spread evenly, about 52 % of the strip from x = 100 to 320 um,
and the vertical overflow in the hub is below 30, so neither the placement
density, the 682 south pins nor the ``clk`` net (841 pins) is the cause.

Changes
-------

- The top reserves M1 to M6 over each bank with routing obstructions,
  leaving M5 open over the bank's pins (``flow/pag/pdn.tcl``, after the
  power grid is built).
- The bank's abstract no longer carries obstructions on M6; the straps
  remain as supply pins (``flow/lib/views.tcl``).

A trial that spread the bank pins three M5 tracks apart (97 um of the edge)
was dropped: overflow rose to 98,853 and the placed top missed setup by
108 ps.

============================================== =========== ===========
Variant, same placement                        Overflow,   Overflow,
                                               3 extra     12 extra
                                               iterations  iterations
============================================== =========== ===========
committed flow                                 9,043       not read
M1 to M6 reserved over the banks               79,001
and bank pins 0.144 um apart (dropped)         98,853
reserved, no M6 obstructions in the abstract   59,142      56,796
the same, with M8 open to the top's signals    11,071      5,317
============================================== =========== ===========

With M2 to M7 the overflow stops falling near 57,000, because the hub's
horizontal tracks at the centre line are fewer than the nets that cross it.
M8 over the south banks takes most of it, but the specification gives the
top M1 to M7 only, with M8 and M9 for the grid, and the floorplan check
(``route_setting``) holds the top to M2 to M7.

Not done
--------

The top is not routed.
Slack on global-route parasitics was not read, and no variant ran the full
50 iterations; a 30-iteration route with M8 was stopped at iteration 19.
``final_views.tcl`` still writes the routed bank's abstract with
``-bloat_occupied_layers``, which will close M7 again.
The choice between M8 for the top's signals, a taller hub strip and less
traffic across the centre line is open.
