pag-02: top global route with the bank's real M6 shapes
=======================================================

Run ``pag-01`` overflowed because the bank's abstract carried a bloated M6
blockage over its whole outline.
This run wrote the placed bank's abstract without bloat
(``write_abstract_lef`` with no option) and placed the top again from
commit ``6ddad1a`` with that change, in a scratch checkout.

The router's resource table shows M7 open over the banks again::

   Layer     Direction    Resources     Resources    Reduction (%)
   M6         Horizontal     1854708       1257434          32.20%
   M7         Vertical       1913096       1294782          32.32%

Placement met setup at SS with estimated parasitics (+6.0 ps, hold
+11.6 ps).
Global routing then stopped in its first extra iteration::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
   (292, 13) usage=65535 limit=3400

The edge lies near the centre of the hub strip at its south edge, where
``clk`` and ``rst_n`` enter between the two lanes and where the four
banks' request and response buses meet the dispatch and collection logic.
A usage of 65,535 is the router's counter at its ceiling, so the figure
itself says nothing about the demand there.
The congestion map was not written, because the run stopped first.

Not done: reading the demand at the hub's centre (a route of the hub's
nets alone, without the banks' M7 buses, would separate the two), and
spreading the banks' pins along more of their south edges, which now sit
in 64 um next to the die's centre line.
The top is not routed.
