Polybasite-PAG own checks
=========================

Sign-off judges each level on its own, from that level's layout, netlist
and bench.
Some targets of the specification lie outside what it measures: control
outputs free of unknown values from power-up, scan chains that shift from
pin to pin, the floorplan's utilization, Vt mix, pin order, channels and
partition budgets, the banks' clock arrival against the hub's, and timing
with both levels read flat.
The checks on this page measure those.

Every check prints its progress and ends with a line that says PASS or
FAIL.
It exits non-zero on a failure, and also when it cannot run: a missing
input (reported as "not built"), a missing tool, a report line it cannot
read or a time-out.

Running the checks
------------------

``make signoff`` builds both levels from the RTL to GDS with their views,
runs ``signoff run`` on the bank and then on the top (each into
``build/signoff/NAME``, with a line in ``runs/signoff.csv``), and then
runs the checks on this page.
It runs every part even when an earlier one fails, and ends with one
verdict.
``make handoff`` collects the hand-off views of both levels (GDS, LEF,
Liberty for each corner, netlist, SPEF for each corner, SDC for each mode
and corner, pin order and partition budgets) in ``build/handoff/``.
``make check-handoff`` opens each view from that folder and the kit alone,
and times each level in both modes at SS, TT and FF from the hand-off SDC.
Each figure must equal, to 0.01 ps, what the project's SDC gave in the
same session when the views were written.
The check fails when a text file of the folder (the SPEF files by their
header) names a path outside the folder and the kit, which is
``$FLOW_HOME/platforms/asap7``.
A path here is a name that starts at ``/``, at ``~`` or at a variable, or
that climbs with ``..``.
Names within the checkout, such as ``constraints/pag_func.sdc``, say where
a file came from and are allowed.
Set ``HANDOFF_LOGS`` to keep the sessions' logs elsewhere than beside the
folder.
``scripts/check_handoff_selftest.sh HANDOFF_DIR SCRATCH_DIR`` shows that
the check fails on a copy of the folder with a bad pin order, a missing
Liberty file and a path outside it.

``make signoff-own`` runs the checks one after the other, keeps each log in
``build/own_checks/logs/`` and lists the verdicts, ending with
``OWN CHECKS PASS`` or ``OWN CHECKS FAIL``.
You can run a single check with ``make own-NAME``.
The targets are in ``flow/checks.mk``, and they use at most four threads
(``OWN_THREADS``).

==================== ========================================= =====================================================
Target               Reads                                     Passes when
==================== ========================================= =====================================================
own-reset-x-rtl      ``rtl/``, ``macros/``, the kit's          no control output is X or Z in 10,000 cycles from
                     ``ICGx1_ASAP7_75t_R`` model               the first edge in reset, and both lanes become ready
own-reset-x-netlist  ``build/pag/synth.v``,                    the same, on the netlists
                     ``build/pag_bank/synth.v``
own-scan-shift-bank  ``build/pag_bank/final.v``                every chain shifts a random pattern through at its
                                                               traced length and inversion
own-scan-shift-top   ``build/pag/final.v`` with the bank's     the same for the block's ten chains
own-targets          both levels' databases, netlists and      every item in the targets table below passes
                     parasitics, ``flow/pag/pin_order.csv``
own-flat-timing      both levels' final netlists and SPEF      setup and hold are met in both modes at SS, TT, FF,
                                                               and every bank's round trip is 12 register stages
==================== ========================================= =====================================================

``OWN_TOP_NETLIST``, ``OWN_BANK_NETLIST``, ``OWN_TOP_SPEF`` and
``OWN_BANK_SPEF`` point the checks at other files.
A SPEF name holds ``{corner}`` or ``{CORNER}`` for the corner.
The defaults are the flow's ``final_{corner}.spef`` of each level, and
sign-off's ``build/signoff/NAME/parasitics/{CORNER}.spef`` serves as well.

Reset and unknown values
------------------------

``scripts/reset_x_sim.sh rtl`` and ``scripts/reset_x_sim.sh netlist TOP
BANK`` run the testbench ``tests/reset_x_tb.sv`` in Icarus Verilog.
Every register and macro word starts unknown.
The bench holds ``rst_n`` low for 8 ``clk`` edges and ``s_axi_aresetn`` low
for 4 ``clk_axi`` edges, both from the first edge, with both clocks rising
together.
All inputs are idle: valids low, readies high and data zero.

From the middle of the first ``clk`` cycle on, the bench samples
``in0_ready``, ``in1_ready``, ``out0_valid``, ``out1_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``
and ``s_axi_rvalid`` in every cycle.
The 10,000 cycles (``CYCLES``) cover the end of the initialization sweep
and the first interval end at 8,192 cycles, with its markers.
The check fails on any X or Z sample, and when the lanes never become
ready, because the sweep's end was then not reached.

Icarus 13 cannot elaborate a variable index into a two-dimensional packed
array (``pag_bank_set.sv``, ``pag_hub_collect.sv``).
For the RTL run, Yosys therefore elaborates the sources with
``read_slang`` and writes them out as Verilog without optimization, with
the macros and the clock gate left as instances, and Icarus simulates that
with the models in ``macros/`` and the kit's clock gate.
An ``if`` on an unknown condition becomes a multiplexer there, which shows
X at least wherever the SystemVerilog would.

The kit's Verilog models exist only in RVT.
For the netlist runs the scripts write an LVT and an SLVT twin of each cell
into the build folder, each wrapping the RVT model, which is read in place
with the kit's other cell files.
A twin flop's output waits 10 ps, so that in a zero-delay simulation no
flop behind a clock buffer or clock gate takes its neighbour's new value.
The scan check stops if a netlist holds RVT flops, which get no such
delay.

Scan chains
-----------

``scripts/scan_shift_sim.sh NETLIST TOP [BLOCK_NETLIST...]`` first traces
every chain through the netlist, from ``scan_in[k]`` through buffers,
inverters and each scan flop's SI to QN, and through the chains of any
block whose netlist is given, to ``scan_out[k]``.
It fails where a chain branches, breaks or ends at another output, and
where a scan flop is on no chain.
The trace gives each chain's length in flops and its inversion, which is
odd when the chain passes an odd number of QN outputs and inverters.

The bench ``tests/scan_shift_tb.sv`` then holds ``scan_en`` high, runs
``clk`` and ``s_axi_aclk`` together at 10 ns from an unknown start, and
shifts for the longest chain plus 256 cycles (``PATTERN_BITS``).
Each chain takes random bits for its own length plus 256 cycles and zeros
after that, so that the shorter chains fall quiet while the longest fills.
Once a chain's length has passed, each output bit must equal the bit put
in that many cycles earlier, inverted for an inverting chain.
When a chain fails, the bench reports which length and inversion, if any,
the chain does show.
For the block, give the bank's netlist too::

   scripts/scan_shift_sim.sh build/pag/final.v pag build/pag_bank/final.v

The block's longest chain (``clk``, 7,113 flops) makes this run take about
20 minutes, within the one-hour limit (``TIME_LIMIT``, in seconds).

Floorplan, Vt and budgets
-------------------------

``scripts/check_targets.py`` reads the databases with OpenROAD through
``scripts/check_targets.tcl``, one session for each level, task and
corner, and counts cells with ``scripts/count_cells.py``.
Every session reads the kit's sequential Liberty files mended as in the
flat timing below, into ``kit/`` in its output folder (``OUT_DIR``; for
the ECO stage's clock sessions, that stage's ``reports/``).
An item whose database does not exist yet fails as "not built".

======================== ====================================== ==========================================================
Item                     Read from                              Passes when
======================== ====================================== ==========================================================
utilization/pag_bank     ``build/pag_bank/final.odb``           cells, taps and macros, without fill, cover at most 52 %
                                                                of the core
slvt/pag_bank, slvt/pag  each level's ``final.v``               at most 35 % of the standard cells are SLVT
pin_order/pag            ``build/pag/final.odb``, else          every signal pin is on the edge and layer of
                         ``placed.odb``                         ``flow/pag/pin_order.csv``, in its order along the edge
channels/pag             the same                               each of the four channels between banks is at most 12 um
ports/u_bank0 to 3, in   the same, SS and FF, with              every signal pin of the bank has a row in
func and in scan_shift   ``constraints/pag_func.sdc`` and       ``constraints/pag_bank_budgets.csv``, and every pin
                         ``constraints/pag_scan_shift.sdc``     with a budget in the mode meets it: the setup figure at
                                                                SS is at most the row's max, and the hold figure at FF
                                                                is at least the row's min
clock/pag_bank/SS and FF ``build/pag_bank/final.odb`` with its  every register has a clock arrival, and the insertion
                         SPEF, else ``cts.odb``                 delay and skew of registers and macros are reported
clock/pag/SS and FF      ``build/pag/final.odb``, else          each bank's mean register arrival (the top's arrival at
                         ``cts.odb``                            the bank's ``clk`` pin plus the bank's own mean insertion
                                                                delay) is within 40 ps of the hub registers' mean
======================== ====================================== ==========================================================

The port budgets are measured with ideal clocks, because both budgets count
from the clock edge at the registers on each side.
The clock arrival difference between hub and bank, which the budgets allow
40 ps for, is judged by the clock items instead.
Each mode takes its own SDC at both corners, four sessions in all.

An input pin's setup figure is its latest arrival, and its hold figure its
earliest.
An output pin's setup figure is the time from the pin to its capture
register, which is the period less the setup uncertainty and less the
required time at the pin.
Its hold figure is the earliest such time less the hold time.
A bus bit such as ``req_tb_key[76]`` takes the row of its bus, and the
check also fails when a row's bit count or direction differs from the
bank's pins.

A row with an empty budget, such as ``clk`` and ``scan_en``, is not judged.
The report lists it with the reason from its note column.
Three more kinds of pin are listed and not judged, each under its reason.

=================== ======================================= =============================================
Listed as           Pins                                    Found from
=================== ======================================= =============================================
tied, not judged    an input that the top holds at 0 or 1,  the pin's logic value in OpenSTA, or a TIEHI
                    in both modes, such as the request bits or TIELO cell on its net, and the report
                    that the hub ties                       gives the value
false path in MODE  a check without a path that a false     the SDC as the session holds it, written back
by the SDC, not     path of the mode's SDC covers at the    with ``write_sdc`` to ``pag_func_ss.sdc`` and
judged              pin, such as ``scan_in`` setup in func  so on in the output folder, whose
                                                            ``set_false_path`` commands name the pin with
                                                            ``-setup``, ``-hold`` or neither
no path with        in scan_shift, a pin without any path   the func figures of the same bank, and the
scan_en at 1, not   that has a path in func                 report gives the count and ``ports.csv`` the
judged; timed in                                            names
func
=================== ======================================= =============================================

A pin under a false path still has its other check judged.
With the kit as shipped, 647 pins of each bank had no path with
``scan_en`` at 1, because OpenSTA passed no rising edge through a clock
gate held open by its test enable.
The mended kit times them, and the report gives each bank's count of
pins still in this class, none on release 1.0's layout.

A pin that has a budget and no figure fails when none of these reasons
holds.
That covers a pin that no path reaches and no constant holds, which the
report calls untimed (in scan_shift it adds when the pin has no path in
func either), and a pin with a hold path but no setup path that no false
path names.
When the func sessions cannot run, every pin without a path in
scan_shift fails.

For each bank and mode you get the pins judged, the pins listed per
reason, the pins failing, the worst setup figure and the least hold
figure of each class (``req_``, ``rsp_`` and each other row) with the pin
that gives it, the rows without a budget, the other untimed pins and
every failing pin.
A pin with one check judged counts as judged, so ``scan_in`` in func is
counted both as judged and as listed.
A class whose pins are all listed for a check shows ``listed`` in place
of its figure.
``ports.csv`` in the output folder holds every pin's figures, budgets and
verdicts, with the reason in place of the verdict for a listed check.
``scripts/check_targets_selftest.py`` tries the judgement on a made-up
bank without OpenROAD.

Flat timing
-----------

``sta -no_init -no_splash -exit scripts/flat_timing.tcl`` reads the bank's
and the block's final netlists, links ``pag``, and reads the block's SPEF
and the bank's SPEF once for each instance (``read_spef -path u_bankN``).
Each mode at SS, TT and FF runs in a session of its own.
A session reads the parasitics first and then the mode's SDC for ``pag``
with ``::clock_tree_built`` set, so that the port delays count from the
register nearest the mean register arrival on those parasitics, and
propagates the clocks.
It also sets the 10 % derate on the banks' macros, which the block's SDC
does not carry.
The sessions read the kit's sequential Liberty files as sign-off and
``make check-handoff`` read them: the run first writes copies to
``kit/`` in the output folder with the condition ``(ENA) + (!ENA * SE)``
dropped from each clock gate's falling-only ``CLK`` to ``GCLK`` arc.
OpenSTA otherwise turns off the gate's rising arc wherever that condition
holds, so that in scan_shift, with ``scan_en`` at 1, the registers behind
every clock gate went untimed.
The func figures are the same either way.
On release 1.0's layout, scan_shift hold reads +4.7, +9.1 and +1.0 ps at
SS, TT and FF, against +1.7, +11.0 and +1.2 ps from the kit as shipped,
whose fewer clocked registers moved the mean arrival that the port
delays count from.
The check passes when setup and hold slack are at least 0 ps in all six
sessions and every driver of a loaded net has parasitics.
A driver is a cell's output pin or an input port; a name in the
annotation report that is neither counts as missing.
An input port with nothing on its net, such as the two low bits of each
AXI address, which the word-wide registers do not read, has no
parasitics to miss.

Each session of the block also finds the worst setup and hold path of
four classes: from the hub into a bank (through the banks' input pins),
from a bank to the hub (through their output pins), between registers
inside the banks, and from the AXI clock's registers to the core clock's.
``classes.txt`` in the output folder lists them, mode by corner, with
each path's start and end. The check fails when a session prints fewer
than four classes, or when the first three have no path; the AXI class
may have none. A bank netlist with no register at all stops each
session (the class between the banks' registers has nothing to search
from), which the check also counts as a failure.

The same run counts each bank's round trip.
That is the number of register stages from the registers that take
``in0_data`` to the registers that drive ``out0_data`` and ``out0_valid``,
on paths that enter the bank at the registers behind ``req_cm0_index`` and
leave it from the registers in front of ``rsp_cm0_bytes``, and never enter
another bank.
It must be 12 in every bank, the latency that the testbench measures
(``BENCH_LATENCY``).

With ``LEVEL=pag_bank`` (``make flat-timing-bank``) the script times the
bank alone and counts its stages from the count-min request registers to
the response registers, which is how the script is tried before the block
is routed.
``TOP_SPEF=none`` reads the block without parasitics, which always fails
and serves only to try the round trip on a placed netlist.

Bad inputs
----------

Each check was run once on a bad copy of an input, made under
``build/own_checks/bad/`` (the path classes' in a scratch folder outside
the clone), and failed.

=================== ========================================================== ==============================================
Check               Bad input                                                  Result
=================== ========================================================== ==============================================
reset, RTL          ``rtl/`` with ``in_ready`` of ``pag_hub_ingress.sv``       FAIL: ``in0_ready`` and ``in1_ready`` are X at
                    cleared by the registered core reset alone, not by the     cycle 1
                    pin
reset, netlist      the block's synthesized netlist with the AXI slave's       FAIL: after the sweep, ``in0_ready``,
                    ``out_of_reset`` register fed from a constant 1            ``in1_ready``, ``out0_valid`` and
                                                                               ``out1_valid`` are X in most cycles
scan                the bank's ``final.v`` with SE of one scan flop            FAIL: chain 1 differs in all 257 bits
                    (``u_counters.g_macro[1].u_update.stage_low[16]``) tied
                    low
targets             ``pin_order.csv`` with ``s_axi_awaddr[7]`` and             FAIL: pin_order/pag, west edge place 10
                    ``s_axi_awaddr[6]`` swapped
targets, ports      release 1.0's layout (runs pag_bank-17 and pag-19),        FAIL: ``rst_n`` setup at SS in func, 533.3
                    whose banks' ``rst_n`` arrives late against its 520 ps     ps at u_bank0, 640.9 at u_bank2 and 548.4 at
                    setup budget                                               u_bank3
flat timing         the bank's SPEF at SS and FF without its first 20 nets     FAIL: 20 nets without parasitics in every
                                                                               session
flat timing, ports  the block's SPEF at FF (run ``pag-12``) without the net of FAIL: func at FF, 1 net without parasitics
                    the loaded input ``s_axi_araddr[2]``                       (``s_axi_araddr[2]``)
flat timing,        the clean build's routed block (run ``pag-18``) on a bank  FAIL: no setup and no hold path inside a bank
path classes        netlist that keeps the ports and holds one register,       in all six sessions; the round trips, hold
                    ``req_cm0_valid`` to ``rsp_ready``                         and parasitics fail as well
flow, port-register release 1.0's routed bank (run ``pag_bank-17``) at SS,     FAIL: 2 of 669 registers more than 18.8 ps
skew                with the limit set to 2 % of the period in place of 5 %    from their mean (``write_key[49]`` at 25.6),
                                                                               and the session stops
flow, patch guides  the bank's first patch round of release 1.1's build, which FAIL: 6 nets to route have no guides, named
                    had taken the guides off its untouched nets, as the second before the route, in 30 s
                    round's input
flow, Vt swap hold  release 1.1's top after its ECO (run ``pag-20``), with the FAIL: hold at SS is -1.9 ps after the swap,
                    hold that the ECO's route left read as 0.0 ps in place of  0.0 ps before it, and the session stops
                    the measured -1.9 ps at SS (a copy of the stage's script)
flow, patch markers the bank's swapped layout of run ``pag_bank-20``, with     FAIL: the first session's route ends with 38
                    the first patch session's route given one round            markers between nets (the ten it names:
                    (``PATCH_FIRST_ROUTE_ROUNDS=1``), two sessions at most,    end-of-line spacings and keep-outs, M2, M4)
                    4 threads (run ``pag_bank-21``)                            and the session stops after 1,720 s, listing
                                                                               15 nets to route again (the second session,
                                                                               fresh, with 12 rounds: 0 markers)
=================== ========================================================== ==============================================

The last four are checks inside the flow's stages (``flow/lib/clock_report.tcl``
at the routed level's final views, the patch stage before its route and
after it, and the Vt swap, which stops where it leaves hold below zero
and worse than it found it), which stop the flow.

On release 1.0's layout the ports items fail only on ``rst_n`` setup in
func, at u_bank0, u_bank2 and u_bank3.
Every bank lists the same pins.
In func that is the six request bits that the hub ties to 0 or 1
(``req_cm1_bytes[16]``, ``req_cm1_packets``, ``req_ex1_bytes[16]`` and
``req_ex1_packets``) and ``scan_in`` setup behind the false path of
``constraints/pag_func.sdc``, with 663 pins judged.
In scan_shift it is the same six bits, with 663 pins judged and none
without a path with ``scan_en`` at 1 (647 in each bank before the kit
was mended, with 16 judged); the least ``rsp_`` hold there is 0.7 ps at
u_bank1 (``rsp_dr_key[33]``), against its 0 ps.
The latest ``scan_in`` bit of each bank arrives there at 3133.5 to 3343.5
ps, within its 5000 ps, since the top's shift SDC gives its own scan
inputs 3000 ps.
