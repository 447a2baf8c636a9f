Polybasite-PAG integration notes
================================

Polybasite-PAG takes two lanes of 160-bit telemetry records at 1.0625 GHz,
counts every record in count-min rows and an exact table, and sends the
records that no exact slot absorbed, the drained slots and one interval
marker per lane and interval out on two 176-bit egress lanes.
Software sets its threshold, interval length and hash seed over AXI4-Lite.
This page tells you what the chip must provide at the block's pins and
what you will see there.
The ports and registers are listed in the Polybasite-PAG interface, and
the function behind them in the Polybasite-PAG specification.

Clocks
------

Both clocks come from the chip's clock generator.

============== ============ ==================== ================================
Pin            Domain       Functional period    ``scan_shift`` period
============== ============ ==================== ================================
``clk``        ``clk``      941 ps (1.0625 GHz)  10 ns (100 MHz)
``s_axi_aclk`` ``clk_axi``  1,882 ps             10 ns (100 MHz)
============== ============ ==================== ================================

``s_axi_aclk`` must be ``clk`` divided by two and in phase with it, so
that every rising edge of ``s_axi_aclk`` coincides with every other rising
edge of ``clk``.
The skew between the two pins must stay within 20 ps in either direction,
at every corner.
The block times the two clocks as synchronous, with no synchronizer
between them, and its analysis assumes exactly that limit.
In ``scan_shift`` mode the two clocks run at 100 MHz with the same phase
and skew.

You deliver each clock to its pin and nothing more.
The block balances its own trees from those pins, through the hub and all
four banks.

Each clock reaches the block's registers some time after its pin: this
insertion delay is the mean arrival at the registers' clock pins, late,
with the 5 % derate of the block's SDC, on the routed block's extracted
wires. The figures are from run ``pag-18`` after its ECO and Vt swap,
before its local patch, which changes two clock nets of the hub; the
banks' registers count their own insertion (run ``pag_bank-17``) from
each bank's clock pin. The own targets check on the final layout (run
``pag-19``, the released one) reads the hub's registers at 509.1 ps at SS
and 301.1 ps at FF.

========================================== ============== ============== ==============
Registers                                  SS             TT             FF
========================================== ============== ============== ==============
``clk``, hub (7,509 registers)             509.6 ps       376.6 ps       301.8 ps
``clk``, banks (2,978 registers each)      486.7 to       374.7 to       309.6 to
                                           510.4 ps       388.5 ps       329.6 ps
``s_axi_aclk`` (287 registers)             490.3 ps       357.3 ps       280.8 ps
========================================== ============== ============== ==============

The port budgets under Pins and floorplan count from the clock edge at
the block's registers, not at its pins: from the edge at the pin plus the
insertion delay of that clock.
Balance the chip's tree so that the registers that talk to the block's
ports are clocked that much after the block's pins, or take the
difference out of the budgets.
The 20 ps limit between ``clk`` and ``s_axi_aclk`` holds at the pins; the
block's own trees keep their registers within the skew that its sign-off
reads.

Resets
------

Both resets are synchronous and active low, so keep the clocks running
while you assert them.
Drive each reset from a register in its own domain, in time for the port
budgets below.

===================== ============================== ==================================================
Reset                 Minimum length                 Effect
===================== ============================== ==================================================
``rst_n``             8 cycles of ``clk``            Clears the hub and the banks. Records in flight
                                                     are lost, and the interval count, the epoch and
                                                     the exact table restart from zero. The active
                                                     settings, the shadows and a pending apply are
                                                     kept.
``s_axi_aresetn``     4 cycles of ``s_axi_aclk``     Clears the AXI slave, returns the shadows to
                                                     their defaults and cancels a pending apply. The
                                                     core keeps counting with its active settings.
both                  low together at two            Everything above, and the active settings return
                      consecutive ``clk`` edges      to their defaults. At one shared edge alone, they
                                                     return to their defaults only if that edge is
                                                     also an ``s_axi_aclk`` edge. Otherwise the two
                                                     resets act as separate resets.
===================== ============================== ==================================================

At power-on, assert both resets together for at least 8 cycles of
``clk``.
No memory content is assumed after power-up, because the banks write every
word of their macros in a 128-cycle sweep after each core reset.
``in0_ready`` and ``in1_ready`` rise after that sweep, about 135 cycles
after ``rst_n`` rises, so wait for them rather than count cycles.
A core reset alone is safe while software is writing the shadows, since
the AXI slave runs on through it and no setting reaches the core without
an apply.

Lanes
-----

Every lane uses a valid/ready handshake, and a word moves on a rising edge
of ``clk`` at which valid and ready are both high.
Once you raise ``inL_valid``, you must hold it and ``inL_data`` until the
word has moved.
``inL_ready`` comes from a register, so you can take it straight into your
own logic.
The block holds ``outL_valid`` and ``outL_data`` until the word has moved.
The one exception is a core reset, which withdraws a word that was offered
and not taken.

A record accepted on lane L leaves on egress lane L, in the order of
acceptance on that lane, unless an exact slot absorbs it.
The record format and the three kinds of egress word (record, drained slot
and interval marker) with their flags are given under Record and egress
formats in the specification.
If you hold one egress lane low, the other lane goes on, and the held
lane's ingress stops once its 32-entry delay line is full, with 34 of its
records in the block, counting its egress register and the word behind it.

Intervals and markers
---------------------

At the end of every interval each egress lane sends one marker, after all
the records of that interval and the drained slots that it carries, and
before any record of the next interval.
The marker's payload holds the number of the interval that ended, and
flags 15:8 of every egress word hold the low byte of its interval number.
Interval numbers restart from 0 after each core reset.

To assign words to intervals, keep one count for each lane.
Every word on a lane up to and including a marker belongs to the interval
that the marker ends, and every later word to a later interval.
Drained slots of an interval can arrive on either lane, always before
that lane's marker.
The block begins an interval end only after both markers of the previous
one have left, so the two lanes are never more than one interval apart,
even if you hold one lane for longer than an interval.
Note that the epoch flag alone cannot tell interval N from N + 2.
Compare flags 15:8 with your count to catch a lost word.

For every interval, the forwarded records plus the COUNT of the drained
slots equal the records accepted, and the forwarded bytes plus the drained
SUM equal the accepted bytes, until a slot saturates and carries the
``saturated`` flag.

Settings
--------

Software changes the settings through shadow registers and an apply.

1. Write the shadows that you want to change: ``THRESH_LO``,
   ``THRESH_HI``, ``INTERVAL`` and ``SEED0`` to ``SEED3``.
2. Write 1 to bit 0 of ``CONTROL`` (``APPLY``).
3. Poll ``CONTROL`` until bit 0 reads 0. The settings were copied at the
   interval end that cleared it and hold from the next interval on.

Any write to a shadow cancels a pending apply, so a half-written set is
never copied.
If you change a shadow while an apply is pending, write ``APPLY`` again
afterwards.
``CONTROL`` bit 0 also reads 0 after a cancel, and the active settings
cannot be read back, so keep your own record of what you applied and
never write a shadow between steps 2 and 3 unless you mean to start over.
An apply waits for the next interval end, which at the default interval of
8,192 cycles comes within about 8 us, and within one programmed interval
length after that.
The interval length is counted in cycles of ``clk``, and any value below
8,192 acts as 8,192.

Pins and floorplan
------------------

The block is a 453.72 x 226.86 um rectangle (102,931 um2, the outline at RTL freeze), as its LEF gives it.
Every pin of the lanes is on the long south edge, on M5, spread evenly
at about 0.64 um, in this order from west to east:

1. lane 0 ingress: ``in0_valid``, ``in0_ready``, ``in0_data[0]`` to
   ``in0_data[159]``
2. lane 0 egress: ``out0_valid``, ``out0_ready``, ``out0_data[0]`` to
   ``out0_data[175]``
3. ``clk`` and ``rst_n``
4. lane 1 ingress, in the order of lane 0
5. lane 1 egress, in the order of lane 0

The AXI4-Lite and scan pins are on the west edge, on M4, within 26 um of
the south-west corner.
From south to north they run ``s_axi_aclk``, ``s_axi_aresetn``, the other
``s_axi_`` ports in the order of the interface's port table, ``scan_en``,
``scan_in`` and ``scan_out``, with bit 0 of each bus southmost.

The block routes signals on M1 to M7 and its power grid on M7 to M9, so
you cannot route over it: treat the whole outline as a keep-out for the
chip's wiring on every layer up to M9, and place nothing of the chip's
within it.
Its pins lie on the outline's edges, so leave the chip's channel along
the south edge (the lanes) and the west edge (AXI and scan) free for
their wires.
Its supply pins are the M9 straps, ``VDD`` and ``VSS``, across the whole
outline.

The static IR drop limit of 3 % per rail is shared out: 1.0 % inside
each bank partition and 2.0 % at the top, counted from the M9 pins, so
your grid must deliver the supply at those pins with no drop of its own
counted in the block's share.
On the released top (run ``pag-19``) it read 1.70 % on VDD and 1.73 % on
VSS at the top, and inside the bank (run ``pag_bank-17``) 0.70 % and
0.68 %.

Power at TT on the bench's workload run (``test=workload``, mode
``func``) is 476.3 mW for the block (run ``pag-19``'s sign-off), of which
98.9 mW in each bank (run ``pag_bank-17``).
The memory macros have no power in their Liberty, so sign-off takes the
figures that the specification assumes for them (under Budgets):

============================= ============ ======= ==========
Macro                         Power        Count   Total
============================= ============ ======= ==========
``fakeregfile_128x64``        2.0 mW       40      80.0 mW
``fakeram7_64x256``           2.5 mW       8       20.0 mW
``fakeregfile_32x46``         0.8 mW       8       6.4 mW
all macros                                 56      106.4 mW
============================= ============ ======= ==========

Power and IR drop therefore rest on these assumed figures, and are
estimates.

The block's timing assumes these port budgets, with a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output.

=============================================== ============ ================================ ==================
Ports                                           Mode         Input and output delay           Against
=============================================== ============ ================================ ==================
``in0_*``, ``in1_*``, ``out0_*``, ``out1_*``    func         380 ps                           ``clk``
``rst_n``, ``scan_*``                           func         380 ps                           ``clk``
``s_axi_*``                                     func         1.03 ns                          ``s_axi_aclk``
every port                                      scan_shift   3 ns                             10 ns clocks
=============================================== ============ ================================ ==================

Scan
----

Every flip-flop of the block is on one of ten scan chains.

========= ===============================================
Chain     Flip-flops
========= ===============================================
0, 1      ``u_bank0``, 1,490 each
2, 3      ``u_bank1``, 1,490 each
4, 5      ``u_bank2``, 1,490 each
6, 7      ``u_bank3``, 1,490 each
8         the hub's ``clk`` flip-flops, 7,113
9         the hub's ``clk_axi`` flip-flops, 287
========= ===============================================

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.
A bank's chain of 1,489 flip-flops starts at the block's scan input,
wired to the bank's pin, and ends on a hub flip-flop beside the block's
scan output, which counts in its length.
Every flip-flop inverts, so each chain inverts at every stage.
The lengths are those of the stitched layout (run ``pag-10``).
``scan_en`` selects shift and is also the test enable of every clock gate,
so every gated flip-flop shifts.
Shift at 100 MHz on both clocks, and tie ``scan_en`` low in functional
mode.

Hand-off views
--------------

The block is handed over as these views, all built by the project's
Makefile from its own checkout (``make handoff`` writes them with a
``MANIFEST.txt`` into ``build/handoff/``).

================= =================================================== =====================================================
View              Contents                                            For
================= =================================================== =====================================================
GDS               the block, with the bank partition's cells and      the chip's stream-out, DRC and LVS; the memories
                  the memories' empty cells merged in, and the        are empty cells, which the chip fills from the
                  partition alone                                     memory vendor's views
LEF               the block's abstract, with its pins, supply pins    the chip's floorplan, placement and routing
                  and blockages; the partition's
Liberty           the block's timing at SS, TT and FF                 the chip's timing before its own extraction;
                                                                      arcs that pass a memory are estimates (each file
                                                                      says which)
netlist           the block with its four bank instances, and the     the chip's flat timing, LVS and simulation
                  partition
SPEF              extracted parasitics of the top and the partition   the chip's flat timing with the block's own wires
SDC               constraints for ``func`` and ``scan_shift`` at SS,  the block's modes and budgets in the chip's timing
                  TT and FF
pin order         the order of the south and west pins above          the chip's pin assignment and channel planning
budgets           the bank partition's port budgets                   re-closing the top around a changed partition
================= =================================================== =====================================================

Each SDC file, such as ``pag/pag_func_ss.sdc``, holds every value that
the project's SDC computes, resolved for its corner.
It sources no script, sets no variable and names no file.
The port delays count from the clock pin of one register, given with
``-reference_pin``: the register nearest the mean clock arrival on the
routed level at that corner.
Use the file of the corner that you time, read the level's SPEF of that
corner before it, and propagate the clocks after it.
Timed this way, each level gives the same setup and hold slack as the
project's own SDC, and ``MANIFEST.txt`` lists those figures.

Read the kit's sequential Liberty files with the ``when`` condition of
each ``ICG`` cell's falling-only ``CLK`` to ``GCLK`` arc removed, as the
block's sign-off does.
Otherwise OpenSTA turns off the gate's rising arc wherever ``scan_en``
holds the gate open, and leaves every register behind a clock gate
untimed in ``scan_shift`` mode.

Partition budgets
~~~~~~~~~~~~~~~~~

The budgets file (``constraints/pag_bank_budgets.csv``) gives the port
budgets of the bank partition ``pag_bank`` that the top must meet in the
channels between the hub and the banks.
It has one row for each port of the bank, with a bus on one row, and
both modes side by side.

=========================================== =====================================================
Column                                      Contents
=========================================== =====================================================
``port``, ``direction``, ``bits``           the port as the RTL declares it
``clock``                                   the clock that its delays count against
``func_max_ps``, ``scan_shift_max_ps``      the setup budget outside the bank
``func_min_ps``, ``scan_shift_min_ps``      the hold budget outside the bank
``note``                                    why a port has no figures
=========================================== =====================================================

Every figure is a time in ps that counts from the mean clock arrival at
the bank's registers, not from its ``clk`` pin, because the top balances
the bank's clock tree with the hub's.
For an input, max is the latest and min the earliest arrival at the pin.
For an output, max is the time that the path outside the bank needs from
the pin to its capture register, setup included, and min is the shortest
such path less the capture register's hold time.
The ``clk`` row has no figures, and its note gives the period in each mode.
A port that a mode holds constant (``scan_en``) has no figures in that
mode, and its note gives the level.

The file is generated from the bank's two SDC files and its RTL port list.
After you change any of them, run ``python3 scripts/budgets.py`` and commit
the new file with them.
The script stops with a FAIL line on a delay line that it cannot parse, a
variable or port pattern that it cannot resolve, and a port without a
budget.
The ``budgets`` step of continuous integration runs
``python3 scripts/budgets.py --check``, which fails when the committed file
differs from what the sources give.
