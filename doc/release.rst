Polybasite-PAG releases
=======================

A release is named by its commit on main, the only branch that reaches
every clone.

Release 1.1 (in progress)
-------------------------

Release 1.1 makes the build repeat on any machine of its kind, fixes the
bank's weak spots at their cause, judges every budgeted partition pin and
gives a hand-off that stands alone. It is not released: the block is not
signed off. The bank is (run ``pag_bank-19``: SIGNOFF PASS, 28 checks,
and 29 with ``--release``). The top (run ``pag-20``) has its ECO and Vt
swap, and its patch stage's route did not finish clean: it stopped on a
pin without an access point, and a retry in the same session kept the
stopped attempt's markers. The patch stage now takes such a retry in a
fresh session. A new clean build of ``242050d`` (run ``pag-22``) signed
off its bank again, byte for byte the layout of run ``pag_bank-19``, and
was in the top's detailed route at landing. The README's status gives
the figures. The top's ECO, Vt swap, patch, fill, views and sign-off, the
own checks, the hand-off and ``.ci/run`` on a release commit follow.

What changed, and why:

- A build of ``ec03fc4`` on two other machines reached the top's
  sign-off with one M7 short between two of the top's nets: no stage
  stopped on a router marker. The
  patch stage now routes again the nets of each marker between nets that
  the ECO's route leaves, and stops on any marker between nets that its
  own route leaves, or on a pin without an access point, listing the nets
  to route again; ``flow/lib/patch_sessions.sh`` runs it again in a fresh
  session with those nets, four sessions at most, where the stage used to
  route again in the same session. This has run on the bank alone.

- A second build of release 1.0 on another machine did not sign off at
  the bank. The two builds parted at the tree stage's mirroring
  (``optimize_mirroring``), whose result follows the size of the process
  environment (run ``pag_bank-18``). The flow now mirrors cells by a
  fixed order of its own, and every stamp lists the level's settings, the
  sign-off tool's ``sdc.tcl`` and the thread count.
- The bank's reset register reached the memories' address pins through
  the sweep select (a -6.48 ps setup path at SS in the second build) and
  the counters' scrub select and read enables. Those selects now come
  from kept flops of their own, cycle for cycle the same.
- The exact table's gated registers trailed the others by up to 57.6 ps
  at SS, where a gate's root net crossed the key memory's channel and
  was routed round the memory. A clock gate now gets a copy for its
  registers in each memory channel, a late gate moves up the tree, and
  the flow stops where port registers spread more than 5 % of the period
  from their mean at SS, TT or FF on extracted wires.
- The bank's ECO repaired hold to a blanket 5 ps and then routed every
  net again, and nothing read the result. The bank now takes the patch
  stage, which repairs its setup and hold on the final extraction and
  routes only the changed nets.
- The own targets check read only the ``req_`` and ``rsp_`` pins in
  ``func``. It now reads every row of the budgets at every bank in both
  modes, and fails on release 1.0's layout at ``rst_n`` (640.9, 548.4 and
  533.3 ps against 520 at ``u_bank2``, ``u_bank3``, ``u_bank0``). The
  patch stage sizes for every budgeted pin, bus bits included, and
  drives a pin that sizing leaves late from a buffer chain of its own.
- The hand-off SDC files sourced the sign-off tool's ``sdc.tcl`` from outside
  the hand-off folder. They are now written per mode and corner with
  every value resolved, and the hand-off check fails on any path outside
  the folder and the kit. It read ``scan_shift`` hold at SS as +23.17 ps
  where sign-off read +4.7 ps, in the same mode and corner: the kit's
  clock gates, as OpenSTA reads them, pass no clock when held open by
  ``scan_en``. The check, the flat timing and the targets check now read
  them as sign-off does.
- The top's ECO keeps 5 ps of hold over its margins for the full route
  after it, and in run ``pag-20`` that route moved one delay-line read
  path 6.9 ps, to -1.9 ps at SS. The Vt swap stopped on that miss, which
  it had not made; it now stops only on hold that it makes worse, and the
  top's patch stage repairs hold on its own extraction, as the bank's
  does.
- The tree stage's clock report stopped at the top on the ports of
  port-to-port paths, so the top's port-register skew was not measured
  in the flow; it now leaves those ports out.
- The chain inputs of the bank get 5000 ps outside in ``scan_shift``,
  since the top feeds them from its own scan inputs, which its shift SDC
  gives 3000 ps.

Release 1.0
-----------

Release 1.0 is commit ``21dbf2e`` on main, whose design, constraints and
flow are those of commit ``2f726b7``.
A tag named ``v1.0`` stood only in the checkout that made the release and
reached no clone, so a release is named by its commit.
Its layouts come from one clean build: ``make signoff`` in a fresh clone
of ``dc9b64a``, with ``build/`` a link to a new, empty folder, at the
Makefile's 12 threads, with no stage held with ``make -o`` and no database
copied in. The clone pulled each later commit and ``make signoff`` went on
from the first stage whose inputs had changed. Every stage's content stamp
in that build matches the stages of commit ``2f726b7``; the commits after
it, up to ``21dbf2e``, change documents and run records only.

- The bank is run ``pag_bank-17`` (stages of ``9463af9``, which the later
  commits leave unchanged at the bank).
- The top is run ``pag-19``: run ``pag-18``'s layout up to its Vt swap,
  then the patch stage of ``2f726b7`` (which also sizes the late path into
  ``u_bank2/req_cm0_valid`` for its setup budget), the fill, the GDS and
  the views.

What was run
~~~~~~~~~~~~

- ``make signoff`` in the clone: both levels to GDS with their views,
  ``signoff run`` whole at each level (``--record``), and
  ``make signoff-own``.
- ``signoff run signoff/pag_bank.toml --release`` and
  ``signoff run signoff/pag.toml --release`` on that build, each into a
  folder of its own.
- ``make handoff`` and ``make check-handoff`` on that build.
- ``.ci/run`` on a fresh clone of the release commit with an empty
  ``HOME``.

Verdicts
~~~~~~~~

============ ================================= ================================= =====================
Level        ``signoff run`` (whole)           ``signoff run --release``         Own checks
============ ================================= ================================= =====================
``pag_bank`` SIGNOFF PASS, 28 checks           SIGNOFF PASS, 29 checks           pass
``pag``      SIGNOFF PASS, 29 checks           SIGNOFF PASS, 30 checks           pass (all six)
============ ================================= ================================= =====================

``make signoff`` ended with "every level and check passed". No check is
waived or pending at either level.

Figures at the block (run ``pag-19``): setup WNS +12.1 ps at SS,
+149.0 ps at TT, +213.8 ps at FF in ``func`` (TNS 0), +6.40 ns at SS in
``scan_shift``; hold WNS +4.7, +9.3 and +1.0 ps in both modes; overflow 0;
router DRC 0; the deck and LVS pass; IR drop 1.70 % (VDD) and 1.73 % (VSS)
against 2.0 %; 476.3 mW at TT on the workload. At the bank (run
``pag_bank-17``): setup +10.9, +199.7 and +246.4 ps; hold +10.9, +11.1 and
+4.6 ps; IR drop 0.70 % and 0.68 % against 1.0 %; 98.9 mW.
The run records of runs ``pag_bank-17``, ``pag-18`` and ``pag-19`` give
the rest, and sign-off's record of figures (``runs/signoff.csv``) holds
those that ``--release`` compared.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes them under ``build/handoff/``, with
``MANIFEST.txt`` giving each file's size, hash, use and generator; none is
committed. Sizes from this build:

============================ ============== ==============
View                         ``pag``        ``pag_bank``
============================ ============== ==============
GDS (block: banks merged)    179.1 MB       48.3 MB
LEF                          5.6 MB         1.05 MB
Liberty, each of SS, TT, FF  0.66 MB        0.52 MB
Netlist                      37.0 MB        12.9 MB
SPEF, each of SS, TT, FF     106.3 MB       38.5 MB
SDC, ``func`` and            4.0 and        2.0 and
``scan_shift``               2.9 kB         1.6 kB
Pin order                    21.4 kB
Port budgets                                2.2 kB
============================ ============== ==============

``make check-handoff`` opened each view from the hand-off folder and the
kit alone (HANDOFF CHECK PASS, 22 items): OpenROAD read both LEFs (``pag`` 453.720 x 226.860 um, 803
signal pins; ``pag_bank`` 220.008 x 78.990 um, 671), OpenSTA read back
all six Liberty files (with the figures that rest on the SRAM models
marked as estimates, as the manifest lists), the LEF's pins stood in the pin-order file's order on both edges (682
pins south, 121 west), the budgets file covered all
671 signal pins of the bank, KLayout read both GDS files (the block's with
4 banks and 56 SRAM macros, and no bank cell drawn twice), and OpenROAD
timed each level from its handed-off netlist, SPEF, SDC, LEF and Liberty
files at SS, TT and FF in ``func`` and at SS in ``scan_shift``.
Not read: the views inside a chip's own flow, and the SRAM macros' layout,
which the kit does not have (their cells are empty in both GDS files).

Round trips
~~~~~~~~~~~

The own flat timing check counts 12 register stages from the ingress
registers through each bank and back to the egress registers, in every
bank (``u_bank0`` to ``u_bank3``), equal to the bench's latency of 12
cycles and within the 18 that the requirements allow.

Open items
~~~~~~~~~~

Nothing that a check judges is open. These stand, each with its reason in
the README's open items and the run records:

- Hold buffers: the top's ECO repairs hold to 5 ps over the SDC on every
  endpoint and added 1,900 hold buffers; the block has 113,127 routed
  cells (10,789 hold buffers) against the estimate of about 97,000 placed
  (96,512 placed).
- The top's ECO routes every net again (86 minutes at 12 threads).
- The partition budgets' setup side is met by the patch stage's sizing,
  not by the placement and tree stages; that sizing reads the banks'
  scalar pins only (their bus bits are missed by name) and its hold guard
  is absolute. In this release the one late pin was scalar, and the own
  targets check reads every pin within its budgets.
- The banks' reset input arrives after its 520 ps budget at SS with ideal
  clocks (640.9 ps at ``u_bank2``); no check judges it, and sign-off's
  slack on that path is +306.0 ps.
- The exact table's gated registers in the bank clock up to +57.6 ps
  after the ungated ones at SS; port-register skew passes with 23.4 ps to
  spare.
- Hold at FF is thin though met: +1.0 ps at the block, +4.6 ps in the bank.
- The memories have typical-only timing views, no power in Liberty and no
  layout in the kit: their timing, power and IR drop are estimates, and
  their cells are empty in the GDS.
- One set of RC rules serves every corner, so each level's three SPEF
  files are one extraction; the SDC files source ``/opt/signoff/sdc.tcl``
  from outside the hand-off folder.
- The top's own cells (30,169) exceed the planned 17,000, inside the
  ceiling of 34,000.
- Three mutants survive at the top and five in the bank's unit draw, for
  the reasons in the testbench notes; counter saturation is covered by the
  bank's unit bench, not at the top.

Found after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

- The build does not repeat under another environment: a second build of
  ``21dbf2e`` on another machine failed the bank's sign-off (setup
  -6.48 ps at SS, port-register skew 72.2 ps against 47.05), from a
  different mirroring in the tree stage (run ``pag_bank-18``).
- The hand-off SDC files source ``/opt/signoff/sdc.tcl``, and the hand-off
  check's ``scan_shift`` timing left every register behind an open clock
  gate untimed, which is why it read +23.17 ps of hold at SS.
- The own flat timing check had the same hole in ``scan_shift``: 14,030
  of 19,764 clock pins of the block had no clock at SS there. With the
  clock gates read as sign-off reads them, release 1.0's layout gives
  ``scan_shift`` hold +4.7, +9.1 and +1.0 ps at SS, TT and FF, still
  passing.
- The own targets check, reading every budgeted pin, fails on release
  1.0's layout at the banks' ``rst_n``.
