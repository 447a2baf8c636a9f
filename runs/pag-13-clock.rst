pag-13: the top with a balanced clock tree and a re-aimed grid
==============================================================

Run 13 built the top again from synthesis, with the RTL of ``0f94e1d`` on
run ``pag_bank-10``'s routed bank, in a second checkout with the stages up
to global route at four and six threads and detailed routing at eight.
The clock tree and global route ran three times, as the trials below
changed the flow; detailed routing started from the flow of ``0b71acf``.

Changes from run ``pag-11``, each from that run's sign-off or a trial on
its layout:

- Grid (``d72a170``): M7 every 5.395 um and M9 every 10.545 um, with both
  supply pairs centred on every bank's centre line (table below).
- Clock tree (``d72a170``): after the delay-line macros' trunks, a delay
  buffer goes in ahead of each clock gate's clock pin, a round at a time,
  until the gate's registers average within 10 ps of the ungated
  registers. In run ``pag-11`` the 6,626 gated registers averaged 441 ps
  at SS on extracted wires and the 1,170 ungated ones 492 ps; that spread
  the port registers over 88 ps against 47.
- Clock tree (``d72a170``): the north banks' clock pins are aimed 30
  (``u_bank2``) and 20 ps (``u_bank3``) ahead of the south banks'. On
  extracted wires in run ``pag-11`` they came 35 and 22 ps after them.
- Clock tree (``d72a170``): leaves are split above 60 um instead of 80
  (run ``pag-11`` left a 73 um leaf with 104 ps of clock-pin slew at TT).
- Split leaves and ECO slew buffers name their nets apart from their
  cells (``d72a170``), so that a SPEF read back gives those nets their
  parasitics.
- SDC order (``3edb1d0``): global route, the ECO, the Vt swap, the own
  targets and flat timing read their parasitics before the SDC. At global
  route that meant estimating them before any clock was defined, so the
  clock nets were estimated as signal nets; ``c45f44e``, after this run,
  defines the clocks first. This run's global route put in 589 hold
  buffers (run ``pag-11``'s, 684), so the top was not hit as the bank
  was (run ``pag_bank-14``), but its global-route figures below come from
  that order.
- Macros (``0b71acf``): the delay-line memories are aimed 120 ps ahead of
  the registers instead of 60, with a BUFx8 instead of a BUFx4f at each
  memory's clock pins.

Trials on the way
-----------------

Supply drop, on run ``pag-11``'s layout
   The grid was rebuilt on the layout that sign-off judged for drop in run
   ``pag-11`` (signal wires removed, ``pdngen -ripup``) and judged by
   sign-off's own drop script with that run's power, the banks included.
   The script reproduced the run's 1.81 % and 2.05 %.

   ============================================== ========== ==========
   Grid                                           VDD        VSS
   ============================================== ========== ==========
   run ``pag-11`` (M7 every 5.4 um, M9 every      1.81 %     2.05 %
   10.8 um)
   M7 every 5.395 um, pairs centred on the banks  2.12 %     2.08 %
   M7 every 5.395 um, the west banks placed as    2.23 %     not run
   the east ones were
   M9 every 10.545 um centred on the banks, M7    1.85 %     1.80 %
   as in ``pag-11``
   both, M7 placed as the east banks were         1.87 %     1.22 %
   both centred (taken)                           1.74 %     1.70 %
   ============================================== ========== ==========

   Two causes showed. A bank's node drops more the more M6 lies between it
   and the nearest M7 strap of its net: about 1.1 % at 0.02 um and 1.8 %
   at 0.24 um. And it drops more the further that M7 strap stands from an
   M9 strap of its net, since the current then runs along M8: in run
   ``pag-11`` the east banks had one within 0.8 um and the west banks none
   nearer than 2.2 um, and with the same M7 pairs the west banks read
   0.4 % more. With both pitches dividing the 231.984 um between the west
   and the east banks' centre lines (43 and 22 times) and both pairs
   centred on them, each net's node lies 0.128 um from its M7 strap and
   that strap 1.2 to 1.6 um from its M9 strap, at every bank.

Gated and ungated registers
   On run ``pag-11``'s stitched placement the first version balanced the
   gates right after the leaves were split: within 10 ps there, yet 48 ps
   apart at the end of the stage. Measured after each step, the macros'
   trunks, hung on the register tree and moved up it, had slowed the
   ungated registers' branches by 45 ps and the gates' not at all. The
   balance now comes after the trunks. In this run it put 417 delay
   buffers ahead of the 117 gates (6,410 registers against 1,099 ungated),
   and at the end of the stage the gated and ungated registers averaged
   464.5 and 464.4 ps at SS on placement estimates (436.7 and 494.5 in run
   ``pag-11``); all registers spread over 113.8 ps (140.8). Hold repair at
   the tree took 3,278 buffers (4,432).

Port delays and the order of the SDC
   The first global route of this run read -46.5 ps at SS after repair,
   on lane inputs into the ingress registers. The input delay there
   counted from a reference register whose clock arrived 75 ps after the
   registers' mean on the routes' estimates: the stage had read the SDC
   before any parasitics, and ``at_mean_arrival`` chose the register
   nearest the mean on bare wires. Read after the parasitics, the lane
   inputs passed, and the stage read -122.5 ps instead, on the delay-line
   memories' read data into the insert registers (98 endpoints): the
   memories' clock came 21 ps ahead of those registers' early arrival,
   and the path ran 1,052 ps from the memory's clock pin, against 866 ps
   at run ``pag-11``'s global route, through a buffer driving a 168 ps
   wire.

Macro clock lead
   With the memories aimed 120 ps ahead of the registers, the trunks
   climbed to the clock root and the memories led the registers by 131.5
   ps before the gates were balanced, and by 200 ps at the end of the
   stage (264.2 against 464.5 ps at SS). The read path into the insert
   registers then passed at global route. After repair the route read
   -69.4 ps at SS (48 endpoints, TNS -1.42 ns), on the interval counter
   into the insert gates' enables (the gates' clock pins stand about
   100 ps ahead of their registers at the tree), the ingress record-valid
   select into
   the delay-line write registers (27 endpoints, a select of 75 loads on
   two BUFx3), and the skid buffers' data into their gates' enables.
   Overflow was 0. Detailed routing started there. Global route run
   again on this tree with ``c45f44e`` (clocks defined before the route's
   parasitics, eight threads, into a scratch folder) read -73.3 ps at SS
   after repair (83 endpoints, TNS -1.32 ns) and put in 960 hold buffers:
   the order had not hidden a better route at the top.

Detailed route
   Six rounds at eight threads, 97 minutes: 23,558 violations after the
   first, 5,058, 3,548, 143 and 7 after the next ones, and none after the
   last. The M6 short beside bank 1 of runs ``pag-11`` and ``pag-12`` did
   not come back, though M6 was not yet reserved past the banks' edges.

Results before the ECO
----------------------

The routed database was filled and streamed in a scratch checkout of
``0b71acf`` (``fill.tcl`` with ``FILL_FROM=routed``, then
``stream_gds.py``) and judged there without the deck's DRC and the
function checks (``signoff run signoff/pag.toml -j 4 --only`` with every
layout and timing check; ``runs/pag-13-signoff-routed.txt``), with the
bank's run ``pag_bank-13`` beside it; the deck's DRC ran there alone
afterwards (``--only drc``). That checkout's pending rows were those of
run ``pag-11``. Size and equivalence failed there at first for
want of the synthesized netlist, and passed once it was copied in.

============================ ============================================
Check                        Run ``pag-13``, routed, before the ECO
============================ ============================================
clocks                       pass: port-register skew 46.2 ps at SS,
                             36.2 at TT, 31.2 at FF (at most 47.05; run
                             ``pag-12``: 88.6, 68.8, 57.8); clock-pin
                             slew 48.5 ps at TT (at most 60; 104.0);
                             clock skew 124.9 ps; the check failed only on
                             its pending row, which matched nothing
ir                           pass: VDD 1.74 % (u_bank2), VSS 1.70 %
                             (u_bank3), as the trial read; failed only on
                             its pending row
routing                      pass: no violation, no short; failed only on
                             its pending row
slack                        setup -99.3 ps at SS (224 endpoints, TNS
                             -5.75 ns), the ingress record-valid select
                             into the delay-line write registers; hold
                             -10.2 ps at SS (5 endpoints), the delay-line
                             memories' read data into the insert
                             registers, which the memories now lead by
                             about 200 ps
electrical                   41 pins over 320 ps of slew at SS (worst
                             464.8 ps), 11 at TT, 9 at FF
drc (deck)                   passes (212 of 1,058 windows), run alone
                             afterwards (``--only drc``)
levels, lvs, grid, power,    pass
equiv, size, design,
structure, placement,
crossings, parasitics,
corners, rtl, exceptions,
constrained, sdc, macros
============================ ============================================

Power reads 476.4 mW and wire length 714,132 um. ``pag-13-routed.png``
shows the filled layout before the ECO (the top's own wiring; the banks,
read as abstracts, are blank).

ECO
   On the extracted routed database the repair read -99.3 ps of setup
   and -10.2 ps of hold at SS. The slew buffering (``7cc76a3``, the
   change of ``7a3e222`` on this run's checkout) found every slow bank
   pin and buffered 304 nets with a BUFx12f at the driver; setup and hold
   repair followed, and the estimate read +5.0 ps at SS and +15.1 ps of
   hold. 757 cells changed and 1,472 nets got new guides. The whole reroute
   had reached 40 % of its first round (6,756 violations, 18.5 GB) when
   the kernel killed it for want of memory: the bank's own ECO route
   (run ``pag_bank-14``), a CI run on a clean clone and that bank's
   sign-off were running beside it on the 47 GB machine. No ECO'd
   database of this run exists; the stage has to run again.

Next
   - Run the ECO again with nothing else routing beside it, then judge
     the ECO'd layout whole.
   - The memories' lead came out at 200 ps, and their read data into the
     insert registers now misses hold before the ECO: aim them 80 ps
     ahead, about 150 at the end of the stage.
   - Port-register skew passes by 0.9 ps at SS: the late ungated
     registers of the egress (``g_lane[0].u_egress.entry_freed``) lead the
     list.
   - The bank with three more rows (run ``pag_bank-14``), then the top on
     it, with M6 reserved past the banks' edges.
   - The M7 and M9 pitches and offsets are set by hand from the banks'
     centre lines; the grid stage could derive them from the placed banks.
   - Global route and the own targets each define the clocks, estimate,
     read the SDC again and estimate again in lines of their own; one
     procedure could serve both.
