Run pag_bank-17: the bank in the second clean build
===================================================

``make signoff`` in a fresh clone of ``dc9b64a``, with ``build/`` a link
to a new, empty folder, at the Makefile's thread count, now 12 (run
pag_bank-16 ran at 8). The clean build of runs pag_bank-16 and pag-17
was lost with its machine, so this one started from the beginning. No
stage was held with ``make -o`` and no database was copied in. The
commits pulled into the clone while its stages ran change the top's ECO
and patch stages, scripts and documents. One of them (``e716ae8``)
changed ``flow/lib/eco.tcl`` after the bank's ECO had run, so a later
``make signoff`` ran the bank's ECO and its later stages again: every
file that they wrote (the ECO, swap and fill databases, ``final.def``,
``final.gds``, ``final.v``, the SPEF files and the views) came out byte
for byte as before, and the bank's sign-off, run again, passed again.
Every bank stage's stamp matches commit ``9463af9``.

``signoff run signoff/pag_bank.toml`` ran whole inside ``make signoff``,
with the locked limits beside the clone: **SIGNOFF PASS**, 28 checks
(``lock`` now compared; not applicable: frozen, antenna, rebuilt, levels,
faults, record).

Result
------

Every figure that sign-off records is the same as run pag_bank-16's:
``runs/signoff.csv`` came out unchanged with ``--record``. Run
pag_bank-16's database was lost with its machine, so the two layouts were
not compared shape by shape; the route picture that
``flow/lib/route_image.py`` draws from this run's ``final.def`` is the
same file, byte for byte, as ``pag_bank-16-routed.png``. The stages gave
the same result at 12 threads as at 8.

- Setup WNS, func: +10.9 ps at SS, +199.7 ps at TT, +246.4 ps at FF; TNS
  0. scan_shift: +6.71 ns at SS.
- Hold WNS, both modes: +10.9 ps at SS, +11.1 ps at TT, +4.6 ps at FF.
- Port-register skew: 23.6 ps at SS (limit 47.05); clock-pin slew
  37.0 ps at TT (limit 60).
- Slew 279.9 ps at SS (limit 320); IR drop VDD 0.70 %, VSS 0.68 %
  (limit 1.0 %); power 98.9 mW at TT on the workload.
- Routing: 0 opens, shorts and rule violations; deck and LVS pass.
- Cells (``scripts/cells_by_unit.py``): 14,768 synthesized, 15,357 placed,
  17,735 routed, of which 1,537 hold buffers; 2,830 taps beside them.

Wall time and peak memory
-------------------------

From ``build/pag_bank/logs/times.txt`` (12 threads; nothing else ran on
the machine until the bank's sign-off):

============================ ======== =========
Stage                        Time     Peak
============================ ======== =========
synth to scan_stitch         1.9 min  0.8 GB
cts                          94 s     1.3 GB
global_route                 200 s    1.6 GB
route                        842 s    11.6 GB
eco                          898 s    13.0 GB
swap                         48 s     1.5 GB
fill (with router check)     62 s     25.1 GB
final views, GDS, reports    4 min    1.2 GB
sign-off, whole              14 min   not read
============================ ======== =========

The bank's build took 41 minutes from the clone to its last report (run
pag_bank-16: about 64 minutes at 8 threads), and its sign-off ran beside
the top's first stages.

Picture: ``pag_bank-16-routed.png`` (the same file, above).
