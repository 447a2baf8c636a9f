Bank run 06: first routed bank
==============================

Run 06 took the bank with ``EXACT_WAYS`` at 1 (commit 8595a1e) from
placement through the new back-end stages to a routed, filled and streamed
layout, and ran ``signoff run signoff/pag_bank.toml`` on it whole.
Synthesis gave 14,768 cells with 2,978 flops and 33 clock gates, and
placement met setup at SS by +66.7 ps at 50.1 % utilization.

Stages
------

The back end runs from ``make fill-bank gds-bank final-views-bank
clock-report-bank``:

================ ================================================ ===========
Stage            Work                                             Time
================ ================================================ ===========
``scan_stitch``  two chains of 1,489 flops by location, port      8 s
                 buffers, scan outputs off their tie cells
``cts``          register tree, macro clock trunk, SDC read       86 s
                 again, setup and hold repair at SS, FF and TT
``global_route`` M2 to M6, repair on route parasitics             139 s
``route``        detailed route, 8 threads                        889 s
``fill``         fillers, ``global_connect``, router check,       60 s
                 ``final.odb``, ``final.def``, ``final.v``
``gds``          stream with the kit's layer map                  5 s
``final_views``  LEF, netlist, SS, FF and TT models, one          79 s
                 session each
================ ================================================ ===========

The chains wire 7,084 um from flop to flop, 2.4 um on average.
Each runs west along the south half of its band of rows and back east
along the north half, so both ends lie near the pins.

Macro clocks
------------

The tree builder puts the twelve macros on a tree of their own, so their
clock pins were taken off ``clk`` before the tree was built and hung on
the register tree afterwards.
Hung straight on the nearest leaf nets, the macros' clock pins (25 fF
each, against about 0.6 fF for a flop) slowed those leaves, and with them
their registers::

   ss regs 2978 arr min 266 mean 288 max 463 slew max 407
   ss macros 22 arr min 366 mean 427 max 501 slew max 394

Each macro now has a buffer at its clock pins, fed by one trunk buffer.
The trunk moves up the register tree until the macros lead the registers
at SS, because both their read paths (the worst setup paths) and their
write ports' 50 ps of hold gain from an early macro clock, while the write
paths had 170 ps of setup to spare::

   Macros lead the registers by -4.3 ps
   Moved 1 trunks up to clk_regs
   ...
   Macros lead the registers by 75.4 ps

============================== ================ ================
Before hold repair, placed     Trunk on level 0 Trunk leading
============================== ================ ================
Hold WNS at SS                 -55.7 ps         -63.9 ps
Hold TNS                       -27,940 ps       -7,069 ps
Hold endpoints failing         1,347            734
============================== ================ ================

Hold repair with a 10 ps margin then added 2,103 buffers, mostly on the
macros' write ports and on the scan paths (QN to SI of neighbours), which
the flow times with ``scan_en`` free.

Sign-off
--------

=============================== ================================
Figure                          Run 06
=============================== ================================
Setup WNS, SS (func)            +55.9 ps
Hold WNS, FF (func, shift)      +3.5 ps (a QN to SI path)
Hold WNS, SS                    +12.3 ps
Clock latency, SS               246 ps mean
Clock skew                      65 ps
Clock pin slew, TT              47.9 ps (limit 60)
Router violations               0
Utilization                     51.9 %
Cells (synth, final, SLVT)      14,768, 18,242, 8.8 %
IR drop VDD, VSS                1.12 %, 1.27 % (limit 1.0 %)
=============================== ================================

Timing, clocks, routing, drc, lvs and equivalence passed.
Three checks failed, besides the run record (no ``--record`` run yet)
and a pending row for mutants, which now pass::

   fail slew/func/SS: 49 pins over; worst _15446_/A 0.3769 ns (at most 0.32)
   fail drop/VDD: 1.1206 % (at most 1), 7.84 mV at clkbuf_macro_u_counters_g_macro_1__u_ram_u_macro (20.898, 79.11)
   fail drop/VSS: 1.2693 % (at most 1), 8.88 mV at clkbuf_macro_u_counters_g_macro_6__u_ram_u_macro (88.398, 79.38)
   fail synth/test=workload: fails from seed3, ones: %Error: pag_hub_track.sv:106: Assertion failed

The slew misses sit on one net of 96 loads behind a ``BUFx10`` (and a few
flop outputs), which the repair after global route had left within the
limit on estimated parasitics.
The worst IR drop lies at the macros' clock buffers at the top of the
counter channels, where the macros' own supply current already drops
6.4 mV (0.91 %) at their pins.
The gate-level failure is the hub's assertion at the first clock edge from
a random start, on the synthesized netlist as well as the final one.

Not checked in this run: the views against the placed ones at the top.
The fixes are in run 07.
