pag-14 (trial): the top to global route on the new bank
========================================================

A second checkout of ``0d1ff9c`` took run ``pag_bank-15``'s bank (its
databases and views copied in) and built the top from synthesis to global
route with six threads (``make TOP_THREADS=6 global-route-top``, the
bank's stages held with ``-o``). It was a trial: nothing of it is
committed but this record. Each variant below ran the tree or global route
again on the same placement.

=============================== =========== ============ ============ ===========
Variant                         Hold bufs   Global route Global route Hold at FF
                                at the tree legalized,   repaired,    repaired
                                            setup at SS  setup at SS
=============================== =========== ============ ============ ===========
run ``pag-13`` (bank            3,278       +5.3 ps      -69.4 ps     +15.1 ps
``pag_bank-10``, memories aimed
120 ps ahead)
memories aimed 80 ps ahead      3,628       -53.7 ps     -101.9 ps    +5.4 ps
memories aimed 120 ps ahead     3,789       +7.5 ps      -87.5 ps     +1.0 ps
120 ps, long-net estimate       3,789       -69.3 ps     -81.9 ps     +1.3 ps
x 1.25
120 ps, gates split at 24       4,227       -2.7 ps      -202.6 ps    -13.0 ps
registers
=============================== =========== ============ ============ ===========

"Legalized" is the repair's own reading, with the nets that it changed
estimated from their placement; "repaired" is the reading once those nets
are routed globally.

Memories' lead
   Aimed 80 ps ahead, the memories led the registers by 80.7 ps when the
   trunks stopped and the route read 14.4 ps worse than aimed at 120 ps,
   with more hold buffers at the tree. The lead stays at 120 ps. Both
   trees read -171.1 ps of setup at SS before their repair, against
   -90.8 ps in run ``pag-13``; the repair at the tree met setup in both
   (+14.7 ps at 120 ps).

Long-net estimate
   The ECO of run ``pag-13`` showed placement estimates 30 % light on
   nets of 10 to 30 fF (record ``pag-13-eco.rst``). For this variant the
   signal wires' resistance and capacitance per micron were scaled by
   1.25 for the placement estimates only; the routes' own estimates and
   the extraction rules were left as they were. The repair's reading then
   came within 12.6 ps of the routed one (95 ps unscaled), and it ended
   5.6 ps better. What is left (-81.9 ps on 12 endpoints) the repair could
   not mend even on its own reading, so the estimate alone does not close
   global route.

What is left
   The scaled variant's global route was run once more with the failing
   endpoints listed by class at SS after the repair (its database was
   not kept):

   ================================================================== ========= ========
   Class                                                              Endpoints Worst
   ================================================================== ========= ========
   ``g_lane[*].u_skid.head_data`` to ``g_lane[*].u_skid.g_spare[*]``  7         -81.9 ps
   clock gate's ENA
   ``g_lane[*].u_skid.head_data`` to ``g_lane[*].u_skid.u_gate_head`` 2         -66.0 ps
   clock gate's ENA
   ``u_track.drain_lane_stage`` to                                    1         -37.9 ps
   ``g_lane[*].u_writer.line_write_data``
   ``rst_n`` to ``g_lane[*].u_egress.spare_valid``                    1         -20.5 ps
   ``u_interval.interval_number`` to ``u_insert.g_bank[*].u_gate``    1         -4.9 ps
   clock gate's ENA
   ================================================================== ========= ========

   Nine of the twelve are the skid buffers' clock-gate enables, the class
   of run ``pag-13``'s three sign-off misses: the enable is decoded from
   the head record's data through about 650 ps of logic, and the gate's
   clock pin stands well ahead of the launching registers.

Clock gates split
   To give the gates' clock pins a later arrival, a last variant split
   every gate with more than 24 registers, before the tree, into gates of
   its own for groups of up to 24 nearby registers (halves across the
   longer side until each group fits), each on the original gate's
   enable. 50 gates became 352. The tree put 1,187 delay buffers ahead of
   the gates (357 unsplit) and 4,227 hold buffers (3,789), and met setup
   after its repair (+12.0 ps at SS). Global route read -56.3 ps at SS
   before its repair (-65.6 unsplit) and -2.7 ps legalized, but
   -202.6 ps once the repair's nets were routed (68 endpoints, TNS
   -4.26 ns), and -13.0 ps of hold at FF. All 22 failing classes end at a
   gate's enable, the insert gates' split copies worst: each enable now
   runs to up to eight gates spread over the gated registers' area. The
   split is not in the flow.

Next
   - The scale is a trial and not in the flow; take it with a measured
     factor per net length, or repair the changed nets on the routes' own
     estimates.
   - The skid buffers' gate enables need either a later clock at the
     gate or an enable decoded a cycle earlier, which is an RTL change
     after the freeze and needs its reason from these reports. Splitting
     the gates by location, as tried here, lengthened the enables more
     than it delayed the gates' clocks.
