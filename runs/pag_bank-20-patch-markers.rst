Run pag_bank-20: the patch stage's router markers, tried on the bank
====================================================================

A build of ``ec03fc4`` on two other machines reached the top's sign-off
and failed it on one M7 short, between
``g_bank[2].u_capture.rsp_dr_count[10]`` and ``net18313`` at (181.008,
95.600) um: ``pag:lvs:shorts`` (1 short), ``pag:routing:shorts`` (1) and
``pag:routing:rules/Short/M7`` (3 markers). No stage of the flow stops on
a router marker, and the patch stage, which routes the top last, stopped
only on overflow in its incremental global route. The patch stage of
``dfa3274`` routes again the nets of each marker between nets alone (no
obstruction among its sources), from the ECO's route and from its own,
and stops on any that is left after two routes again; after scratch run
a below, ``73af48a`` makes no route again by default, so the stage stops
on the first route's markers between nets.

No top layout has been built with that change, so the short itself is
not yet measured. This record gives what ran on the bank.

The build
---------

``make signoff`` in a fresh clone of ``ec03fc4``, with ``build/`` a link to
a new, empty folder, at the Makefile's 12 threads; the clone pulled
``dfa3274`` before the bank's patch stage. No stage was held with
``make -o`` and no database was copied in. Host: Intel Xeon, family 6
model 207, 15 cores at 2.3 GHz under KVM. Two scratch runs of the patch
stage (below, 4 threads each) ran beside the bank's patch.

- Every bank stage up to the Vt swap wrote the database of run
  pag_bank-19: ``swapped.odb`` has sha256 ``f09c13c9ca77fcbb…``, as
  there.
- The first patch round ran the new code: 0 markers between nets after
  its route, 0 routes again, and ``patched.odb`` byte-equal to run
  pag_bank-19's (``a6d2ec3044e83441…``). Its wall time was 1,878 s
  (778 s in run pag_bank-19, on a machine without the scratch runs).
- The second patch round: 0 markers between nets, 0 routes again;
  ``patched2.odb`` (``f45f0194b67a709b…``) and ``final.odb``
  (``448c1245e716cc8f…``) byte-equal to run pag_bank-19's, so the bank's
  layout is the signed-off one of that run, and its picture
  ``pag_bank-19-routed.png`` stands for this run too.
- The build's bank sign-off on that layout: ``SIGNOFF PASS pag_bank: 27
  passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
  record``, setup +47.0 ps and hold +2.5 ps, as in run pag_bank-19.
- At landing the build had gone on to the top's first stages; no top
  stage with the new patch had run.

The ECO's report of this build lists no marker.

Scratch runs of the patch stage
-------------------------------

Each ran ``ECO_STEP=patch`` of ``dfa3274``'s ``flow/lib/patch.tcl`` (two
routes again when unset) in a
scratch folder on copies of the bank's ``swapped.odb``, its extraction,
its lists of misses and the ECO's router report. Both made the patch's
24 cell changes (setup +46.8 ps at SS, hold +2.0 ps at FF after its
repair).

a. The ECO's report with one made-up ``Short`` marker on M3 between
   ``u_counters.g_macro[0].op_address[0]`` and ``[1]`` appended, and the
   first route given one round (``PATCH_FIRST_ROUTE_ROUNDS=1``):

   - both nets of the made-up marker were routed again (212 nets in all,
     210 in run b);
   - the first route ended with 38 markers between nets, whose 62 nets
     were routed again;
   - the route again (12 rounds, in the same session) ended with 38
     markers between nets once more; the second route again was stopped
     after its round 0 (168 markers), to free the machine for
     the landing checks. Routing a marker's nets again in the session did not clear
     them here; that is why ``73af48a`` leaves the route again out by
     default.

b. The first route given one round and no route again
   (``PATCH_MARKER_RETRIES=0``): the route ended with 38 markers between
   nets (4 shorts, 18 end-of-line keep-outs, 11 rechecks, 4 end-of-line
   spacings and 1 metal spacing on M2 and M3; the router counted 558
   before its post-processing), and the session stopped with their list
   after 1,708 s, having written ``patched_markers.odb``. This is the
   stop's bad-input run in the project's checks page, and the stage of
   ``73af48a`` takes this course by default.

What is open
------------

- The top's M7 short: the next top layout is the first to run the new
  patch stage. If the patch's route leaves that short, the stage now
  stops with its nets named, where the earlier flow went on to sign-off.
- A route again in the same session cleared no marker in run a, the
  only case. A route again in a fresh session, from the database that
  the stop writes, is not written yet.
