Polybasite-PAG specification
============================

Polybasite-PAG is the heavy-group pre-aggregator of the analytics switch.
Two ingress lanes each bring one 160-bit telemetry record per cycle.
Every record updates one counter in each of four count-min rows, looks its
group key up in an exact table, and then leaves on the egress lane of the
same number, unless an exact slot absorbed it.
At the end of each interval the exact table is drained onto the egress lanes
and cleared, so a downstream receiver sees every accepted record once:
either as a forwarded record or inside the COUNT and SUM of a drained slot.

The block is one top level (``pag``) around four instances of one bank
partition (``pag_bank``), in ASAP7 at 1.0625 GHz.
This document is the specification that the RTL, the reference model in
``model/`` and the testbench follow.
The port and register tables are in the interface description, which also
gives the outcome wherever two requests meet on one resource.

Levels and names
----------------

============ ============ ============================ ===================================
Level        Module       Instances                    Macros
============ ============ ============================ ===================================
Block        ``pag``      1                            8 x ``fakeregfile_32x46``
Partition    ``pag_bank`` ``u_bank0`` to ``u_bank3``   10 x ``fakeregfile_128x64``,
                                                       2 x ``fakeram7_64x256``
============ ============ ============================ ===================================

The top level is called the hub where its own logic is meant.
``EXACT_WAYS`` (1, 2 or 4, default 2) is a parameter of ``pag_bank``, taken
from ``pag_pkg::EXACT_WAYS`` so that the hub and every bank agree on it.
A bank always holds 256 exact slots.

Clocks and resets
-----------------

============== ================ ============ ======================================
Clock          Port             Period       Domain
============== ================ ============ ======================================
``clk``        ``clk``          941 ps       hub and banks
``clk_axi``    ``s_axi_aclk``   1,882 ps     AXI4-Lite slave and setting shadows
============== ================ ============ ======================================

The chip's clock generator divides the core clock by two and delivers both
clocks in phase at the block's pins, so every rising edge of ``clk_axi``
coincides with every other rising edge of ``clk``.
The two clocks are timed together as synchronous clocks.
Signals cross between them without synchronizers, and a signal that the
slower domain must see is held for at least two ``clk`` cycles.
In ``scan_shift`` mode both clocks run at 10 ns.

Both resets are synchronous and active low.

=================== ========== ================================ ===========================
Reset               Clock      Minimum length                   Clears
=================== ========== ================================ ===========================
``rst_n``           ``clk``    8 cycles of ``clk``              the core: hub and banks,
                                                                but not the active settings
``s_axi_aresetn``   ``clk_axi`` 4 cycles of ``clk_axi``          the AXI slave, the shadows
                                                                and a pending apply
both together       ``clk``    one ``clk`` edge with both low   also the active settings
=================== ========== ================================ ===========================

``rst_n`` is registered once at the top, and each bank registers it again at
its own ``rst_n`` port.
While the core is in reset, and while the banks run their initialization
sweep after it, ``in0_ready`` and ``in1_ready`` stay low and
``out0_valid`` and ``out1_valid`` stay low.
Records that were in flight when ``rst_n`` was asserted are lost, and the
interval count, the epoch and the exact table restart from zero.
The AXI slave keeps running through a core reset, so you can read and write
the shadows at any time.

While ``s_axi_aresetn`` is low the AXI slave holds ``awready``, ``wready``,
``arready``, ``bvalid`` and ``rvalid`` low, the shadows return to their
defaults and a pending apply is cancelled.
The core keeps counting with its active settings.

When ``rst_n`` and ``s_axi_aresetn`` are both low at one rising edge of
``clk``, the active settings return to their defaults too.
This is the power-on case.
A core reset alone never changes the active settings, so no setting that
software did not apply can reach the core through a reset.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

No memory content is assumed after power-up.
When its ``rst_n`` port deasserts, each bank writes every word of its
macros in 128 cycles: every count-min word to zero with epoch 0, every key
word to zero (all slots invalid), and every SUM and COUNT word to zero.
The bank then raises ``rsp_ready``.
The hub raises ``inL_ready`` only when all four banks report ready.

Record and egress formats
-------------------------

=============== ========= ==================================
Field           Bits      Ingress record ``inL_data``
=============== ========= ==================================
key             95:0      group key
length          111:96    bytes of the record
metadata        159:112   carried unchanged
=============== ========= ==================================

Each egress word ``outL_data[175:0]`` is a payload in bits 159:0 and 16 flag
bits in bits 175:160.
There are three kinds of egress word.

================= ==================================================================
Kind              Payload
================= ==================================================================
record            the 160-bit record as it was accepted
drained slot      key in 95:0, COUNT in 119:96, SUM in 159:120
interval marker   the number of the interval that ended in 31:0, zero elsewhere
================= ==================================================================

===== ================ ==============================================================
Flag  Name             Set when
===== ================ ==============================================================
0     epoch            bit 0 of the interval number the word belongs to
1     drained          the word is a drained slot
2     marker           the word is an interval marker
3     heavy            record: its estimate is at or above the threshold
4     insert           record: its group was absent with a free way and heavy, and the
                       hub passed an insert to the home bank
5     insert_dropped   record: an insert was due, but the bank's insert register was
                       busy or the interval was ending
6     set_full         record: the lookup answered set full
7     saturated        record: its estimate is at the 40-bit maximum;
                       drained slot: SUM or COUNT is at its maximum
15:8  interval         bits 7:0 of the interval number the word belongs to
===== ================ ==============================================================

A record belongs to the interval in which it was accepted, a drained slot
to the interval whose table it was drained from, and a marker to the
interval that it ends.
Flags that do not apply to a kind are zero.
An absorbed record never leaves the block.

Hash
----

The hash maps a 96-bit key under the 128-bit seed
``seed = {SEED3, SEED2, SEED1, SEED0}`` to a 48-bit value ``h``.
It is a three-round substitution-permutation network, because a linear
hash with a XORed seed would only relabel the buckets and keep every
collision.

The S-box ``S`` works on 4-bit nibbles (nibble ``j`` of ``x`` is
``x[4j+3:4j]``) and is the table

``S = C 5 6 B 9 0 A D 3 E F 8 4 7 1 2`` (input 0 to F, hexadecimal).

``rotl(x, n)`` rotates a 96-bit value left by ``n`` bits, and
``M(y) = y ^ rotl(y, 19) ^ rotl(y, 58)``.
The round keys are ``k1 = {seed[31:0], seed[127:64]}`` and
``k2 = {seed[63:0], seed[127:96]}``, both 96 bits wide.

::

   x0 = key ^ seed[95:0]
   x1 = M(S(x0)) ^ k1
   x2 = M(S(x1)) ^ k2
   x3 = S(x2)
   h  = x3[47:0] ^ x3[95:48]

The hash takes two pipeline stages (``x1`` is registered after the first).

============== ============================== =======================================
Field          Bits of ``h``                  Use
============== ============================== =======================================
``index[i]``   ``h[8i+7:8i]``, i = 0 to 3     counter of count-min row ``i``
``rotation``   ``h[33:32]``                   row ``i`` goes to bank
                                              ``(rotation + i) mod 4``
``home``       ``h[35:34]``                   bank that holds the exact slots
``set``        ``h[36+SET_BITS-1:36]``        exact-table set in the home bank
============== ============================== =======================================

``SET_BITS`` is 8, 7 or 6 for ``EXACT_WAYS`` of 1, 2 or 4.
Each bank therefore receives exactly one row request from each lane for
every record.
In the bank, row ``i`` lives in two 128x64 macros (sub-banks).
Bit 7 of the index selects the sub-bank and bits 6:0 the word.

Count-min counters
------------------

A counter word is 64 bits: the epoch in bit 63, a 23-bit packet count in
62:40 and a 40-bit byte count in 39:0.
A word whose epoch differs from the current epoch reads as zero.
An update adds its packets and bytes with saturation at the field's
maximum and writes the word back with the current epoch.
A record adds one packet and its length.
When both lanes update one counter in one cycle, the bank adds both records
in one update and both lanes see the total.

The estimate of a record is the minimum of the four byte counts that its
own updates produced.

Every update is a read-modify-write through one update unit for each macro.
A read and a write of one word on one clock edge return the old word, and
a word is read two edges before it is written back.
The update unit therefore forwards from its result register (one update
ahead) and then from its write register (two updates ahead), the nearer
first, so back-to-back updates of one counter never lose an addition.
The loop from the result register through the forward select, the 40-bit
add and the saturation back to the result register closes in one cycle.

Scrubber
~~~~~~~~

Each count-min macro has its own scrub address.
In every cycle in which no lane reads a macro, the bank sends a zero-length,
zero-packet update of the macro's scrub address through the same update
unit, and advances the address.
Since a stale word reads as zero and is written back with the current
epoch, every word that neither a record nor the scrubber has written in an
interval would carry an old epoch into the next one.
The bank raises ``rsp_swept`` once all 128 words of all eight count-min
macros have been updated since the last epoch change, and the hub flips the
epoch only after every bank reports swept.
With the ingress stopped at an interval end, the scrubber finishes any
remaining words in at most 128 cycles, during the drain.

Exact table
-----------

Each bank holds 256 slots, each a 96-bit key with a valid bit and a SUM
(40 bits) and COUNT (24 bits) beside it.
Keys are in two single-port 64x256 macros.
A key word holds two slots: half ``v`` is bits ``128v+127:128v``, with the
key in its bits 95:0 and the valid bit in bit 96.
The SUM and COUNT of a slot sit in the 128x64 macro with the number of the
slot's key macro, at address ``{word, half}``, with SUM in bits 63:24 and
COUNT in 23:0.

============== ============ ================== ================== ===============
``EXACT_WAYS`` Sets         Key macro          Word               Way ``v`` lies in
============== ============ ================== ================== ===============
1              256          ``set[7]``         ``set[6:1]``       half ``set[0]``
2              128          ``set[6]``         ``set[5:0]``       half ``v``
4              64           way ``v[1]``       ``set[5:0]``       half ``v[0]``
============== ============ ================== ================== ===============

With 4 ways a lookup reads the same word of both key macros.

A lookup reads the set and answers one of three things.

==================== ======= ==============================================================
Answer               Code    Meaning
==================== ======= ==============================================================
absent, free way     0       no valid slot holds the key, and at least one way is invalid
hit                  1       a valid slot holds the key; SUM and COUNT add the record
set full             2       no valid slot holds the key, and every way is valid
==================== ======= ==============================================================

On a hit the bank adds the record's length to SUM and one to COUNT, with
saturation, through the same kind of update unit and forwarding as the
counters (read two cycles after the key, write two cycles after that).
When both lanes look up one key in one cycle, one lookup adds both records.
The hub absorbs every record whose lookup hit.

An invalid slot always has SUM and COUNT of zero, because the sweep and
the drain leave it so.
An insert therefore writes only the key word.

Insert
~~~~~~

The hub asks for an insert only for a record that was absent with a free
way and whose estimate is at or above the threshold.
The request is taken when the record leaves on its egress lane, from the
key in the delay line.
Each bank has one insert register in the hub.
If it is busy, or the interval is ending, the insert is dropped and the
record carries ``insert_dropped``.
A record always leaves, whether its insert was passed on or not.

The bank reads the set, drops the insert if the key is already present or
no way is free, and otherwise writes the key with its valid bit into the
lowest-numbered free way.
The insert holds the key macro for its read and, two cycles later, its
write, so the hub stalls lanes whose lookups need that macro in either of
those dispatch cycles.
A record whose lookup read the set before the insert wrote it missed its
group; it is forwarded, and it is still counted once.

Dispatch and hazards
--------------------

Records leave the hash in arrival order into a skid FIFO for each lane.
The dispatch stage takes the head of each FIFO and compares the two lanes.

=================================================== =====================================================
Case                                                Outcome
=================================================== =====================================================
same rotation, same counter in a row                one merged update; both lanes see the total
same rotation, same sub-bank, different counters    the lane without priority stalls one cycle
same home bank and key macro, same key              one merged lookup; both records get its answer
same home bank and key macro, different keys        the lane without priority stalls one cycle
lookup needs a key macro that an insert holds       that lane stalls
=================================================== =====================================================

Priority alternates between the lanes after every stall that it decides,
so neither lane starves.
Because a bank's pipeline has a fixed length, records of one lane leave the
banks in dispatch order, and the same number of cycles after dispatch in
every bank.

Delay line, results and egress
------------------------------

Each lane has a delay line of 32 entries in four 32x46 macros, which hold
the record (160 bits) and a 24-bit tag with the entry's kind, home bank,
set and interval.
Each entry has a result in flops beside it, indexed by the same entry
number: whether the result has arrived, absorb, and the record's flags.
A lane accepts a record only while it has a free entry for it, and
``inL_ready`` is registered from credits that cover the hash stages, the
skid FIFO and the delay line.
Egress backpressure therefore never stops the bank pipelines.

Each egress lane sends its entries in the order they were written.
An absorbed entry is freed without leaving.

Interval end
------------

The interval timer counts ``clk`` cycles from the end of the previous
interval (or from the end of the initialization sweep).
When it reaches the active interval length, and both markers of the
previous interval end have left, the hub runs these steps.

1. Ingress stops: ``in0_ready`` and ``in1_ready`` fall.
2. The hub waits until the hash stages, the skid FIFOs, the bank pipelines
   and the insert registers are idle.
   Records may still wait in the delay lines for their egress lanes.
3. The hub waits until every bank reports ``rsp_swept``.
4. The drain reads every key word of every bank (512 words, two slots
   each), sends each valid slot with its SUM and COUNT into the delay line
   of an egress lane that has room, and clears the word, its SUM and its
   COUNT.
   A drained slot takes any egress lane, so a blocked lane never holds
   up the other.
5. The epoch flips, the interval number increments, and the shadows are
   copied into the active settings if software has applied them.
6. Each lane writes an interval marker into its delay line, after its
   old records and drained slots, and resumes ingress.

If you hold one egress lane low across an interval end, the other lane and
the drain go on, and only the blocked lane's ingress waits for room for its
marker.
The next interval end waits until both markers have left.
A receiver can therefore assign every egress word to its interval by
counting markers on each lane, even if a lane stalls for longer than an
interval.

The minimum interval is 8,192 cycles; a shorter programmed length acts as
8,192.
An interval end stops the ingress for about 530 cycles (drain, pipeline
and marker), so the sustained rate at the minimum interval is about 6.5 %
below the rate between interval ends.

Conservation
------------

In every interval, the records forwarded plus the COUNT of the drained
slots equal the records accepted, and the bytes of forwarded records plus
the drained SUM equal the accepted bytes, until a SUM or COUNT saturates.
A saturated slot carries the ``saturated`` flag.

Settings
--------

The threshold (40 bits), the interval length (32 bits) and the seed (128
bits) are written by software into shadow registers in the ``clk_axi``
domain.
Software then writes ``APPLY``.
At the next epoch flip, the core copies all shadows into its active
settings if an apply is pending, and the pending apply clears.
Any shadow write cancels a pending apply, so a set that is still being
written is never copied.
Software writes the whole set again, or only the changed registers, and
then ``APPLY`` again.
The core runs with the active settings, never with the shadows.

================ ====================== ==================================
Setting          Default                Notes
================ ====================== ==================================
threshold        ``0x00_0010_0000``     bytes, compared with the estimate
interval         ``0x0010_0000``        cycles of ``clk``, at least 8,192
seed             ``0x03707344_13198A2E_85A308D3_243F6A88``  ``{SEED3, ..., SEED0}``
================ ====================== ==================================

Pipeline and latency
--------------------

Cycle 0 is the edge that loads the ingress register.

===== ======= =======================================================
Cycle Place   Step
===== ======= =======================================================
0     hub     ingress register
1-2   hub     hash, two stages; record written to the delay line
3     hub     dispatch: lane compare, merge or stall, launch registers
4     channel transport; bank request port registers
5     bank    macro read (count-min and key macros)
6     bank    read data, epoch check, add and saturate with forwarding;
              key compare
7     bank    macro write; SUM and COUNT read; response port registers
8     channel transport; hub capture registers
9     hub     minimum of four estimates; exact answer
10    hub     absorb, insert or forward decision into the result store
11+   hub     delay-line read and egress register
===== ======= =======================================================

A bank's response port registers are loaded four edges after the hub's
launch registers, in every bank.
The latency from the ingress register to the egress register of an
uncontended record is measured by the testbench and must be at most 18
cycles.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop.
``scan_en`` selects shift in ``scan_shift`` mode and is the test enable of
every clock gate, so every gated flop shifts.
Register groups that share one enable are clocked through the clock-gate
wrapper ``pag_clock_gate`` around ``ICGx1_ASAP7_75t_R``.
The scan ports stand in the RTL with outputs tied low until the chains
are stitched.
