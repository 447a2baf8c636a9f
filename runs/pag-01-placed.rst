pag-01: first placement of the top level
========================================

The top was synthesized with ``pag_bank`` as a black box (its placed
abstract and timing views from run ``pag_bank-04``) and placed with
``make place-top`` at commit ``ff77bc6``.
The die is 421.752 x 210.876 um, computed from the bank's outline, with
the four banks in two rows, 11.976 and 12.0 um channels, and a 32.13 um
hub strip along the south edge (``pag-01-placed.png``).

========================== ===============================
Figure                     Value
========================== ===============================
cells after synthesis      28,820 (7,400 flops, 118 gates)
cells after placement      31,543
cell area                  5,042 um2
setup WNS at SS            +0.2 ps (TNS 0)
hold WNS                   +11.5 ps
SLVT share (synthesis)     10.1 %
global route overflow      about 180,000
========================== ===============================

Slack is with estimated parasitics and ideal clocks, as for the bank.

Global route
------------

The congestion report after placement did not converge: the router was
still in its extra iterations after 40 minutes and was stopped.
Variants of the top's own settings moved the overflow but never removed it.

=============================== =========== ==============
Variant                         Overflow    Setup WNS (ps)
=============================== =========== ==============
as placed                       about 180k  +0.2
horizontal channel left open    111k
no soft blockages               110k        +9.9
placement density 0.45          134k        -91
hub strip 50 um tall            82k
=============================== =========== ==============

The cause is the bank's abstract, not the hub.
``write_abstract_lef -bloat_occupied_layers`` covers the whole outline
with an M6 obstruction, and the global router then treats the M7 tracks
above it as blocked as well.
A test with one bank showed M7 free once the M6 obstruction was replaced
by the real M6 shapes.
The north banks' buses therefore find no path over the south banks, which
is the route the floorplan gives them.

Fix for the next run: write the bank's abstract with its real shapes on
M6 (no bloat), so that M7 stays free over the partitions.
The top is not routed until then.
