pag_bank-15: the taller bank with the clocks defined before global route
=========================================================================

Run 15 built the bank from synthesis in a second checkout of ``77ee454``
with six threads (``make THREADS=6 build-bank``) and judged it there with
``signoff run signoff/pag_bank.toml -j 2 --record``. The outline is run
``pag_bank-14``'s (220.008 x 78.99 um, core 17,023 um2). The stages up to
the tree were the same as in that run; global route now defines the
clocks before it estimates any parasitics (``c45f44e``). The fill stage
was killed once by the kernel for want of memory, while the top's ECO
route ran beside it (its router check took 25 GB), and was run again
alone; the database it started from was unchanged.

Stages
   The tree took 3,063 hold buffers and ended at +27.3 ps of setup at SS,
   as in run ``pag_bank-14``. Global route put in 817 hold buffers
   (cells named ``hold*``: 3,880 after it, against 8,525 in run
   ``pag_bank-14``) and read -41.8 ps of setup at SS on 3 endpoints and
   -0.4 ps of hold at FF on 1 after its repair. Detailed routing ended with no violation in 26
   minutes. On extracted wires the ECO read +1.4 ps of setup at SS and
   +10.8 ps of hold at FF, added 109 hold buffers, and read +6.2 ps and
   +15.0 ps after; the reroute ended with no violation. The Vt swap moved
   3 cells. Synthesis to the Vt swap took 60 minutes.

Results
   **SIGNOFF PASS**, 26 checks passed; lock, frozen, antenna, rebuilt,
   levels, goals, faults and record had nothing to judge (the second
   checkout has no locked limits beside it, and ``--record`` wrote the
   figures in place of comparing them):

   - Setup +18.2 ps at SS and +239.8 ps at FF, hold +16.5 ps at SS and
     +12.8 ps at FF; outputs +117 ps of setup at SS.
   - Clocks: port-register skew 38.2 ps at SS against 47.05
     (``u_exact.write_key[49]`` at 291.2 ps, mean 253.0 ps), clock-pin
     slew 47.7 ps at TT.
   - Slew 292.3 ps at worst against 320; drop 0.74 % on VDD and 0.71 % on
     VSS; power 98.9 mW at TT.
   - Routing: no short; the deck's DRC, LVS, bench, coverage (100 / 100 %)
     and mutants (29 of 30, 16 of 20) pass.
   - Cell area 2,763.2 um2 (run ``pag_bank-10``: 2,833.2).

   Utilization, cells, taps and macros over the core, is 51.50 % (8,766.9
   of 17,022.9 um2, read from the swapped database by the same sum as the
   own targets check; run ``pag_bank-10`` reads 52.45 % by that sum). The
   bank has 22,950 cells before fill, 3,989 of them hold buffers (4,591
   in run ``pag_bank-10``).

Reading
   Defining the clocks before global route took the hold buffers back to
   run ``pag_bank-10``'s count, and the three more rows then leave the bank
   under 52 %. Dropping the three rows again would give 52.04 % on these
   cells, so the outline stays.

   The exact table's write and hold gates (104 and 97 registers) still
   clock late on extracted wires. Read on the ECO's extracted wires at SS,
   their registers average 316 ps against 274.5 ps for the ungated ones;
   on the tree's estimates they averaged 295 ps against 289.9 ps. The
   gates' clock inputs come 10.5 ps later and the gates take 10.4 ps more
   than estimated, and the ungated registers come 15 ps earlier. The port
   skew passes by 8.9 ps; run ``pag_bank-14`` failed it by 16.2 ps with
   the same tree and another route. No change was made for it.

Next
   - The top's views: the top runs so far use run ``pag_bank-10``'s bank.
     The next top run takes this one.
   - Balance the clock gates on extracted wires, not only on the tree's
     estimates, so that the write gate's lag does not rest on the route.

Correction
   This record first gave +268.0 ps of setup at FF. The run's own
   report reads +239.8 ps, as does the bank's whole sign-off in the main
   checkout at ``d6b486b`` (SIGNOFF PASS, 27 checks, the locked limits
   compared; hold +16.5 ps at SS, +11.9 ps at TT and +12.8 ps at FF).
   Both figures stand in that sign-off's report: +268.0 ps is its setup
   item at FF, between registers, and +239.8 ps its output setup item at
   FF (``u_exact.write_key[58]`` to ``scan_out[1]``), the worst setup
   path at FF. At TT the two items read +210.0 and +199.6 ps.
