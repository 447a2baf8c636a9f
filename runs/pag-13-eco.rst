pag-13 after its ECO: clocks, drop and routing pass; setup misses by 20 ps
==========================================================================

Run 13's routed top (record ``pag-13-clock.rst``) went through the ECO
again, alone, in its second checkout with the flow of ``7cc76a3`` and
eight threads; the first attempt had been killed for want of memory. The
Vt swap then stopped on a hold miss that it had made, and ran again with
``vt_swap.tcl`` of ``0d1ff9c`` (swapped cells on new hold misses go back
to their old master). Fill, stream, views, the whole sign-off
(``signoff run signoff/pag.toml -j 4 --record``) and the own checks
(``make signoff-own``) followed. The bank is still run ``pag_bank-10``'s.

ECO
   On run 13's extracted wires: setup -99.3 ps at SS (222 endpoints, TNS
   -5.75 ns), hold -10.2 ps at SS (5 endpoints).

   - 214 nets still over the slew limit got a BUFx12f at their driver,
     the banks' pins among them (``7a3e222``); repair_design added 29
     buffers on 104 nets, repair_timing resized 105 cells (89 to a faster
     Vt) and swapped pins on 25, and hold repair added 239 buffers.
   - The repair's own reading, with the changed nets estimated from
     their placement: setup +5.0 ps and hold +15.1 ps at SS.
   - 757 cells changed and none beside them moved. Every net was routed
     again on the kept guides in 102 minutes (peak 24.3 GB), to no
     violation.
   - Extracted again: setup -72.5 ps at SS (122 endpoints, TNS -5.71 ns),
     hold +3.4 ps at SS and +10.6 ps at FF.

Vt swap
   297 cells went to a faster Vt in three rounds: setup -20.2 ps at SS (3
   endpoints, TNS -48 ps), hold -3.2 ps at SS on one endpoint. One
   swapped cell stood on that hold path and went back: hold +3.4 ps,
   setup unchanged.

Sign-off
   **SIGNOFF FAIL**. Against the pending file of ``77ee454``:

   - slack: setup -20.2 ps at SS in func, three endpoints, all clock-gate
     enables of the lanes' skid buffers
     (``g_lane[1].u_skid.head_data[33]`` to
     ``g_lane[0].u_skid.g_spare[1].u_gate.u_icg/ENA``). Hold is met at
     every corner in both modes.
   - electrical: 3 pins over the slew limit at SS, worst
     ``clone9940/A`` at 345.1 ps and ``place5889/A`` at 343.2 ps.
   - clocks, ir and routing failed only on their pending rows, which
     match nothing now: port-register skew 45.1 ps at SS against 47.05
     (``g_lane[0].u_egress.entry_freed``, 2.0 ps inside), clock-pin slew
     50.0 ps at TT, drop 1.74 % on VDD and 1.70 % on VSS, no short and no
     router violation.
   - Setup +140.2 ps at TT and +206.9 ps at FF; hold +3.4 ps at SS,
     +21.2 ps at TT and +10.6 ps at FF, the same in scan_shift.
   - Every other check passed: the deck's DRC, LVS, levels, gatesim's 24
     runs, coverage (99.6 / 98.6 %) and mutants (28 of 30, 19 of 20).
     Power 476.6 mW at TT.
   - With the pending file of this record's commit, ``--only
     slack,electrical,clocks,ir,routing`` in the main checkout on the
     same layout: SIGNOFF PARTIAL, clocks, ir and routing pass and slack
     and electrical stand open on their rows.

   The sign-off excerpt is ``pag-13-signoff-eco.txt`` and the layout
   picture ``pag-13-eco.png``.

Own checks
   - Flat timing: func at SS setup -20.2 ps (3 endpoints, the same as
     sign-off) and hold -13.1 ps (31 endpoints, bank 0's drain-key
     responses into the hub's capture registers); func at FF setup
     +201.1 ps and hold +2.6 ps; scan_shift met at SS and FF (hold +21.6
     and +11.5 ps). No net without parasitics (the four unread AXI
     address bits no longer count, ``4f594e2``). Round trip 12 register
     stages through each bank.
   - Targets: the banks' registers trail the hub's by +0.1 to +11.1 ps at
     SS and +19.3 to +35.9 ps at FF, within 40 (run ``pag-12``: 48.7 ps at
     FF). The south banks' ``rsp_`` minimum at FF is -2.5 and -2.4 ps
     against 0, as in run ``pag-12``. Bank utilization 52.45 % is run
     ``pag_bank-10``'s bank.
   - Reset and scan-shift simulations pass.

Reading
   The ECO's estimate was 77 ps better than its routed result. On the
   ECO'd layout the worst path's nets were read both ways: placement
   estimates gave 25.8, 24.1, 13.8, 18.6 and 12.0 fF on its five loaded
   nets and the extraction 36.5, 30.6, 20.3, 24.6 and 15.1 fF. Over every
   17th signal net (2,076 read), the extracted wire capacitance was 0.97
   times the estimate on nets under 1 fF and 1.30 times on nets of 10 to
   30 fF: the estimate misses the long nets' detours and neighbours.
   Global route shows the same: run 13's repair read +5.3 ps once
   legalized and -69.4 ps on the routes that followed.

   The three failing endpoints are clock-gate enables. The balance puts
   each gate's delay ahead of its clock pin, yet the gate's clock still
   arrives about 170 ps before the launching registers' (291 against
   463 ps at SS), so the enable path has that much less of the period.

Next
   - Scale the placement estimate of long signal nets to the extraction,
     or repair the ECO's changed nets on the routes' own estimates, so
     that repair aims at what routing gives.
   - The skid buffers' gate enables and the interval counter into the
     insert gates are the paths that the estimate missed; both end at a
     clock gate.
   - Run the top on run ``pag_bank-15``'s bank.
