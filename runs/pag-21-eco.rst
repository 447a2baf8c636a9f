Run pag-21: the top of a new clean build, up to its ECO
=======================================================

The top's first build with the patch stage of ``c44311c`` (route once a
session, a fresh session for the nets that a stop lists). This record is
written at landing, with the ECO's full route still running; the patch
stage, the fill, the views and sign-off have not run on this top.

The build
---------

``make signoff`` in a fresh clone of ``ec03fc4`` with ``build/`` a link to
a new, empty folder, at the Makefile's 12 threads (run ``pag_bank-20``
for its bank). The clone pulled ``dfa3274``, ``73af48a`` and then
``c44311c``; the bank's patch rounds ran again on the last (run
``pag_bank-21``) and wrote byte-equal databases, so the bank's views,
which the top's stamps hash, did not change. Host: Intel Xeon, family 6
model 207, 15 cores.

The build's first session (``make signoff``) reached the top's global
route. In the second, ``make build-bank`` ran the bank's patch rounds,
and the top's detailed route ran by hand beside them, as the Makefile's
recipe runs it (same command, environment, thread count and log), since
``make`` builds the bank first; it is the one stage that ``make`` did not
start. ``make build-top`` then found the route's stamp unchanged and went
on from the ECO. The bank's sign-off did not run again on its byte-equal
layout.

Stages
------

=============== ========= ========== ==========================================
Stage           Wall time Peak       Result
=============== ========= ========== ==========================================
synth to place  about 8   1.8 GB at  30,169 cells after synthesis, as in run
                minutes   most       ``pag-20``
cts             1,177 s   2.3 GB
global route    611 s     3.3 GB
detailed route  11,270 s  22.3 GB    4 markers, all between ``net10789`` and
                                     obstructions (M4 to M6 at about (232.8,
                                     75.0) um); the ECO routes every net again
ECO             running   n/a        at landing: round 1 of its full route,
                                     23,066 markers after round 0
=============== ========= ========== ==========================================

The detailed route's wall time is 2.4 times run ``pag-20``'s (4,599 s):
for about an hour it shared the 15 cores with the bank's two patch rounds
(12 threads) and a scratch run (4 threads). The ECO's route ran alone and
was slower than in run ``pag-20`` as well (round 1 half done after 37
minutes); the cause was not looked into.

What is open
------------

- The ECO, the Vt swap, the patch stage with its sessions, the fill, the
  views and the top's sign-off did not run on this build: its folder is
  no longer on the machine, and run ``pag-22`` is a new clean build.
- Whether the patch stage's route at the top comes out clean, and in how
  many sessions, is not known.
- No layout picture is committed for this run: the top has no patched or
  final database yet, and the README's block picture is still run
  ``pag-19``'s.
