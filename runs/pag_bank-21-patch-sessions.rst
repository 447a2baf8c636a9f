Run pag_bank-21: the patch stage's route again in a fresh session, tried on the bank
====================================================================================

The patch stage of ``c44311c`` routes once in a session. A route that
stops on a pin without an access point, or that ends with markers between
nets alone, ends the session and lists the nets to route again;
``flow/lib/patch_sessions.sh`` then runs the stage again in a fresh
session from its input database, with those nets routed from the first
route on. A route again in the same session, which the stage took before,
began with the stopped attempt's markers at the top (run ``pag-20``) and
ended with the first route's 38 markers on the bank (run ``pag_bank-20``,
scratch run a).

The build
---------

The clone of run ``pag_bank-20`` (``make`` of ``ec03fc4``, 12 threads),
pulled to ``c44311c``; ``make build-bank`` ran the bank's two patch rounds
again, since ``flow/lib/patch.tcl`` had changed, while the top's detailed
route ran beside them. Host: Intel Xeon, family 6 model 207, 15 cores.

- First round: one session, 210 nets routed, 0 markers between nets;
  ``patched.odb`` byte-equal to run ``pag_bank-19``'s
  (``a6d2ec3044e83441…``), 2,012 s.
- Second round: one session, 66 nets, 0 markers between nets;
  ``patched2.odb`` byte-equal to run ``pag_bank-19``'s
  (``f45f0194b67a709b…``), 1,062 s. The fill and later stages' inputs
  were unchanged, and they did not run again.
- The layout is run ``pag_bank-19``'s byte for byte, so its picture
  ``pag_bank-19-routed.png`` stands for this run; no new one is
  committed.

Scratch run
-----------

``flow/lib/patch_sessions.sh`` with ``PATCH_SESSIONS=2`` and
``PATCH_FIRST_ROUTE_ROUNDS=1``, ``ECO_STEP=patch`` at 4 threads, in a
scratch folder on copies of the bank's ``swapped.odb``, its extraction,
its lists of misses and the ECO's router report (empty).

1. Session 1 (one round): the route ended with 38 markers between nets
   (the ten that the stop names are end-of-line spacings and keep-outs on
   M2 and M4, most between ``net1677`` and its neighbours). The session
   listed 15 signal nets to route again, wrote ``patched_markers.odb``
   and stopped after 1,720 s. This is the stop's bad-input run in the
   project's checks page.
2. Session 2 (fresh, 12 rounds): the 15 nets were read back, 8 of them
   not among the patch's own 210, so 218 nets were routed; the route ended
   with 0 markers between nets and 0 congested grid cells, and
   ``patched.odb`` was written after about 25 minutes. The router's check
   around each routed net, which only logs, was stopped after 156 of 218
   areas, to give the machine back to the top's route.

What this shows and what it does not
------------------------------------

- The stop lists the nets, the script starts a fresh session, and that
  session reads the list and routes the nets with the others.
- Session 2 also had twelve rounds where session 1 had one, so this run
  does not tell how much of its clean result the listed nets made. On
  the default settings a first route of twelve rounds on this bank is
  clean anyway (both rounds above).
- The top's route is the case that matters (a pin without an access point
  in run ``pag-20``, the M7 short in the build of ``ec03fc4``); the top
  run on ``c44311c`` is recorded on its own.
