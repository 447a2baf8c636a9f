Bank run 09: supply grid over the channels and a wider ECO
==========================================================

Run 08 failed sign-off on the supply drop (1.02 % on VDD and 1.09 % on
VSS, against 1.0 %), on four slew misses at SS that the ECO had left, and
on the hub's assertions in gate-level simulation.
Run 09 halves the pitch of the M5 straps, rebuilds the bank from the grid
stage, and makes the ECO stage buffer what ``repair_design`` leaves and
repair setup and hold on the extracted wires.
The hub's RTL was fixed in commit d26750c, so gate-level simulation was
only run again.

Supply drop
-----------

The worst drop of run 08 lay at the macros' clock buffers near the top of
the channels between the register files.
Each channel has about 5 um of rows between the macros' halos.
With M5 straps at a pitch of 5.4 um, a strap of one net could fall inside
a halo, where the rows are cut and the grid has no via stack down to the
rails.
In the channel between counter macros 6 and 7, the VSS straps stood at
x = 87.2 um (inside macro 6's halo) and 92.6 um, so the clock buffer at
x = 88.1 um drew its current through 4.5 um of M1 and M2 rail.
VDD had a strap in the middle of that channel, which pdngen had added.

Trial grids were built on run 08's routed database and run through
sign-off's own drop analysis, with the same power figures and the M6 pins
as sources.
The first row reproduces run 08 exactly:

=================================================== ======== ========
Trial grid on run 08                                VDD      VSS
=================================================== ======== ========
Run 08 grid (M5 and M6 at 5.4 um)                   1.02 %   1.09 %
M6 at 5.37 um, with a VDD strap in the top 5 um     0.96 %   1.09 %
M5 at 2.7 um                                        0.75 %   0.70 %
M5 at 2.7 um and M6 at 5.37 um                      0.71 %   0.70 %
=================================================== ======== ========

The grid now has M5 straps at 2.7 um (``cfg(pdn_m5_pitch)``) and keeps M6
at 5.4 um (``cfg(pdn_m6_pitch)``), so the bank's M6 pins, which the top
joins from M7, stay where they were.
``flow/lib/pdn.tcl`` reads both pitches from the level's settings.

Global routing of this run needed 20 extra iterations to clear its
overflow, and none was left.
Detailed routing took 1,185 s, against 950 s for the route of runs 07 and
08, and ended with no violation.

Slew and timing in the ECO
--------------------------

In run 08 the ECO's ``repair_design`` reported every net repaired, but left
one net as it was: an ``AOI21x1`` driving one flop over about 25 um,
at 387 ps once extracted and at 394 ps after routing again.
The ECO stage now lowers the limit to 288 ps (a 10 % margin on the kit's
320 ps) after ``repair_design``, and puts a ``BUFx4f`` at the driver of
each net that is still over it on the extracted wires.
It then repairs setup and hold on the extracted wires, where both were
below zero in this run::

   global route repaired ss: setup WNS -32.3 ps, hold WNS 13.2 ps
   global route repaired ff: setup WNS 178.6 ps, hold WNS -50.8 ps
   routed, extracted ss: setup WNS -8.3 ps, hold WNS 22.5 ps
   routed, extracted ff: setup WNS 221.8 ps, hold WNS -25.4 ps
   Buffered _06420_ after _18965_/Y
   Buffered _00323_ after _15970_/Y
   Buffered net6289 after wire6289/Y
   [INFO RSZ-0032] Inserted 191 hold buffers.
   extracted, repaired ss: setup WNS 12.8 ps, hold WNS 22.5 ps
   extracted, repaired ff: setup WNS 221.8 ps, hold WNS 15.0 ps

The ECO gave its buffers and their nets the same base name, and
``insert_buffer`` then named a net exactly as a buffer
(``eco_slew6647``).
Sign-off's first run of this layout stopped in Yosys on the final
netlist::

   ERROR: Cannot add cell `\eco_slew6647' because a signal with the same name was already created

The fill stage now renames each net that shares its name with a cell
before it writes the layout, and the layout was written again from the
same ECO database::

   Renamed net eco_slew6647 to eco_slew6647_net
   Renamed net eco_slew6648 to eco_slew6648_net

Results
-------

With the three pending rows removed, the whole sign-off run passed::

   SIGNOFF PASS pag_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================ =============== ===============
Figure                       Run 08          Run 09
============================ =============== ===============
Setup WNS, SS                +32.9 ps        +17.1 ps
Hold WNS, FF                 +8.0 ps         +12.1 ps
Hold WNS, SS                 +14.1 ps        +16.5 ps
Slew misses, SS              4               0 (worst 282 ps)
IR drop VDD                  1.02 %          0.75 % (5.24 mV)
IR drop VSS                  1.09 %          0.70 % (4.92 mV)
Gate-level simulation        fails from      passes
                             seed3 and ones
Hold buffers (tree, global   2,871 + 155     2,871 + 304
route, ECO)                  + 0             + 191
Utilization                  52.3 %          52.5 %
Final cells, SLVT            19,057, 8.4 %   19,499, 8.3 %
Wire length                  169,107 um      176,613 um
Router violations            0               0
============================ =============== ===============

The worst drop still lies at the macros' clock buffers near the top of
the channels, now 0.25 % or more below the limit::

   drop/VDD pass 0.74929 % (at most 1), 5.24 mV at clkbuf_macro_u_counters_g_macro_7__u_ram_u_macro (92.448, 79.11)
   drop/VSS pass 0.70329 % (at most 1), 4.92 mV at clkbuf_macro_u_exact_g_total_0__u_ram_u_macro (111.888, 79.38)
   slew/func/SS pass 0 pins over; worst _12759_/A 0.2822 ns (at most 0.32)

Setup at SS is 16 ps below run 08.
This run's global route read setup at -32.3 ps after its repair, and the
ECO took it from -8.3 to +12.8 ps on the extracted wires.
The bank's M6 pins are unchanged, but its views were written again from
this layout, and the top has not been placed on them yet.
The placed-stage report (``make report-bank``) was not run again for this
netlist.

.. image:: pag_bank-09-grid.png

The picture shows the supply straps over counter macros 6 and 7 and the
channel between them (x from 74 to 100 um, y from 60 um to the top), in
run 08 on the left and run 09 on the right: M5 in red, M6 in purple, the
rails in grey.
