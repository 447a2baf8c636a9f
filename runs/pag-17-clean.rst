Run pag-17: the top in the clean build (in progress)
====================================================

The top of the same ``make signoff`` as run ``pag_bank-16``: the same
fresh clone, at ``272e256``, on that run's bank views, 8 threads. This
record gives what had run at the landing of the commit that carries it;
the run goes on from the stamps in ``build/``.

What changed against runs pag-15 and pag-16
-------------------------------------------

- Hold repair works to the SDC's 8 ps uncertainty alone, with 15 ps more
  at the delay-line memories' clock pins and 5 ps at the banks' clock
  pins (the checks at the banks' input pins). The ECO keeps 5 ps over
  that, since it routes every net again after its repair.
- After the tree's hold repair, the banks' port hold budgets are measured
  with ideal clocks, one corner's paths at a time (FF and SS), and each
  pin short of its budget plus 3 ps gets a BUFx2 1 um outside the bank:
  an input pin's own branch, or all of an output pin's loads.
- The banks' registers are aimed 70 ps ahead of the hub's on placement
  estimates (45 before), within 9 ps (15 before). The lead is made of
  delay buffers at the hub's root, which are about 0.6 times as fast at
  FF as at SS: on run pag-16's wires the banks would then trail by -20 to
  +12 ps at SS and +21 to +33 ps at FF, inside the specification's 40.
- Every pin is held to 320 ps of slew in the SDC. The banks' timing views
  give their pins no limit, while the kit's cells behind them take
  320 ps (``max_transition`` of the INVBUF library's input pins, and its
  ``default_max_transition``): sign-off applies the Liberty's and the
  SDC's limits, so before this it applied none at a bank's pins, and the
  flow's repair saw none there either. In run pag-15 the patch stage
  found four bank input pins at 310 to 334 ps at SS that sign-off had not
  listed.
- Detailed routes add minimum-width guard strips on M6, 40 nm outside
  each wide M6 obstruction (the reserves over the banks), and remove them
  after the route. The router keeps a wire 32 nm from an obstruction
  while its check asks 72 nm of a wide shape; with the strips every wire
  keeps 104 nm. The router's check on run pag-15's routed database with
  the strips added, in three areas (around that run's marker at
  ``u_bank0``'s east edge, south of ``u_bank0`` and in the vertical
  channel), marked the strips only where that run's wire lay within
  them. Setting a design-rule width or a minimum spacing on the
  obstruction itself (odb's ``setEffectiveWidth`` and ``setMinSpacing``)
  changed nothing in the router's check.
- The patch stage reads its incremental route: the global route's
  congested cells and the router's markers go to
  ``reports/patch_route.txt``, and overflow stops the stage.

Trial before it
---------------

A trial of ``b60c49d`` on run pag_bank-15's views (not a clean build),
to global route and then into detailed routing:

- The tree's hold repair put in 1,107 buffers (3,360 in run pag-16); the
  budget step then found 94 bank pins short of budget plus 3 ps, by
  2.2 ps at most, and one round left none.
- Global route: overflow 0; after repair setup +13.3 ps at SS, hold
  -3.2 ps at SS with 31 misses left to the ECO.
- Its detailed route, at 7 threads beside the clean bank, came to 13
  markers after six rounds when it was stopped, so that the clean
  build's route had the memory.

The clean build so far
----------------------

- Clock tree (868 s, 2.0 GB): the banks' registers came to -68.9 ps
  against the aim of -70 on the estimates, after six delay buffers.
  The hold repair inserted 2,217 buffers and the budget step 98 (98 pins
  short by 2.1 ps at most; none left after one round): 2,315 in
  ``reports/hold_buffers_cts.txt``, of 39,694 cells. By class: 1,348 on
  the top's ports, 398 at the banks' pins, 162 between clock-gate
  domains, 360 in front of logic, 44 on shift paths (pag-16's tree:
  1,851, 18, 414, 1,003 and 1,470 of 4,794, those of the scan stage's
  repair included). After the step, setup read -39.9 ps at SS on the
  estimates with 6 endpoints.
- Global route (442 s, 3.4 GB): overflow 0 on M2 to M7; 135 slew buffers
  and 400 hold buffers; after repair setup +10.3 ps at SS, hold -3.2 ps
  at SS and -12.1 ps at FF with 59 misses, left to the ECO on extracted
  wires.
- Detailed route (6,936 s, 21.3 GB): 22,830 markers after the first round,
  4,452 after the second, 109 after the fourth, 0 at the end. The route
  report lists none; the guard strips were in place around the four M6
  reserves (16 strips).
- On the routed wires, extracted (the ECO's first measurement): setup
  -16.2 ps at SS on 9 endpoints, hold -15.5 ps at SS and -15.7 ps at FF
  on 458 endpoints; the ECO repairs both.
- Clock balance on those routed wires (``scripts/check_targets.tcl``'s
  clock task on ``routed.odb`` with ``routed.spef``, and the bank's
  insertion of 262.8 ps at SS and 155.9 ps at FF from run pag_bank-16's
  sign-off): the banks' mean register arrival minus the hub's is
  -40.5, -28.6, -58.1 and -28.3 ps at SS (``u_bank0`` to ``u_bank3``)
  and -9.9, +0.6, -5.4 and +20.8 ps at FF, against 40 either way. The
  aim of 70 ps overshoots at SS, where run pag-16's aim of 45 ps fell
  short at FF. The four banks spread over about 30 ps at each corner, and
  the corners differ by about 40 ps, so one aim on the estimates can only
  just meet both; the ECO does not change the tree, so this run will
  miss at SS on ``u_bank2`` and likely on ``u_bank0``. A balance measured
  on the routed wires at both corners, before the ECO's route, is the
  next step.

  Correction (from run pag-18, whose route is the same): those figures
  took the bank's insertion from its timing view's ``.insertion`` file,
  which ``flow/lib/final_views.tcl`` measures without the SDC's 5 %
  derate. The own clock check reads the routed bank itself with the
  derate (``timing_setup``), and there the bank's registers average
  284.9 ps at SS and 168.3 ps at FF, 22.1 and 12.4 ps more. Read as the
  own check reads it, the same routed top gives -18.4, -6.5, -36.0 and
  -6.2 ps at SS and +2.5, +13.0, +7.0 and +33.2 ps at FF: within 40 at
  both corners. The tree stage's aim of 70 ps counts from the same
  ``.insertion`` file.
- Port budgets on those routed wires with ideal clocks, at FF
  (``scripts/check_targets.tcl``'s ports task on ``routed.odb`` with
  ``routed.spef``): the south banks' ``rsp_`` minimum is +0.9 and +0.6 ps
  against 0 (run pag-16: -2.4 and -2.5), the north banks' +25.7 and
  +25.4; the ``req_`` minimum is 36.5, 37.0, 61.0 and 59.6 ps against 35.
  The 3 ps asked on the estimates came to well under 1 ps on the routed
  wires at the south banks.
- ECO: started at 08:32; it was running when this record landed, and
  its work is lost with the session: the next ``make signoff`` starts
  the ECO again from the routed database.
