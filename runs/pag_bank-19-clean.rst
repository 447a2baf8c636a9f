Run pag_bank-19: the bank in release 1.1's clean build
======================================================

``make signoff`` in a fresh clone of ``263aaef``, with ``build/`` a link to
a new, empty folder, at the Makefile's 12 threads. The clone pulled each
later commit, and the same command went on from the first stage whose
inputs had changed. No stage was held with ``make -o`` and no database was
copied in. Every bank stage's stamp matches commit ``5264374``.

Host: Intel Xeon, family 6 model 207, 15 cores at 2.3 GHz under KVM. Until
the bank's ECO the machine also ran two determinism runs of run
pag_bank-18 and a trial bank, so the wall times of the route and ECO
below are longer than on an idle machine.

What is new at the bank
-----------------------

- Mirroring by a fixed order (run pag_bank-18).
- The sweep select, the counters' read enable and their scrub select come
  from kept flops of their own, so that the reset register reaches no
  memory pin: 14,857 cells synthesized (14,768 before), 2,982 registers.
- The tree stage copies a clock gate for its registers in a channel
  between memories (21 copies, among them one each for the exact table's
  write and hold gates), moves a gate that trails the ungated registers
  up the tree, and reports the port registers' spread at every corner.
- The ECO repairs hold to the margins alone, and two rounds of the patch
  stage follow it, each repairing setup and hold on the extraction of the
  route before it.

A trial at global route (the same tree stage but for the late-gate move,
an earlier commit) had read the gated registers at 317.8 ps mean and the
ungated at 317.9 at SS on the global route's estimates, the exact table's
copies within 2 ps of their own mean.

Attempts
--------

1. One patch round. Sign-off's ``slack`` failed, every other check that
   ran before the build was stopped passed::

       fail hold/func/FF: -0.00184 ns (at least 0),
         u_counters.g_macro[7].u_update.result_address[4]$_DFF_P_/QN to
         u_counters.g_macro[7].u_update.result_address[2]$_DFF_P_/SI

   The patch had repaired hold to +2.0 ps at FF and then moved that
   unit's leaf buffer, whose registers had 124.4 ps of clock-pin slew at
   TT (limit 60), to the middle of its sinks. The move shifted their
   clock after the repair. Fix: a second patch round on the first one's
   extraction (``4897e71``).
2. Two rounds. The second stopped with 6 nets unrouted: it routed its
   changed cells' neighbours again, whose guides the first round had taken
   off, and the incremental global route gave them none, since it saw no
   change on them. Fix (``5264374``): the patch gives the kept nets their
   guides back after its route, and stops before the route where a net to
   route has no guides (it named the same 6 nets in 30 s on that
   database).
3. Both rounds ran again, the second inserted one hold buffer
   (-1.8 to +2.5 ps at FF on the flow's extraction), and the bank passed.

Result
------

``signoff run signoff/pag_bank.toml`` whole, inside ``make signoff``, with
the locked limits beside the clone: **SIGNOFF PASS**, 28 checks
(``lock`` compared; not applicable: frozen, antenna, rebuilt, levels,
faults, record). ``signoff run signoff/pag_bank.toml --release`` on the same
build: **SIGNOFF PASS**, 29 checks, the record compared
(``runs/signoff.csv``, written by the whole run's ``--record``). The
excerpt is ``pag_bank-19-signoff.txt``.

========================== ============================= =========================
Figure                     Run pag_bank-17 (release 1.0) This run
========================== ============================= =========================
Setup WNS, func            +10.9 / +199.7 / +246.4 ps    +47.0 / +183.2 / +233.3 ps
(SS / TT / FF)
Setup WNS, scan_shift, SS  +6.71 ns                      +4.83 ns (chain inputs at
                                                         5000 ps outside)
Hold WNS, both modes       +10.9 / +11.1 / +4.6 ps       +11.5 / +7.5 / +2.5 ps
(SS / TT / FF)
Port-register skew,        23.6 / 18.8 / 16.5 ps         21.0 / 14.6 / 10.8 ps (the
SS / TT / FF (limit 47.05)                               flow's: 24.4, 15.0, 9.6)
Gated registers, latest    360.1 ps (hold gate)          314.3 ps (hold gate)
at SS, extracted
Clock-pin slew, TT         37.0 ps                       32.4 ps
IR drop, VDD / VSS         0.70 / 0.68 %                 0.71 / 0.67 %
Power, TT, workload        98.9 mW                       98.8 mW
Cells: synthesized,        14,768, 15,357, 17,735        14,857, 15,426, 16,953
placed, routed
Hold buffers               1,537                         740
Utilization                50.51 %                       50.17 %
Router DRC, deck, LVS      0, pass, pass                 0, pass, pass
========================== ============================= =========================

The hold buffers: 298 at ports, 86 at memory pins, 2 between clock
domains, 330 in front of logic inputs (187 of them behind a memory's
output) in func, and 24 on scan paths (``build/pag_bank/reports/
hold_buffers_final.txt``).

The port registers are 673 of 2,982 (669 in release 1.0: the two kept
sweep copies and the two other kept flops capture ``rst_n``). The flow's
own figure takes each register's arrival halfway between its early and
late arrival; on release 1.0's layout it read 25.6, 18.4 and 15.1 ps
against sign-off's 23.6, 18.8 and 16.5.

Hold at FF is thinner than in release 1.0 (+2.5 ps against +4.6), since
the ECO keeps no blanket margin: the patch repairs to 2 ps on its own
extraction, which matched sign-off's to the ps here (-1.8 against -1.84
before the second round).

Wall time and peak memory
-------------------------

From ``build/pag_bank/logs/times.txt`` (12 threads), the final attempt's
stages, and the earlier ones' where they ran once:

============== ========= ======== ============== ========= ========
Stage          Time      Peak     Stage          Time      Peak
============== ========= ======== ============== ========= ========
synth          25 s      0.1 GB   route          1,364 s   12.1 GB
floorplan      9 s       0.4 GB   eco            856 s     13.2 GB
pdn            30 s      0.8 GB   swap           39 s      1.5 GB
global_place   179 s     0.6 GB   patch          778 s     12.6 GB
place          48 s      0.7 GB   patch2         343 s     12.6 GB
scan_stitch    23 s      0.5 GB   fill           50 s      24.9 GB
cts            220 s     1.4 GB   views          40 s      1.0 GB
global_route   258 s     1.6 GB   sign-off       8 min
============== ========= ======== ============== ========= ========

The route picture is ``pag_bank-19-routed.png``
(``flow/lib/route_image.py`` on ``final.def``).

Not run here
------------

The bank's patch stage under different environments (run pag_bank-18
covers the stages before it).
