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
The block never withdraws ``outL_valid`` once raised.

Registers
---------

All registers are 32 bits wide, at byte addresses in the AXI4-Lite space.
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
0x0C    ``THRESH_HI``   RW     threshold bits 39:32 in bits 7:0
0x10    ``INTERVAL``    RW     interval length in ``clk`` cycles; below 8,192 acts as 8,192
0x14    ``SEED0``       RW     seed bits 31:0
0x18    ``SEED1``       RW     seed bits 63:32
0x1C    ``SEED2``       RW     seed bits 95:64
0x20    ``SEED3``       RW     seed bits 127:96
0x24    ``STATUS``      RO     bit 0 epoch; bit 1 ingress open (out of reset, swept, not at an
                               interval end); bit 2 interval end in progress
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
``rsp_exL_answer``      out   2     0 absent with a free way, 1 hit, 2 set full
``rsp_dr_valid``        out   1     the drained slot is valid
``rsp_dr_key``          out   96    drained slot key
``rsp_dr_sum``          out   40    drained slot SUM
``rsp_dr_count``        out   24    drained slot COUNT
``rsp_ready``           out   1     the initialization sweep has finished
``rsp_swept``           out   1     every count-min word was updated since the last epoch change
======================= ===== ===== ==========================================================

``rsp_cmL_bytes`` and ``rsp_exL_answer`` belong to the request launched at
``D`` and are loaded at ``D + 4``; for a lane without a request they are
undefined, and the hub ignores them.
A drain operation launched at ``D`` returns half 0 of the word at
``D + 4`` and half 1 at ``D + 5``; ``rsp_dr_valid`` is the slot's valid bit
and is low in every other cycle.
The hub launches drain operations at most once every two cycles to a bank,
so the two halves of successive operations never meet.
An insert launched at ``D`` reads the key macro at ``D + 2`` and writes it
at ``D + 4``; a lookup launched at ``D`` reads it at ``D + 2``.
