pag_bank-14: the bank three rows taller, on the current flow
============================================================

Run 14 built the bank from synthesis in a second checkout of ``11702ff``
with three threads (``make build-bank``), and judged it there
(``signoff run signoff/pag_bank.toml -j 4``, without ``--record``). The
outline was 220.008 x 78.99 um (core 17,023 um2), three rows taller than
run ``pag_bank-10``'s, since that run routed at 52.45 % against 52 %.
The flow differed from run ``pag_bank-10``'s in two ways that touch the
bank: the stages after the tree now read their parasitics before the SDC
(``3edb1d0``), and the clock tree stage estimates its last buffers before
reading the SDC again. The clock-gate balance, the bank leads and the
other top settings of ``d72a170`` and ``0b71acf`` are not set for the bank.

Stages
   The tree took 3,063 hold buffers (3,060 in run ``pag_bank-10``) and
   ended at +27.3 ps of setup at SS. Global route read -132.7 ps of setup
   at SS on 4 endpoints and -36.2 ps of hold at FF on 95 after its repair
   (-33.4 ps and +11.7 ps in run ``pag_bank-10``). Detailed routing ended
   with no violation. On extracted wires the ECO read -72.8 ps of setup at
   SS and -31.4 ps of hold at FF, added 486 hold buffers (163 in run
   ``pag_bank-10``), and rerouted every net without a violation; the Vt
   swap then moved 9 cells.

Results
   **SIGNOFF FAIL**, 25 checks passed:

   - clocks: port-register skew 63.2 ps at SS, 59.9 at TT and 58.4 at FF
     against 47.05, on one register (``u_exact.write_key[49]``); clock-pin
     slew 46.6 ps at TT.
   - record: cell area 3,124 um2 against the 2,833.2 recorded from run
     ``pag_bank-10`` (within 56.7).
   - slack met: setup +20.2 ps at SS and +241.3 ps at FF, hold +21.0 ps
     at SS and +12.4 ps at FF; electrical, drop (0.77 %), routing, LVS,
     DRC, bench, coverage and mutants pass.

   The own targets check read 53.62 % of the 17,023 um2 core, against
   52.45 % of 16,846 in run ``pag_bank-10``: the cells grew about 10 %
   more than the three rows did. Its clock check read the registers
   spread over 96.4 ps at SS (42.5 ps in run ``pag_bank-10``), from 250.9
   to 347.3 ps.

Reading
   The taller outline alone does not reach 52 %. Counting the cells named
   ``hold*`` in each stage's database showed where the cells grew: 3,063
   after the tree (3,060 in run ``pag_bank-10``), 8,525 after global route
   (4,428), 9,011 at the end (4,591). Global route's log reports only the
   last round of its hold repair (32 and 20 buffers), and found 1,418
   endpoints short of hold against 455. That stage's script changed in
   one way (``3edb1d0``): it estimated the route's parasitics before any
   clock was defined, and read the SDC only after them. Trials of global
   route on this run's tree, with four threads each, found 1,123 hold
   misses in that order, 205 with the SDC read first as before, and 191
   with the clocks defined first and the SDC read again on the route's
   parasitics: without clocks, the clock nets were estimated as signal
   nets. The stage now works the third way (``c45f44e``); run again on
   this tree with eight threads, it put in 817 hold buffers (3,880 cells
   named ``hold*`` after it) and read -41.8 ps of setup at SS and -0.4 ps
   of hold at FF after repair. The rest of this run was not built again.
   Two sessions on this run's databases showed more:

   - Global route's -132.7 ps was the counters' valid register into a
     counter memory's read address (the memories lead the registers by
     design), and -52.8 ps the reset register into an exact-table memory's
     address; the ECO repaired both.
   - The late register is one of the 18 on a leaf of the exact table's
     write gate (``u_exact.u_write_gate``), all at 341 to 345 ps at SS
     against a mean of 252: the gate's output took 79.6 ps and the stage
     from the gate's first buffer to that leaf's buffer 78.7 ps, the gate
     driving a tree that spans the write key's 96 registers.

   The top's runs ``pag-12`` and ``pag-13`` use run ``pag_bank-10``'s
   bank, which still passes.

Next
   - Build the bank again with ``c45f44e`` and judge it, then choose the
     outline from its cells; give the exact table's write gate a faster
     tree.
