Run pag-22: a clean build of ``242050d``, the bank signed off, the top routing
==============================================================================

The first build of the whole block from an empty folder with the patch
stage of ``c44311c`` in both levels from the start. The build folder of
run ``pag-21`` was no longer on the machine, so this build starts again
from synthesis.

The build
---------

``make signoff`` in a fresh clone of ``242050d``, ``build/`` a link to a
new, empty folder (``/var/cache/pag-i37`` on the machine that built it),
at the Makefile's 12 threads; every stage was started by ``make``, none by
hand, no stage held with ``-o`` and no database copied in. Host: Intel
Xeon at 2.0 GHz, family 6 model 85, 15 cores under KVM, 47 GB. Started at
14:20 UTC.

The bank (``pag_bank``)
-----------------------

- Every stage's database from the Vt swap on is byte-equal to run
  ``pag_bank-19``'s: ``swapped.odb`` ``f09c13c9ca77fcbb…``,
  ``patched.odb`` ``a6d2ec3044e83441…``, ``patched2.odb``
  ``f45f0194b67a709b…``, ``final.odb`` ``448c1245e716cc8f…`` (sha256).
- Each patch round ran in one session, with 0 markers between nets.
- Sign-off (``make signoff``'s own run, ``build/signoff/pag_bank``):
  ``SIGNOFF PASS pag_bank: 27 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record``. Setup +47.0 ps at SS, hold
  +11.5, +7.5 and +2.5 ps at SS, TT and FF, port-register skew 21.0 ps,
  0 router and 0 deck markers, IR drop 0.71 %, 98.8 mW:
  the figures of runs ``pag_bank-19`` and ``pag_bank-20``.
- The layout is run ``pag_bank-19``'s byte for byte, so its picture
  ``pag_bank-19-routed.png`` stands for this run.

Wall time at 12 threads (``build/pag_bank/logs/times.txt``): route 2,451
s (run ``pag_bank-19``: 1,364 s), patch 1,515 s, patch2 748 s; the bank
from synthesis to its views took 2 h 22 min, and its sign-off about 16
minutes beside the top's first stages.

The top (``pag``)
-----------------

================ ========= ======= =============================================
Stage            Wall time Peak    Result
================ ========= ======= =============================================
synth to         about 9   1.8 GB  30,169 cells after synthesis
scan_stitch      minutes
cts              1,099 s   2.3 GB  SS setup -54.1 ps, FF hold -2.4 ps after the
                                   tree's repair, as in runs ``pag-20`` and
                                   ``pag-21``
global route     579 s     3.3 GB  overflow 0; after repair SS setup +13.9 ps,
                                   FF hold -7.9 ps on estimates
detailed route   running   n/a     started 17:19 UTC; 22,520 markers after
                                   round 0, at 18:05
================ ========= ======= =============================================

State at landing
----------------

The top's detailed route was in its round 1 at landing (started at
17:19 UTC), so the ECO, the Vt swap, the patch stage with its sessions,
the fill, the views and the top's sign-off have not run on this build.
The session's end stops the route; the stamps in the build folder let
``make signoff`` go on there from the first stage whose inputs changed,
if the folder is still on the machine. On this host the whole block's
clean build does not fit in one session: the bank's stages ran about 1.8
times as long as in run ``pag_bank-19``, and the top's route and ECO took
4,476 and 5,186 s in run ``pag-18``, and its patch 2,795 s in run
``pag-19``, at 12 threads on a faster host.

The M7 short of the build of ``ec03fc4`` is therefore still open, and
whether the top's patch route comes out clean is not known.

No top layout picture is committed for this run: the top has no final
database, and the README's block picture is still run ``pag-19``'s.
