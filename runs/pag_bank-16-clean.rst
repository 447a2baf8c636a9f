Run pag_bank-16: the bank in the clean build
============================================

``make signoff`` in a fresh clone, with ``build/`` a link to a new, empty
folder and the Makefile's thread count (8). The clone was made at
``15bd9e3``; its stages ran to the Vt swap, which stopped on 41 hold
misses at FF (below). The ECO change of ``272e256`` was pulled into the
same clone and the same command went on from the ECO stage, the first
stage whose inputs had changed. No stage was held with ``make -o`` and no
database was copied in; every stage's stamp matches the content of
``272e256``. ``signoff run signoff/pag_bank.toml`` ran whole inside
``make signoff``: **SIGNOFF PASS**, 27 checks. That clone had no locked
limits beside it, so its ``lock`` check read N/A; ``signoff run --only
lock,goals,placement`` in the same clone, with the limits put beside it
afterwards, passed all three.

What changed against run pag_bank-15
------------------------------------

- Hold repair works to the SDC's 8 ps uncertainty alone, where run
  pag_bank-15 kept 15 ps at every endpoint and corner. Extra margin stays
  where its reason holds: 15 ps at the memories' clock pins (typical
  views only, 50 ps of hold at the write pins) and 5 ps on the ports'
  hold budgets (a bank in the top reads hold across its boundary about
  5 ps worse than alone).
- The ECO keeps 5 ps over that, since it routes every net again after its
  repair. Without it (the first pass of this run) the ECO's repair left
  +0.0 ps at FF, and once routed again and extracted 41 endpoints read up
  to -3.8 ps at FF; the Vt swap stage stopped on them.
- The scan chains are ordered by clock gate, as at the top.
- Leaf nets wider than 60 um are split with a buffer each (four nets,
  eight buffers), and gated registers that lead the ungated ones are
  delayed (25 gates, 39.5 ps at most on the estimates).

Hold buffers
------------

By stage, against run pag_bank-15:

================== =============== ==============
Stage              pag_bank-15     pag_bank-16
================== =============== ==============
Clock tree         3,063           640
Global route       147             266
ECO                779             631
Routed, total      3,989           1,537
================== =============== ==============

By path class on the routed wires at SS (``flow/lib/hold_report.tcl``,
``reports/hold_buffers_final.txt``); a buffer in front of a logic input
is classed by the worst hold path through that input:

============================================ =========== ===========
Class                                        pag_bank-15 pag_bank-16
============================================ =========== ===========
Ports                                        450         396
Memory pins                                  234         87
In front of logic, paths to memory pins      281         595
Between clock-gate domains                   208         93
In front of logic, paths between domains     444         314
In front of logic, other                     2           0
Scan Q to SI (scan_shift)                    2,370       52
Within one domain                            0           0
Total                                        3,989       1,537
============================================ =========== ===========

Ordering the chains by gate and dropping the flat margin took the shift
paths from 2,370 buffers to 52. The memory classes grew from 515 to 682,
since the memories keep 15 ps and the ECO 5 ps more. At the tree the
report gave 271 on ports, 79 at memory pins, 282 in front of logic and 8
on shift paths.

Figures
-------

From the whole sign-off run (``build/signoff/pag_bank/report.json``):

- Setup WNS: +10.9 ps at SS, +199.7 ps at TT, +246.4 ps at FF in func;
  +6.71 ns at SS in scan_shift. TNS 0.
- Hold WNS: +10.9 ps at SS, +11.1 ps at TT, +4.6 ps at FF, both modes
  (worst at FF: a shift path into
  ``u_counters.g_macro[6].u_update.write_fields[8]``).
- Clock-pin slew at TT 37.0 ps; port-register skew 23.6 ps at SS against
  47.05 (run pag_bank-15: 38.2 ps).
- Routing: 0 router violations, 0 shorts, 0 opens; DRC deck and LVS pass.
- Static IR drop: VDD 0.70 %, VSS 0.68 %. Power 98.9 mW at TT.
- Cells: 14,768 synthesized, 17,735 placed and routed without taps (sign-off's
  count), 17,747 in the hold report's count, 20,577 with the 2,830 taps
  (run pag_bank-15: 22,950). Utilization 50.51 % of 17,023 um2
  (51.50 %).
- Mutants 29 of 30 and 16 of 20 (control); coverage 100 % and 100 %.

Clock arrivals on the extracted wires
-------------------------------------

``reports/clock_final_ss.txt`` and ``clock_final_ff.txt``, mean clock
arrival in ps:

======================== ====== ====== ======
Group                    SS     FF     pins
======================== ====== ====== ======
Ungated registers        280.8  168.3  1,123
Gated registers          287.4  168.3  1,855
Exact table write gate   310.3  185.4  104
Exact table hold gate    338.4  213.5  97
======================== ====== ====== ======

The write and hold gates' registers still come late: +29.5 and +57.6 ps
at SS (run pag_bank-15: +41.7 and +41.4). Splitting the leaf net that fed
the two gates brought their clock pins in, but the hold gate's own tree
is now the cause: its root net, driven from beside the gate at (179.8,
31.2 um), reaches its four southern leaf buffers (y 20 to 26 um, 11 um
away) through 138 um of routed wire that loops west to x = 148 um and up
to y = 54 um, so those leaves' inputs arrive 37 ps after the northern
ones'. The port-register skew passes with 23.4 ps to spare, since those
registers are not on port paths; the cause is left for the next run.

Wall time and peak memory
-------------------------

From ``build/pag_bank/logs/times.txt`` (8 threads; the top's route and
this run shared the machine until 06:36):

============================ ======== =========
Stage                        Time     Peak
============================ ======== =========
synth to scan_stitch         2.2 min  0.8 GB
cts                          121 s    1.3 GB
global_route                 304 s    1.6 GB
route                        23.9 min 10.4 GB
eco (second pass)            27.5 min 11.6 GB
swap                         66 s     1.5 GB
fill (with router check)     108 s    25.1 GB
final views, GDS, reports    3 min    1.2 GB
sign-off, whole              15 min   not read
============================ ======== =========

The first ECO pass took 26.0 minutes before the swap stopped.

Picture: ``pag_bank-16-routed.png`` (M2 to M6).
