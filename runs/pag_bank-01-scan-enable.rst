Bank run 01 to 03: scan enable left unbuffered
==============================================

The first runs of the bank RTL went through ``make report-bank`` on the
outline of 213 x 91.44 um.
Synthesis gave 14,791 cells with 2,973 flops and 33 clock gates, and setup
was met at placement (+58.2 ps in run 01, +52.4 ps in run 02).

Symptom
-------

Run 02 added a global route to the report, which warned::

   [WARNING GRT-0281] Net clk has a large fanout of 1174 terminals.
   [WARNING GRT-0281] Net scan_en has a large fanout of 5980 terminals.

The clock is ideal at this stage, but ``scan_en`` should have been
buffered.
It drives SE and SI of all 2,973 scan flops and SE of the 33 clock gates.

Cause
-----

The functional SDC holds ``scan_en`` at 0 with ``set_case_analysis``.
OpenROAD treats the net as a constant, so ``repair_design`` neither counts
its fanout nor its capacitance, and leaves it as one net.

Fix
---

The place stage now lifts the case analysis on the ports in
``cfg(repair_free_ports)`` (``scan_en`` for the bank) before
``repair_design``.
Timing reports still read the SDC as written.
In run 03 the repair found the net::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 188 buffers in 2 nets.

==================================== ========== ==========
Figure                               Run 02     Run 03
==================================== ========== ==========
Largest fanout of a data net         5,980      buffered
Placed cells                         15,048     15,201
Setup WNS at SS                      +52.4 ps   +22.6 ps
Hold WNS at SS                       +27.7 ps   +29.7 ps
Utilization                          43.2 %     43.5 %
==================================== ========== ==========

The RTL changed between the two runs as well (the bank was committed as
5403054 before run 03), so the slack is not a measure of the fix.
The worst paths of run 03 start at the bank's reset register
(``reset_n``, the registered ``rst_n``), which reaches every resettable
flop through a buffer tree of about eight stages::

      22.6  11  reset_n$_DFF_P_/QN -> u_counters.g_macro[3].u_update.take_result$_SDFF_PN0_/D
      24.0  12  reset_n$_DFF_P_/QN -> u_counters.g_macro[3].u_update.take_write$_SDFF_PN0_/D

Not checked: shift-mode timing of the new scan enable tree, since the flow
times the functional SDC only.
