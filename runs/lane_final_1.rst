lane-final-1: the lane routed in detail, filled and streamed to GDS
==================================================================

The lane of ``lane-route-1`` (RTL 427fdcc, global route ``5_1_grt`` with the
platform's 0.25 adjustment) was routed in detail on eight threads, filled and
streamed to GDS (ORFS ``do-5_2_route`` to ``do-gds``). Its clock ports carry the
BUFx2 port driver of the specification straight to the tree's root, since
``lane-route-1`` predates the pin buffers that ``pre_cts.tcl`` now adds.

Detailed routing
----------------

::

   [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 18159.
   [INFO DRT-0195] Start 1st optimization iteration.   Number of violations = 2344.
   [INFO DRT-0195] Start 2nd optimization iteration.   Number of violations = 1560.
   [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 85.
   [INFO DRT-0195] Start 4th guides tiles iteration.   Number of violations = 1.
   [INFO DRT-0195] Start 5th guides tiles iteration.   Number of violations = 1.
   [INFO DRT-0195] Start 6th stubborn tiles iteration. Number of violations = 0.
   Elapsed time: 1:59:25 (8 threads), peak memory 23.5 GB

Final report (ORFS ``6_report``, slow corner for setup, fast for hold, one
extraction)
------------------------------------------------------------------------------

::

   tns max -16.21
   wns max -8.14
   clk_core period_min = 945.64 fmax = 1057.49
   setup violation count 2
   hold violation count 167
   max slew violation count 102   (worst tx_data[59], 151.25 ps against 90)
   Design area 15324 um^2 62% utilization.
   Sequential cell 9517, Timing Repair Buffer 18039, Clock buffer 1412, Clock inverter 478

The hold misses are on the bank read data inputs at the fast corner
(``bank1_rdata[49]`` to ``u_locate.u_slot_memory.bank1_word[49]``, -18.0 ps),
with the input budget's minimum of 0 ns. The slew misses are on nets that the
detailed router lengthened beyond their global routes; the worst are two
``tx_data`` outputs.

Hand-off views
--------------

``make lane-abstract ABSTRACT_SOURCE=6_final`` wrote the LEF, the three Liberty
views (one corner a session) and the GDS copy in 5 min 29 s. The slow view's
``clk_core`` clock tree path is 279.5 ps (305.9 ps in the view from ``4_cts``
that the block's tree in ``top-route-3`` was balanced to). The parasitics of
the twelve ``scan_out[*]_scan_buffer`` nets were not found by name in the SPEF
(STA-1650), so those outputs were timed without their wires in the views.

The sign-off run of this database is recorded in ``lane-signoff-1``.

.. image:: ../doc/figures/ppk_lane_routed.png

The routed lane (``save_layout.tcl`` on ``6_final.odb``, supply nets hidden).
