Design review
=============

The plan of Polybasite-PAG, that is its function, clocking, floorplan and
budgets, was checked by working concrete cases through it.
Every row below is a fault shown by such a case, with its severity, its
fix and the testbench run or flow run that covers it.
R1 to R11 were found in the plan before design work, S1 to S3 in its
settings, interval and clock rules afterwards, and F1 onwards in the
specification as it now stands.
A fix marked open is not yet in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a clock divider inside the block that ``rst_n`` resets,
       ``clk_axi`` stops during a core reset. An AXI write caught by the
       reset never gets ``bvalid``, releasing both resets together leaves
       the AXI logic unreset, and an odd-length reset restarts the divider
       out of phase with the fabric, so the 1.03 ns budget fails.
     - high
     - ``clk_axi`` enters on its own pin, divided by the chip's clock
       generator and in phase with ``clk``. The clocks are timed as
       synchronous, and the AXI domain keeps its clock through a core
       reset.
     - test=resets
   * - R2
     - Lane 0 sends G, H, G. The second update of G's counter reads on the
       edge where the first writes, gets the old word, and the counter ends
       at 1,100 bytes instead of 1,200. A scrub write-back erases an update
       the same way.
     - high
     - One update unit per macro, forwarding from its result register
       (one update ahead) and then its write register (two ahead).
     - test=forwarding
   * - R3
     - Ten records of an inserted group arrive back to back. Each SUM and
       COUNT read sees only writes three records old, so SUM ends at 400
       instead of 1,000 and conservation fails.
     - high
     - SUM and COUNT go through the same kind of update unit with the same
       forwarding.
     - test=heavy, test=forwarding
   * - R4
     - A heavy group maps to a full set. Each of its records misses, asks
       for an insert that holds the single-port key macro for two cycles,
       and the insert is dropped. The rate falls to about 1.2, and the same
       happens once a low threshold has filled the table.
     - high
     - The lookup answers absent with a free way, hit or set full. Inserts
       are asked for only when absent with a free way and heavy, with one
       pending per bank.
     - test=full_set
   * - R5
     - ``out0_ready`` is low for 40 cycles with ingress valid. The results
       of the 32 admitted records overflow a short result FIFO and pair
       with the wrong records, so an absorbed record is also forwarded.
     - high
     - A result in flops beside every delay-line entry, indexed by the
       same entry number.
     - test=backpressure
   * - R6
     - Lane 1 stalls at dispatch while ``in1_ready``, taken from the
       delay-line credit alone, admits a record that overwrites the
       stalled one.
     - medium
     - A skid FIFO per lane, and ``inL_ready`` registered from credits
       that cover the hash stages, the FIFO and the delay line.
     - test=stalls
   * - R7
     - A core reset alone returns the active settings to their defaults
       while the shadows hold programmed values. An AXI reset just before
       an interval end applies default shadows, and a 40-bit threshold
       written as two words is applied torn across an interval end.
     - medium
     - Shadows are copied only at a flip after ``APPLY``, and an AXI reset
       clears the shadows and the pending apply. S1 completes the fix.
     - test=settings
   * - R8
     - ``out1_ready`` is held low across an interval end. The drain waits
       for an empty pipeline, which lane 1's full delay line prevents, so
       lane 0 stalls for as long as lane 1 is blocked.
     - medium
     - The drain starts once the bank pipelines and insert registers are
       idle, and drained slots leave on any lane with room. S2 completes
       the marking of intervals.
     - test=interval
   * - R9
     - A 205 x 86 um partition at 52 % leaves 47 um2 for taps and growth,
       against 56 um2 of taps and 256 to 768 um2 of scan, hold and repair
       cells. Routed utilization ends at 53.5 to 57.1 %.
     - high
     - The outline is sized for about 4,150 um2 of routed cells and taps,
       213 x 91 um in a 440 x 220 um die, and resized from the first
       placed run.
     - placed run, floorplan check in CI
   * - R10
     - Every macro pin is on the macro's west edge, so the pins cannot face
       south without rotation. Unrotated, with a channel for each macro,
       the row needs about 219 um of a 205 um edge.
     - medium
     - R0 and MY pairs with their pin edges facing across shared channels
       (11 um for the 64x256 pair, 7 um for each 128x64 pair), 196 um in
       all.
     - floorplan check in CI
   * - R11
     - At 4 ways a set needs 4 x 97 = 388 bits, more than one 256-bit key
       word, so every lookup takes both key macros. The exact stall rate
       doubles and the rate falls to about 1.57. A full-table drain of 512
       cycles also needs a minimum interval.
     - medium
     - A 4-way lookup reads the same word of both key macros.
       ``EXACT_WAYS`` is chosen by cell count among values whose measured
       rate stays at 1.5 or above. The minimum interval is 8,192 cycles.
     - test=workload, test=drains
   * - S1
     - The plan copied the shadows once more when the sweep after a core
       reset ended, so values written without ``APPLY`` reached the core.
       A set rewritten while an earlier ``APPLY`` was still pending could
       be copied half written at the next flip.
     - high
     - The active settings are kept through a core reset alone, and the
       defaults are loaded only when both resets are asserted together.
       The copy after the sweep is dropped, and any shadow write cancels a
       pending apply.
     - test=settings
   * - S2
     - A one-bit epoch cannot tell interval N from N + 2. If lane 1 is
       held for longer than an interval, or an interval passes with no
       traffic, a receiver that counts epoch changes puts words into the
       wrong interval and its sums per interval fail.
     - high
     - Each egress lane sends an interval marker after its old records and
       drained slots, even for an empty interval, and the next interval end
       waits until both markers have left. Flags 15:8 also carry the low
       byte of the interval number.
     - test=interval
   * - S3
     - Nothing bounds the skew between the ``clk`` and ``s_axi_aclk``
       pins. If the chip delivers ``s_axi_aclk`` 30 ps after ``clk``, a
       crossing from ``clk`` to ``clk_axi`` with 20 ps of hold slack in
       the block's analysis fails on silicon.
     - medium
     - A 20 ps limit on the skew between the pins, added to the
       uncertainty of every path between the clocks in both directions
       and both modes, and stated in the integration notes.
     - the SDC, sign-off timing runs
   * - F1
     - A counter word holds epoch 0 and 5,000 bytes at an interval end.
       The scrubber, which runs in every idle cycle, reads it one edge
       before the bank's epoch changes and writes it back one edge after.
       If the write takes the epoch current at that moment, the word
       enters the new interval with 5,000 bytes, and a new group that
       hashes to it gets an estimate that can make it heavy.
     - medium
     - Open. An update is written back with the epoch under which it was
       read, and a new sweep counts only updates read under the new epoch.
     - test=interval
   * - F2
     - The specification does not say when a bank's insert register frees.
       If it frees at launch ``D``, an insert of H launched at ``D + 1``
       reads the set at ``D + 3``, before G is written at ``D + 4``,
       finds the same way free and overwrites G at ``D + 5``. G's record
       carries ``insert``, but G is not in the table. An insert launched
       at ``D + 2`` reads on the edge where the single-port macro writes.
     - low
     - Open. The register is busy from the edge that takes a request until
       the edge that launches it. It launches at the next edge, or four
       edges after the previous launch into its bank, whichever is later,
       so the next insert reads the set after the previous write.
     - test=heavy
   * - F3
     - The edge at which a drain clears a key word is not stated. If it
       follows the insert, with the write at ``D + 4``, drain operations
       two cycles apart in one key macro put the clear of word w and the
       read of word w + 1 on one edge of a single-port macro. A lost read
       leaves two slots undrained, and conservation fails.
     - high
     - Open. Successive drain operations to one bank alternate key macros,
       or the clear is written at ``D + 3``.
     - test=drains
   * - F4
     - Lane 1 is held across an interval end at which a new seed is
       applied. An old record with an insert due leaves after the flip,
       when the interval is no longer ending and the insert register is
       free, so the insert goes to the home bank and set of the old seed.
       The slot is never hit, holds a way for the whole interval and is
       drained with COUNT 0.
     - low
     - Open. An insert from a record of an earlier interval is dropped,
       and the record carries ``insert_dropped``.
     - test=interval, test=settings
   * - F5
     - Both lanes send one key in every cycle. The merged updates read the
       same count-min macros in every cycle, so their scrubbers never run.
       At the interval end step 3 waits up to 128 cycles before the drain
       starts, so the ingress stops for about 660 cycles rather than 530,
       and the scrubber does not finish during the drain as stated.
     - low
     - Open. The drain uses no count-min macro, so it can start without
       waiting for ``rsp_swept``, which is then awaited only before the
       flip. Otherwise the stated stop must allow for the sweep.
     - test=drains
   * - F6
     - Both resets together are defined at a ``clk`` edge. If the core
       samples the ``s_axi_aresetn`` pin in the ``clk`` domain, that path
       has the 1.03 ns AXI input delay against a capture 941 ps after the
       launching edge, and fails setup by about 180 ps
       (941 - 48 - 40 - 1,030) before any wire.
     - medium
     - Open. The core samples the AXI slave's own registered reset instead
       of the pin. It then sees the AXI reset one ``clk_axi`` edge later,
       which the minimum lengths cover.
     - sign-off timing runs, test=resets
