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

The RTL was frozen at commit ``0f94e1d``, whose last change registers the
delay line's write port (see Pipeline and latency). One change followed
it: the skid FIFOs' clock gates no longer take their enables from the pop
(see Scan and clock gating), since run ``pag-13`` missed setup there
after its ECO and trial ``pag-14`` after its repair at global route.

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
``EXACT_WAYS`` (1, 2 or 4, set to 1) is a parameter of ``pag_bank``, taken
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

=================== ============ ================================ ===========================
Reset               Clock        Minimum length                   Clears
=================== ============ ================================ ===========================
``rst_n``           ``clk``      8 cycles of ``clk``              the core: hub and banks,
                                                                  but not the active settings
``s_axi_aresetn``   ``clk_axi``  4 cycles of ``clk_axi``          the AXI slave, the shadows
                                                                  and a pending apply
both together       ``clk``      both low for 2 ``clk`` cycles    also the active settings
=================== ============ ================================ ===========================

``rst_n`` is registered once at the top, and each bank registers it again at
its own ``rst_n`` port.
From the first rising edge of ``clk`` at which ``rst_n`` is low, and
while the banks run their initialization sweep after the reset,
``in0_ready``, ``in1_ready``, ``out0_valid`` and ``out1_valid`` are low.
These four registers take the pin itself, one edge ahead of the rest of
the core.
Records that were in flight when ``rst_n`` was asserted are lost, and the
interval count, the epoch and the exact table restart from zero.
The AXI slave keeps running through a core reset, so you can read and write
the shadows at any time.

From the first rising edge of ``clk_axi`` at which ``s_axi_aresetn`` is
low, the AXI slave holds ``awready``, ``wready``, ``arready``, ``bvalid``
and ``rvalid`` low until the first edge at which it is high again, the
shadows return to their defaults and a pending apply is cancelled.
A handshake at an edge in reset is ignored.
As AXI requires, the master keeps its valid signals low while
``s_axi_aresetn`` is low.
The reset pin is not gated into the outputs directly, because a path from
pin to pin could not meet the AXI input and output budgets.
The core keeps counting with its active settings.

When the hub's registered core reset and the AXI slave's registered reset
are both asserted in one ``clk`` cycle, the active settings return to
their defaults too.
Both pins held low together for two ``clk`` cycles are enough.
The AXI reset reaches the core only through the AXI slave's register,
because the pin's 1.03 ns budget leaves no time for a path into the
``clk`` domain.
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
In the bank, row ``i`` lives in two 128x64 macros (sub-banks), numbered
``2i`` and ``2i + 1``.
Bit 7 of the index selects the sub-bank and bits 6:0 the word.

Count-min counters
------------------

A counter word is 64 bits: the epoch in bit 63, a 23-bit packet count in
62:40 and a 40-bit byte count in 39:0.
A word whose epoch differs from the current epoch reads as zero.
An update adds its packets and bytes with saturation at the field's
maximum and writes the word back with the current epoch.
A record adds one packet and its length.
A record of length zero is legal and adds one packet and no bytes.
Packet counts are kept for the scrubber's epoch rule and for saturation,
but no port shows them.
When both lanes update one counter in one cycle, the bank adds both records
in one update and both lanes see the total.

The estimate of a record is the minimum of the four byte counts that its
own updates produced.

An update writes the word back with the epoch under which it read it, so
an update in flight across an epoch flip can never carry an old count into
the new interval.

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
Each egress lane has a queue of two words, the egress register and one
word behind it.
The request is taken at the edge at which the record enters this queue.
That is the edge that loads the egress register, unless the record waited
behind a word held there.
Each bank has one insert register in the hub.
If at that edge the register is busy, or the interval is ending (from the
cycle in which the ingress stops until the epoch flips), the insert is
dropped and the record carries ``insert_dropped``.
If both lanes take requests for one bank's free register at one edge,
lane 0 wins and lane 1's record is dropped.
A group that was inserted and never hit drains with SUM and COUNT of zero.
A record always leaves, whether its insert was passed on or not.
A record whose request is taken from the stop of its own interval on
carries ``insert_dropped``, also after the flip, because its home bank and
set came from that interval's seed.
A record that entered the queue before the stop can carry ``insert`` and
leave after the flip.
An insert register is busy from the edge that takes a request until the
edge that launches its insert.
It launches at the next edge, or four edges after the previous launch into
its bank, whichever is later, so a second insert into one bank never reads
a set before the first has written it.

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
Lane 0 has priority at the first clash after a core reset.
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
The credits also count the lane's records between the ingress register
and dispatch, at most four, so a dispatch stall can hold ``inL_ready`` low
for a cycle while the delay line has free entries.

Each egress lane sends its entries in the order they were written.
An absorbed entry is freed without leaving.

Interval end
------------

The interval timer counts ``clk`` cycles from the end of the previous
interval (or from the end of the initialization sweep).
The first interval after a core reset is number 0, so the first marker
carries 0.
When it reaches the active interval length, and both markers of the
previous interval end have left, the hub runs these steps.

1. Ingress stops: ``in0_ready`` and ``in1_ready`` fall.
2. The hub waits until the hash stages, the skid FIFOs, the bank pipelines
   and the insert registers are idle.
   Records may still wait in the delay lines for their egress lanes.
3. The drain reads every key word of every bank (512 words, two slots
   each), sends each valid slot with its SUM and COUNT into the delay line
   of an egress lane that has room, and clears the word, its SUM and its
   COUNT.
   A drained slot takes any egress lane, so a blocked lane never holds
   up the other.
   Successive drain operations alternate between the two key macros of a
   bank, and each clears its key word one cycle after reading it.
4. The hub waits until every bank reports ``rsp_swept``.
   The scrubbers use the cycles of the drain, so this wait is normally
   over before the drain ends.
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
and marker), which the timer does not count, so the sustained rate at the
minimum interval is about 6 % below the rate between interval ends.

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
The default interval is the minimum, so that after power-on the first
interval end, at which the programmed settings take effect, comes after
8,192 cycles.

=========== =============================================== ===================================
Setting     Default                                         Notes
=========== =============================================== ===================================
threshold   ``0x00_0010_0000``                              bytes, compared with the estimate
interval    ``0x0000_2000``                                 cycles of ``clk``, at least 8,192
seed        ``0x03707344_13198A2E_85A308D3_243F6A88``       ``{SEED3, SEED2, SEED1, SEED0}``
=========== =============================================== ===================================

Pipeline and latency
--------------------

Cycle 0 is the edge that loads the ingress register.

===== ======= =======================================================
Cycle Place   Step
===== ======= =======================================================
0     hub     ingress register
1-2   hub     hash, two stages; delay-line entry allocated and the
              write registered (the memories take it at cycle 3)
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

The delay line's write port is fed from registers: the entry that a
record, a drained slot or an interval marker takes is chosen in one cycle,
and the memories and the result store take the write at the next edge.
The egress sees an entry only from then. The register gives the write
mux and the wire to the memories a cycle of their own, since in run pag-10
the path from the drain's lane select to the memories' write data missed
setup by 104 ps at SS. It lies outside the path of a record through the
banks, so the latency below is unchanged.
The latency from the ingress register to the egress register of an
uncontended record is measured by the testbench and must be at most 18
cycles.

Latency
-------

The pipeline table gives 11 cycles from the ingress register to the
egress register for an uncontended record.
The RTL takes 12, against the bound of 18, because dispatch compares the
two lanes from the skid FIFOs' head registers rather than from a bypass,
which keeps the 96-bit key compares within a cycle.
The testbench measures 12 on every bank, and the netlists give 12 register
stages through each bank.
That leaves six cycles for register stages that timing may need.
A stage inside ``pag_bank`` is the same in every bank.
A stage on the wires between the hub and the banks must be added for all
four banks, the south ones too, so that the four estimates of a record
still arrive in one cycle.

Dispatch stalls, egress backpressure and interval ends delay the records
that meet them and are not part of the bound, so an uncontended record is
one that meets none of them.
The round-trip count through each bank is reported from the routed
netlists.

Even at 18 cycles a lane at full rate has at most 16 records between the
delay-line allocation (cycle 2) and the egress register, half of its 32 entries,
so the delay line never limits the rate.

Throughput
----------

The workload rate is measured with uniform random keys on both lanes, both
ingress lanes always valid and both egress lanes always ready.
In every cycle the dispatch stage compares the heads of the two skid FIFOs.
If they clash, one record leaves and the other waits, and otherwise both
leave.
The record that waited meets a fresh record of the other lane in the next
cycle, so every cycle is an independent draw, and the rate is 2 minus the
probability of a stall.

A count-min stall needs equal rotations, with probability 1/4.
With different rotations the two lanes send different rows to every bank,
and different rows live in different macros.
It also needs the same sub-bank with a different counter in at least one
of the four rows.
For one row that is 1/2 x 127/128 = 127/256, so at least one of four rows
clashes with probability 1 - (129/256)^4 = 0.936.
This is a little below 15/16 because equal counters merge instead of
stalling.
The count-min stall rate is therefore 0.234.

An exact stall needs the same home bank (1/4) and the same key macro, which
has probability 1/2 at 1 or 2 ways and 1 at 4 ways, because a 4-way lookup
reads both key macros.
Two random keys are practically never equal, so the lookup merge does not
help.
The hash bits behind the two kinds of stall are distinct, so a stall occurs
with probability 1 - (1 - 0.234)(1 - p), where ``p`` is the exact stall
rate.

============== ============= ============ ============= ================== ======================
``EXACT_WAYS`` Count-min     Exact        Stalls per    Records per cycle  At 8,192 cycles with
               stalls        stalls       cycle         between interval   a full drain every
                                                        ends               interval
============== ============= ============ ============= ================== ======================
1              0.234         0.125        0.330         1.67               1.56
2              0.234         0.125        0.330         1.67               1.56
4              0.234         0.250        0.425         1.57               1.47
============== ============= ============ ============= ================== ======================

The scrubber uses only cycles in which no lane reads its macro, so it costs
no records.
Inserts are left out of the table.
An insert holds its key macro for two dispatch cycles and each bank has at
most one pending, and once every set is full no more are asked for.

An interval end stops the ingress.
With every slot valid, the drain sends 1,024 slots through two egress lanes
at one word per lane and cycle, which takes 512 cycles.
That rate needs the banks to be drained side by side, because one bank
gives only two slots every two cycles.
The drain takes 512 cycles at every interval end, with an empty table too,
because it issues one key-word operation per cycle and reserves room for
both halves of each word.
The flush of the hash stages, the skid FIFOs and the bank pipelines and the
markers add about 20 cycles, which gives the stop of about 530 cycles
stated under Interval end.
At the minimum interval of 8,192 cycles that is about 6 %, which brings
1.67 down to 1.56 and 1.57 down to 1.47.
The rate stays at 1.5 or above with a full drain every interval for
intervals of at least about 5,200 cycles at 1 or 2 ways and about 11,200
cycles at 4 ways.

``EXACT_WAYS`` is chosen by cell count among the values whose measured
workload rate stays at 1.5 records per cycle or above.
The figures above only predict which values qualify, and the choice rests
on the measured rate.
The first synthesis of ``pag_bank`` with the project's flow (commit
``871eed5``) gave these counts.

============== ========================= =========================
``EXACT_WAYS`` Cells after synthesis     Records per cycle
============== ========================= =========================
1              14,780                    1.67 predicted
2              14,515                    1.67 predicted
4              14,310                    1.57 predicted
============== ========================= =========================

Fewer ways need wider sets of one way, but a narrower set index and a
simpler free-way choice, so the counts differ by less than 4 %.
All three are under the planned 20,000 cells, and 1 way comes nearest, so
``EXACT_WAYS`` is 1.
The testbench's workload run measures the rate at that value (see the
README's table of targets).

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop.
``scan_en`` selects shift in ``scan_shift`` mode and is the test enable of
every clock gate, so every gated flop shifts.
Register groups that share one enable are clocked through the clock-gate
wrapper ``pag_clock_gate`` around ``ICGx1_ASAP7_75t_R``.
The ingress register loads on every edge at which its lane's
``inL_ready`` is high, whether or not ``inL_valid`` is, so that its gate's
enable comes from a register, and a record that was not taken goes no
further than that register.
Enabled from ``inL_valid``, the gate had the pin's 533 ps less its own
63 ps setup and its clock's lead on the registers behind it, and it missed
setup by 123 ps after the top's clock tree.
The skid FIFOs follow the same rule.
A lane's pop is decoded from its head record by the dispatch compare,
late in the cycle, so no gate's enable waits for it: each push writes the
spare entry at the write pointer whether or not the record goes straight
to the head (the entry is then free and the pointer stays), and the head
register's gate is open whenever the FIFO holds a head or takes a record,
with the load as a select on the head's data.
Enabled from the pop, the spare entries' and the head's gates missed setup
by up to 20.2 ps at sign-off in run ``pag-13`` and by 81.9 ps at global
route in trial ``pag-14``.
The scan ports stand in the RTL with outputs tied low until the chains
are stitched.

Chains are stitched after placement, by place.
A bank has two chains of 1,489 flops on ``scan_in[1:0]`` and
``scan_out[1:0]``, each running west from the pins and back.
The block has ten.

============= =============================================================
Chain         Flops
============= =============================================================
0 to 7        chain ``k mod 2`` of bank ``k / 2``, from the block's scan
              input straight to the bank's pin, and from the bank's scan
              output through a flop of the top's own beside the block's
              scan output, 1,490 flops
8             the top's ``clk`` registers, 7,113 flops
9             the top's ``s_axi_aclk`` registers, 287 flops
============= =============================================================

The flop at the end of a bank's chain keeps the block's scan output
timed within the top, since in functional mode the locked limits give
that port 380 ps outside and a bank's far chain end lies across the die.
Its data input is tied low.
A bank's scan input is wired from the block's port as in the RTL, so that
the sign-off checks of RTL against netlist see the same bank inputs; a
flop there too (run ``pag-09``) made the eight bank pins differ from the
RTL.
In func mode the setup check from ``scan_in`` to those pins is false:
``scan_en`` is low, every scan flop in the bank takes its functional
input, and the bank's own sign-off proves its netlist equal to its RTL,
which leaves ``scan_in`` unread, with ``scan_en`` at 0.
Hold stays checked there, and ``scan_shift`` times the whole chain.
Each clock has chains of its own, so no chain needs a lockup latch.
The top's chains follow the clock gates: the flops of one gated clock are
consecutive, because hold repair between flops of different gated
subtrees needed thousands of buffers (run ``pag-05``).
Every scan flop has only an inverted output, so each chain inverts at
every stage.

Floorplan
---------

The block is a 2:1 rectangle with a hub strip along its south edge and the
four banks in two rows north of it.
Every wide pin of the block is on the south edge.

Partition outline
~~~~~~~~~~~~~~~~~

The macros of a bank cover 5,921 um2: ten 128x64 macros of
8.36 x 33.60 um and two 64x256 macros of 33.25 x 46.80 um.
Its routed cells and taps are expected to cover about 4,150 um2, which is
about 3,200 um2 from synthesis plus scan, hold buffers at the macro inputs
and repair.
At 52 % utilization the bank needs (5,921 + 4,150) / 0.52 = 19,370 um2.

The die must be 2:1 with two banks and a 12 um channel across it, and two
banks, a 12 um channel and the 26 um hub strip up it.
A partition of width ``W`` and height ``H`` therefore needs
2W + 12 = 2 (2H + 12 + 26), that is W = 2H + 32.
Together with W x H = 19,370 um2 this gives H = 90.7 um and W = 213.5 um,
rounded to an outline of 213 x 91 um (52.0 %).

The first placed runs of the bank reached only 43.5 % on that outline,
because its cells came to 2,300 um2 where 3,200 were planned.
The outline was then cut to 204.024 x 83.04 um (a core of 16,602 um2), on
which the bank routed at 52.5 % (runs ``pag_bank-02`` and ``pag_bank-09``
in the run records).
The top's global route then showed that the hub strip which that shape
leaves, 32.13 um, carries too few horizontal tracks for the nets that
cross the die's centre line, and that a strip of about 56 um routes (run
``pag-04``).
The outline became 220.008 x 78.18 um, with a core of 16,847 um2,
1.5 % more than before, for the same cells at about 52 %; the bank routed
at 52.45 % there (run ``pag_bank-10``).
Three more rows give the final outline, 220.008 x 78.99 um with a core of
17,023 um2, on which the bank routed at 51.50 % (run ``pag_bank-15``);
on those cells the outline three rows shorter would read 52.04 %.
Its width is an odd multiple of half an M5 pitch, so that a mirrored copy
keeps its M5 pins on track, and its core is a whole number of rows.

Die and placement
~~~~~~~~~~~~~~~~~

The die is computed from the bank's outline.
Two banks and a vertical channel of at most 12 um need 452 um on a
0.432 um grid, and the die is 453.72 x 226.86 um (2:1), which leaves
0.864 um at the west and east edges.
Up the die, two banks and the 12 um horizontal channel take 169.98 um,
the north banks end 0.72 um below the die's top edge, and the hub strip
takes the remaining 56.16 um.
The die area is 102,931 um2.
Banks are mirrored but never rotated.

============ ========= ============= ===================================
Instance     Place     Orientation   Lower-left corner of the outline
============ ========= ============= ===================================
``u_bank0``  SW        R0            (0.864, 56.16) um
``u_bank1``  SE        MY            (232.848, 56.16) um
``u_bank2``  NW        R0            (0.864, 147.15) um
``u_bank3``  NE        MY            (232.848, 147.15) um
============ ========= ============= ===================================

The vertical channel is 11.976 um wide and the horizontal one 12.0 um.
Channels are at most 12 um wide, for die cost.

The hub strip fills the die from y = 0 to 56.16 um (57.78 um with the
earlier outline, on which the top's runs up to ``pag-13`` were built).
Lane 0 logic and its four delay-line macros sit in the west half, lane 1 in
the east half, dispatch and the collection of the bank responses at the
centre, and the AXI registers at the west end.
The delay-line macros start 110 um from each end of the strip, since their
read data feeds the insert logic at the centre and their write data comes
from the drain there: at 40 um, both paths crossed 200 um and more, and
setup at global route was 118 ps worse (run ``pag-10``).
The strip holds 817 um2 of delay-line macros and, at the first placement,
5,042 um2 of cells (about 29,000 cells, against 17,000 planned).
About 1,700 nets cross the die's vertical centre line in the strip, which
sets its height (run ``pag-04``).

The partitions route only up to M6, so the buses of the north banks cross
the south banks on M7 and drop to the north banks' pins in the horizontal
channel.
In run ``pag-16``, 72,907 um of the top's 89,147 um of M7 signal wiring
lay over the south banks (35,861 um over ``u_bank0`` and 37,046 um over
``u_bank1``), none over the north banks and 16,239 um elsewhere, as
``scripts/wire_over_blocks.py`` measures it on the routed DEF. That run's
route picture drew M2 to M6 only, so it showed none of this; the pictures
now draw M7 as well.
Their repeaters stand only in the channels and the hub.
Their wires are about 100 um longer than those of the south banks.

Partition pins
~~~~~~~~~~~~~~

All 671 signal pins of ``pag_bank`` (417 request inputs, 247 response
outputs, and ``clk``, ``rst_n``, ``scan_en`` and four scan pins) are on
the south edge of the outline, on M5.
At two M5 tracks (0.096 um) apiece they take about 64 um of the 220 um
edge.
They are placed in the east half of the outline, which faces the die's
vertical centre line in the R0 banks, and the MY banks mirror them to face
it too.

Partition macros
~~~~~~~~~~~~~~~~

The macros form one row along the north edge of the outline and are never
rotated.
Every macro has all its pins on its west edge, on M4, so the macros stand
in pairs, the west macro in MY and the east one in R0, with their pin edges
facing each other across a shared channel.
The channels hold the macros' hold buffers and run south to the logic.
The two sub-banks of each count-min row form one pair, and the two SUM and
COUNT macros form the fifth.

===================================== ======= ==================
Group                                 Count   Width along the
                                              edge (um)
===================================== ======= ==================
64x256 pair, 33.25 + 11 + 33.25       1       77.50
128x64 pair, 8.36 + 7 + 8.36          5       118.60
macros and pin channels                       196.10
left for gaps between pairs and ends          23.91
===================================== ======= ==================

The 11 um channel serves about 520 pins on each 46.8 um macro edge, and
each 7 um channel 212 pins on each 33.6 um edge.
The row reaches 46.8 um down at the 64x256 pair and 33.6 um elsewhere,
which leaves at least 30 um of the 78.99 um height for logic and the
partition pins.

Block pins
~~~~~~~~~~

=========================== ======================================================= =======
Edge                        Pins, in order                                          Layer
=========================== ======================================================= =======
South, west to east         lane 0 ingress, lane 0 egress, ``clk``, ``rst_n``,      M5
                            lane 1 ingress, lane 1 egress
West, south to north        ``s_axi_aclk``, ``s_axi_aresetn``, the other            M4
                            ``s_axi_`` ports in the order of the port table,
                            ``scan_en``, ``scan_in``, ``scan_out``
=========================== ======================================================= =======

Each lane group is its valid pin, its ready pin and then its data bits,
bit 0 westmost (``in0_valid``, ``in0_ready``, ``in0_data[0]`` to
``in0_data[159]``), and the buses on the west edge run bit 0 southmost.
The 682 south pins are spread evenly along the 453.7 um edge, 0.624 um
apart, so lane 0 fills the west half and lane 1 the east half.
The 121 west pins stand beside the hub strip, since no top-level wire can
cross a bank on a horizontal layer.
At four M4 tracks (0.192 um) apiece they take 23.2 um of the 56.16 um.

Layers
~~~~~~

============ ============ ==========================================================
Level        Signals      Power
============ ============ ==========================================================
``pag_bank`` M1 to M6     rails and straps up to M6, supply pins on M6
``pag``      M1 to M7     the hub's rails, M5 straps every 2.7 um and M6 every
                          5.4 um, M7 pairs every 5.395 um over the die, M8 every
                          7.2 um and M9 every 10.545 um, with an M7 pair and an
                          M9 pair centred on each partition's centre line, pins
                          on M9, via stacks through M7 to the partitions' M6
                          supply pins, and M5 straps every 1.08 um over each
                          delay-line macro
============ ============ ==========================================================

No top-level strap runs on M1 to M6 over a partition.
With the hub's M5 every 5.4 um and M7 every 10.8 um, the drop reached
5.3 % at the delay-line macros (run ``pag-09``); the denser straps cost
about 80 ps of setup at global route (run ``pag-10``).
Sign-off draws each partition's power at its centre line, on each of its
M6 supply straps. With M8 and M9 every 21.6 um those nodes read 6.06 % on
VDD (run ``pag-10``); the denser M8 and M9 and the M7 pair over the centre
line brought a trial on that layout to 1.81 %, and run ``pag-11`` read
2.05 % on VSS at the west partitions, whose nodes lay further from their
M7 and M9 straps than the east ones'. With the M7 and M9 pitches each
dividing the distance between the west and east centre lines and both
pairs centred on every centre line, run ``pag-13`` read 1.74 % and
1.70 %. The row just under each
partition's halo holds no cells, since the hub's M5 straps stop short of
it under the partition's pins.

Budgets
-------

Corners
~~~~~~~

======= ===================================== ============
Check   Corner                                Uncertainty
======= ===================================== ============
setup   SS, 0.63 V, 100 C, 5 % OCV            28 ps
hold    SS and FF                             8 ps
======= ===================================== ============

Block ports
~~~~~~~~~~~

============================================== ============ ======================== ==============
Ports                                          Mode         Input and output delay   Clock
============================================== ============ ======================== ==============
``in0_*``, ``in1_*``, ``out0_*``, ``out1_*``   func         380 ps                   ``clk``
``s_axi_*``                                    func         1.03 ns                  ``clk_axi``
``rst_n``, ``scan_*``                          func         380 ps                   ``clk``
every port                                     scan_shift   3 ns                     10 ns clocks
============================================== ============ ======================== ==============

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF.
An ingress pin therefore has 941 - 380 - 28 = 533 ps to reach its first
register, and an AXI input 1,882 - 1,030 - 28 = 824 ps.

Partition ports
~~~~~~~~~~~~~~~

One abstract of ``pag_bank`` serves all four placements, so its port
budgets must hold in the worst of them.
Mirroring keeps the pins at the same distance from the vertical channel,
so an MY bank sees the wires of the R0 bank beside it.
The north banks set the budgets, since their wires are about 100 um longer
and take about 310 ps of the 941 ps cycle from the hub to the bank.
Both budgets count from the clock edge at the registers on each side,
because the top's tree balances the hub's launch and capture registers
with the registers inside the banks.

================================================ ========== ==========
Part of the cycle outside the partition          ``req_``   ``rsp_``
================================================ ========== ==========
hub launch register, clock to output at SS       100 ps
wire and repeaters between hub and north bank    310 ps     310 ps
hub capture register, setup at SS                           40 ps
OCV, 5 % of the path                             20 ps      20 ps
clock arrival difference, hub and bank           40 ps      40 ps
margin                                           50 ps      110 ps
budget                                           520 ps     520 ps
================================================ ========== ==========

Every ``req_`` input has an input delay of 520 ps and every ``rsp_``
output an output delay of 520 ps.
That leaves the partition 941 - 520 - 28 = 393 ps for a port register next
to its pin, which needs about 150 ps.
The south banks meet the same budgets with room to spare.
``rst_n``, ``scan_in`` and ``scan_out`` take 520 ps in func mode as well,
and every port but ``scan_en`` 3 ns in ``scan_shift``.
``scan_en`` has no budget, since each mode holds it constant (0 in func,
1 in ``scan_shift``).
The partition budgets file (``constraints/pag_bank_budgets.csv``) lists
every port's figures in both modes.
For hold the minimum input delay is 35 ps (a launch register's clock to
output at FF, with no wire) and the minimum output delay is 0 ps.
These budgets are to be confirmed by the placed runs of the block.

Macros
~~~~~~

The macro models give a read clock-to-output of 218 ps from a Liberty file
with a typical corner only.
The flow derates it by 10 % to 240 ps at every corner, and every figure
that rests on it is an estimate.
The cycle-6 path then has 941 - 240 - 28 - 40 = 633 ps for the epoch
check, the forward select, the 40-bit add and the saturation.

Power, cells and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static IR drop limit of 3 % per rail is shared out as 1.0 % inside
the partition and 2.0 % at the top, because the drops add.

============================= ============== ======================
Macro                         Power          Count
============================= ============== ======================
``fakeregfile_128x64``        2.0 mW         10 per bank
``fakeram7_64x256``           2.5 mW         2 per bank
``fakeregfile_32x46``         0.8 mW         8 in the hub
============================= ============== ======================

That is 25 mW of macros per bank and 106.4 mW in the block.

At most 35 % of the cells at each level are SLVT.
The cell ceilings are 40,000 per partition and 34,000 at the top, twice the
estimates of 20,000 and 17,000.

Measured sizes
~~~~~~~~~~~~~~

The counts below are from the clean build (runs ``pag_bank-17`` and
``pag-18``, the stages of commit ``9463af9``; the released top, run
``pag-19``, resizes one inverter of ``pag-18`` and adds no cell), by
``scripts/cells_by_unit.py`` on
each level's synthesized netlist (``synth.v``), placed netlist
(``placed.v``, before the clock tree) and routed netlist (``final.v``).
Cells exclude taps and fill, which are counted apart, and the memories
and, at the top, the four bank instances.

======================================= ========= =========== ============
Partition unit (``pag_bank``)           Cells     Registers   Area um2
======================================= ========= =========== ============
reset and initialization sweep          47        10          6.0
request registers                       558       417         129.9
count-min update units                  6,226     1,307       889.3
scrubber                                259       66          38.9
count-min response                      1,188     92          125.2
exact table                             4,887     754         594.2
SUM and COUNT update units              1,518     332         217.4
logic shared by several units           85        0           7.7
total after synthesis                   14,768    2,978       2,008.6
======================================= ========= =========== ============

======================================= ========= =========== ============
Top unit (``pag``)                      Cells     Registers   Area um2
======================================= ========= =========== ============
core reset register                     45        1           3.5
ingress                                 2,128     992         354.1
hash                                    4,893     280         639.0
skid FIFOs                              5,518     1,626       796.0
dispatch                                62        25          10.1
launch registers                        3,208     1,253       493.5
tracking                                302       146         51.1
capture registers                       1,273     988         303.1
minimum, decision and result stores     2,004     320         278.4
delay line                              3,404     400         390.1
egress                                  2,509     728         359.3
insert                                  1,762     420         222.3
drain                                   58        13          7.7
interval sequencer                      531       107         70.9
active settings                         641       202         104.4
AXI registers                           1,430     287         190.1
logic shared by several units           401       0           49.2
total after synthesis                   30,169    7,788       4,322.8
======================================= ========= =========== ============

The partition's 14,768 cells are under its estimate of 20,000, with one
exact-table way (see Throughput above).
The top's 30,169 cells are 1.77 times its estimate of 17,000, and under
its ceiling of 34,000. No unit was cut or padded to meet either figure.
The top exceeds its estimate for these reasons:

- Registers. The top has 7,788 flip-flops, because each 160-bit record is
  registered at ingress, in the skid FIFOs, at launch, at capture and at
  egress, on both lanes. The kit's scan flip-flop (``SDFHx1``) has only an
  inverted output, so most registers also take an inverter or buffer
  after them: 5,808 such cells at the top. Registers and their output
  cells alone are 13,596 cells, 80 % of the estimate.
- Skid FIFOs (5,518 cells, 1,626 registers): the FIFO entries hold whole
  records with their hash results, and each entry's write and read
  selects are logic across all its bits.
- Hash (4,893 cells, about 2,450 a lane against about 2,000 planned):
  three rounds of 24 S-boxes and the mixing function ``M`` over 96 bits,
  as logic, on each lane.
- Launch and capture registers (3,208 and 1,273 cells): the requests to
  four banks and their responses, each a wide bus a lane.
- Delay line (3,404 cells): the write and read selects of 32 entries and
  the result flops beside them, besides the eight memories.

The partition's units all fit its estimate; the count-min update units
(6,226 cells) and the exact table (4,887) are the largest, with 1,307 and
754 registers.

=========================== ================= ================= ===================
Level                       After synthesis   Placed            Routed
=========================== ================= ================= ===================
partition, each             14,768            15,357            17,735, of which
                                                                1,537 hold buffers
top                         30,169            35,084            42,187, of which
                                                                4,641 hold buffers
block: 4 partitions + top   89,241            96,512            113,127, of which
                                                                10,789 hold buffers
=========================== ================= ================= ===================

The routed counts are those of each level's final netlist, after the
top's local patch.
The hold buffers are 9.5 % of the routed block. At the top, 1,720 count
with the ingress unit, which takes the lane inputs (minimum input delay
0 ps; after the clock tree, 1,348 of the top's 2,268 hold buffers stood
on its ports, by ``flow/lib/hold_report.tcl``), and 1,359 with the
capture registers, which take the banks' responses.

Taps come on top of these counts: 2,830 in each partition and 4,818 at
the top (16,138 in the block).
The block's estimate of about 97,000 placed cells compares with the
96,512 placed here, before the clock tree and hold repair.

Clock skew between the two clock pins
-------------------------------------

The block balances each clock tree from its own pin, so any skew between
the ``clk`` and ``s_axi_aclk`` pins reaches the registers unchanged.
The chip must keep that skew within 20 ps in either direction.
The 20 ps is added to the uncertainty of every path between the two
clocks, in both directions and in both modes, which gives 48 ps for setup
and 28 ps for hold.
Paths within one clock keep 28 ps and 8 ps.
