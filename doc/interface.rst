Polybasite-PAG interface
========================

This page gives every port and register of the block and of the bank
partition, with their timing.
The function behind them is in the specification.

Block ports
-----------

=================== ===== ======= ============ ==================================================
Port                Dir   Width   Clock        Description
=================== ===== ======= ============ ==================================================
``clk``             in    1                    core clock, 941 ps
``rst_n``           in    1       ``clk``      core reset, synchronous, active low
``in0_valid``       in    1       ``clk``      lane 0 record valid
``in0_ready``       out   1       ``clk``      lane 0 can accept, registered
``in0_data``        in    160     ``clk``      lane 0 record
``in1_valid``       in    1       ``clk``      lane 1 record valid
``in1_ready``       out   1       ``clk``      lane 1 can accept, registered
``in1_data``        in    160     ``clk``      lane 1 record
``out0_valid``      out   1       ``clk``      lane 0 egress word valid, registered
``out0_ready``      in    1       ``clk``      lane 0 receiver can take a word
``out0_data``       out   176     ``clk``      lane 0 egress word, registered
``out1_valid``      out   1       ``clk``      lane 1 egress word valid, registered
``out1_ready``      in    1       ``clk``      lane 1 receiver can take a word
``out1_data``       out   176     ``clk``      lane 1 egress word, registered
``s_axi_aclk``      in    1                    AXI4-Lite clock, 1,882 ps, in phase with ``clk``
``s_axi_aresetn``   in    1       ``clk_axi``  AXI reset, synchronous, active low
``s_axi_awvalid``   in    1       ``clk_axi``  write address valid
``s_axi_awready``   out   1       ``clk_axi``  write address ready
``s_axi_awaddr``    in    8       ``clk_axi``  write byte address
``s_axi_wvalid``    in    1       ``clk_axi``  write data valid
``s_axi_wready``    out   1       ``clk_axi``  write data ready
``s_axi_wdata``     in    32      ``clk_axi``  write data
``s_axi_wstrb``     in    4       ``clk_axi``  write byte strobes
``s_axi_bvalid``    out   1       ``clk_axi``  write response valid
``s_axi_bready``    in    1       ``clk_axi``  write response ready
``s_axi_bresp``     out   2       ``clk_axi``  always OKAY
``s_axi_arvalid``   in    1       ``clk_axi``  read address valid
``s_axi_arready``   out   1       ``clk_axi``  read address ready
``s_axi_araddr``    in    8       ``clk_axi``  read byte address
``s_axi_rvalid``    out   1       ``clk_axi``  read data valid
``s_axi_rready``    in    1       ``clk_axi``  read data ready
``s_axi_rdata``     out   32      ``clk_axi``  read data
``s_axi_rresp``     out   2       ``clk_axi``  always OKAY
``scan_en``         in    1                    scan shift enable, clock-gate test enable
``scan_in``         in    10      ``clk``      chains 0 to 7 through the banks (two each,
                                               bank 0 first), 8 for the hub's ``clk``
                                               flops, 9 for its ``clk_axi`` flops
``scan_out``        out   10      ``clk``      chain outputs, tied low until stitching
=================== ===== ======= ============ ==================================================

Both lanes use valid/ready handshakes: a word moves on a rising edge of
``clk`` at which valid and ready are both high.
A sender must not withdraw valid or change data until the word has moved.
The block never withdraws ``outL_valid`` once raised, except by a core reset.

Registers
---------

All registers are 32 bits wide, at byte addresses in the AXI4-Lite space.
Address bits 1:0 are ignored.
Unmapped addresses read zero and ignore writes.
Writes honour ``s_axi_wstrb``.
Both responses are always OKAY.

======= =============== ====== ================================================================
Offset  Name            Access Description
======= =============== ====== ================================================================
0x00    ``ID``          RO     ``0x50414701``
0x04    ``CONTROL``     RW     bit 0 ``APPLY``: write 1 to request an apply at the next epoch
                               flip; reads 1 while the apply is pending. Writing 0 does nothing
0x08    ``THRESH_LO``   RW     threshold bits 31:0
0x0C    ``THRESH_HI``   RW     threshold bits 39:32 in bits 7:0; bits 31:8 read 0 and ignore
                               writes
0x10    ``INTERVAL``    RW     interval length in ``clk`` cycles; below 8,192 acts as 8,192
0x14    ``SEED0``       RW     seed bits 31:0
0x18    ``SEED1``       RW     seed bits 63:32
0x1C    ``SEED2``       RW     seed bits 95:64
0x20    ``SEED3``       RW     seed bits 127:96
0x24    ``STATUS``      RO     bit 0 epoch; bit 1 ingress open (out of reset, swept, not at an
                               interval end); bit 2 interval end in progress. Bit 2 rises when
                               the ingress stops. It falls at the edge at which the epoch
                               flips, when bit 1 rises again. Bit 1 stays high while a lane
                               waits for room for its marker
0x28    ``INTERVALS``   RO     interval number, the count of epoch flips since the core reset
======= =============== ====== ================================================================

Registers 0x08 to 0x20 are shadows.
A write to any of them cancels a pending apply.
Their defaults are in the specification.

Bank partition ports
--------------------

Every ``req_`` input and every ``rsp_`` output is registered at the
partition boundary.
The hub's launch registers drive the ``req_`` inputs and its capture
registers take the ``rsp_`` outputs, so the wire between them has a whole
cycle.
Lane ``L`` below is 0 or 1.
If the hub's launch registers are loaded at edge ``D``, the bank's request
registers are loaded at ``D + 1`` and its response registers at ``D + 4``.

======================= ===== ===== ==========================================================
Port                    Dir   Width Description
======================= ===== ===== ==========================================================
``clk``                 in    1     core clock
``rst_n``               in    1     core reset from the hub's reset register
``scan_en``             in    1     scan shift enable
``scan_in``             in    2     scan chain inputs
``scan_out``            out   2     scan chain outputs, tied low until stitching
``req_epoch``           in    1     current epoch; changes only while the bank is idle
``req_cmL_valid``       in    1     count-min update from lane L
``req_cmL_row``         in    2     row of the update in this bank
``req_cmL_index``       in    8     bit 7 sub-bank, bits 6:0 word
``req_cmL_bytes``       in    17    bytes to add (a merged update carries both lengths)
``req_cmL_packets``     in    2     packets to add (2 for a merged update)
``req_cm1_merged``      in    1     lane 1's update is inside lane 0's; ``req_cm1_valid`` is low
``req_exL_valid``       in    1     exact lookup from lane L
``req_exL_key``         in    96    key
``req_exL_set``         in    8     set, in bits ``SET_BITS-1:0``
``req_exL_bytes``       in    17    bytes to add to SUM on a hit
``req_exL_packets``     in    2     count to add to COUNT on a hit
``req_ex1_merged``      in    1     lane 1's lookup is inside lane 0's; ``req_ex1_valid`` is low
``req_tb_op``           in    2     table operation: 0 none, 1 insert, 2 drain
``req_tb_key``          in    96    insert: key
``req_tb_set``          in    8     insert: set; drain: key macro in bit 6, word in 5:0
``rsp_cmL_bytes``       out   40    byte count after the update (lane 1 merged: lane 0's)
``rsp_exL_answer``      out   2     0 absent, 1 hit, 2 set full (lane 1 merged: lane 0's)
``rsp_dr_valid``        out   1     the drained slot is valid
``rsp_dr_key``          out   96    drained slot key
``rsp_dr_sum``          out   40    drained slot SUM
``rsp_dr_count``        out   24    drained slot COUNT
``rsp_ready``           out   1     the initialization sweep has finished
``rsp_swept``           out   1     every count-min word was updated since the last epoch change.
                                    The initialization sweep counts as a sweep, so ``rsp_swept``
                                    is high after it until the next epoch change
======================= ===== ===== ==========================================================

``rsp_cmL_bytes`` and ``rsp_exL_answer`` belong to the request launched at
``D`` and are loaded at ``D + 4``; for a lane without a request they are
undefined, and the hub ignores them.
A drain operation launched at ``D`` reads the key word at ``D + 2``,
clears it at ``D + 3``, and returns half 0 of the word at
``D + 4`` and half 1 at ``D + 5``; ``rsp_dr_valid`` is the slot's valid bit
and is low in every other cycle.
The hub launches drain operations at most once every two cycles to a bank,
so the two halves of successive operations never meet.
An insert launched at ``D`` reads the key macro at ``D + 2`` and writes it
at ``D + 4``; a lookup launched at ``D`` reads it at ``D + 2``.
The hub launches at most one insert into a bank in any four cycles.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address
or resource.
``D`` is the edge that loads the hub's launch registers with the first of
them, as in the bank timing above.
A record is dispatched whole, so a clash in any of its four rows or in its
lookup stalls all its requests.

============================================ =============================================================
Requests                                     Outcome
============================================ =============================================================
one counter, both lanes, one cycle           One merged update adds both records (``req_cm1_merged``).
                                             Both lanes see the total, so both estimates include both
                                             records.
one counter, one cycle apart                 The later update forwards from the update unit's result
                                             register. This holds within a lane, across lanes and for
                                             scrub updates, because each macro has one update unit.
one counter, two cycles apart                The later update forwards from the write register. When
                                             updates one and two cycles earlier both hit the word, the
                                             nearer one is used. From three cycles apart the macro read
                                             returns the written word.
one sub-bank, different counters             The lane without priority stalls one cycle, and priority then
                                             alternates. If the two records share a counter in another
                                             row, the stall still applies and nothing merges.
one slot, hits one or two cycles apart       SUM and COUNT forward like a counter, from the result register
                                             and then the write register, so every hit adds.
one home bank and key macro, same key        One merged lookup (``req_ex1_merged``), and both records get
                                             its answer. On a hit SUM adds both lengths, COUNT adds 2 and
                                             both records are absorbed. Their count-min updates merge too,
                                             since equal keys hash alike.
one home bank and key macro, different keys  The lane without priority stalls one cycle. At 4 ways every
                                             lookup reads both key macros, so any two lookups with one home
                                             bank meet here.
insert and a lookup of the same set          The insert reads the set at ``D + 2`` and writes it at
                                             ``D + 4``. A lookup that would be dispatched at ``D`` or
                                             ``D + 2`` stalls. A lookup dispatched at ``D + 1`` reads the
                                             set before the write and answers without the new key. From
                                             ``D + 3`` on, lookups see the key.
insert, lookup of another set in its macro   The lookup stalls at ``D`` and ``D + 2`` as above, because the
                                             key macro has one port. Its answer is not affected.
two inserts for one bank                     An insert that is due while the bank's insert register is busy
                                             (from the edge that took the previous request to the edge that
                                             launches it) is dropped, and its record carries
                                             ``insert_dropped``. A register launches at the next edge, or at
                                             ``D + 4`` after the previous launch ``D``, so the next insert
                                             reads the set after the previous write.
insert of a key that is present              The bank drops it. This happens when two records of one group
                                             both missed and both passed an insert. Both records carry
                                             ``insert``, and the group holds one slot.
record in flight while its group is inserted Its lookup read the set before the insert wrote it, so it is
                                             forwarded with the answer it got and counted once, as a
                                             forwarded record. Only lookups that read the set after the
                                             write hit the new slot.
drain operations in one bank                 At most one every two cycles, so two halves never meet on the
                                             response ports. The clear of one key word must not meet the
                                             read of the next in a single-port key macro. This table
                                             assumes that successive operations alternate key macros
                                             (bit 6 of ``req_tb_set``).
drain and old records on one lane            Old records are in the delay line before the drain starts and
                                             a lane sends in write order, so on each lane every old record
                                             leaves before the drained slots on that lane. Between the two
                                             lanes the order is free.
drain and a blocked egress lane              A drained slot goes to any lane with room, so the drain and the
                                             other lane go on. If both lanes are blocked, the drain waits.
                                             The blocked lane writes its marker when it has room again, and
                                             only its ingress waits for that.
marker and records of the new interval       On each lane the marker follows the lane's old records and
                                             drained slots and precedes every record accepted after the
                                             flip. The words between two markers on a lane belong to the
                                             interval that the second of them ends.
interval end and an unsent marker            The next interval end waits until both markers of the previous
                                             one have left, so the two lanes are never more than one
                                             interval apart.
scrub update across an epoch change          The epoch changes only while the bank is idle. An update read
                                             under the old epoch is written back with the old epoch, so no
                                             count crosses into the new interval, and the new sweep counts
                                             only updates read under the new epoch.
shadow write and an interval end             The flip copies the shadows and tests the pending apply as they
                                             stand before its ``clk`` edge. A write completed at an earlier
                                             ``clk_axi`` edge has cancelled the apply, and nothing is
                                             copied. A write completed at the flip's edge or later is not
                                             copied and leaves no apply pending. ``CONTROL`` bit 0 reads 0
                                             in both cases.
``APPLY`` write and the core's applied pulse The write wins. The apply stays pending, and the next flip
                                             copies the shadows again.
shadow write with no byte strobes            It is a shadow write and cancels a pending apply, although no
                                             bit changes.
AXI read and write of one register           The read and write channels are independent and the order is
                                             free. The read returns the value from before or after the
                                             write.
read of ``STATUS`` or ``INTERVALS``, flip    The order is free. A read returns the value from before or
                                             after the flip, never a mix, because the clocks are
                                             synchronous. Two reads can straddle a flip, so ``STATUS``
                                             bit 0 and ``INTERVALS`` bit 0 read one after the other can
                                             differ.
core reset and an ingress or egress transfer ``inL_ready`` and ``outL_valid`` are low in every cycle after
                                             the first edge at which ``rst_n`` is sampled low, until the
                                             sweep after the reset ends. A record taken at that edge is
                                             lost with every other record in flight. An egress word that
                                             was offered and not taken is withdrawn, the only case in which
                                             ``outL_valid`` falls without a transfer.
core reset and AXI traffic                   The AXI slave runs on. The shadows and a pending apply are
                                             kept, and the apply is taken at the first flip after the
                                             reset. ``STATUS`` and ``INTERVALS`` read 0 while the core is
                                             in reset.
AXI reset and an AXI transfer                The slave holds ``awready``, ``wready``, ``arready``,
                                             ``bvalid`` and ``rvalid`` low, so no transfer takes place. A
                                             transfer that was accepted and not yet answered gets no
                                             response, and a write already taken is overwritten by the
                                             shadow defaults. The core counts on with its active settings.
both resets low together                     Everything that each reset does alone, and the active settings
                                             return to their defaults when both pins are low together at two
                                             consecutive ``clk`` edges. This is the power-on case. At one
                                             shared edge alone, they return to their defaults only if that
                                             edge is also an ``s_axi_aclk`` edge. Otherwise the two resets
                                             act as separate resets.
============================================ =============================================================
