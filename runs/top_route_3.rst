top-route-3: clock tree and global routing of the block with wider channels
===========================================================================

The block of ``top-place-6`` was given its clock tree as in ``top-route-1`` and
then routed globally with the layer adjustments that ``top-grt-probe`` chose
(0.15 on M3, 0.05 on M5 and M7), against the lane views written from the lane's
``4_cts`` database.

Clock tree
----------

::

   clock_balance: lane pins 203.1 ps, lane insertion 305.9 ps, target 484.0 ps
   clock_balance: block registers 480.3 ps, 0 stages to add
   clock_balance: u_bank1.u_macro/clk at 497.5 ps ... u_bank3.u_macro/clk at 518.4 ps
   [INFO RSZ-0094] Found 280 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 7194 hold buffers.
   worst slack max -395.29
   worst slack min 9.80

The setup misses are the lanes' bank addresses and enables to the far banks, as
in ``top-route-1`` (``u_bank1.u_macro/ce_in`` worst). Repair of long wires ahead
of global routing inserted 5,969 buffers in 4,882 nets.

Global routing, three attempts
------------------------------

Each attempt started from the same ``4_cts`` database.

1. As configured above. The congestion reports after 5, 10 and 15 extra
   iterations held 1,533, 1,004 and 64 congested tiles. What stayed was two
   tiles in the column each at 200 of 24 vertical tracks, each used by one net:
   ``clknet_0_g_codeword_skid[3].u_skid.head_clk`` and
   ``clknet_0_g_codeword_skid[2].u_skid.spare_clk``, gated roots of the codeword
   slices, which carried the tree builder's non-default rule (``CTS_NDR_*``, 26
   nets in all). The run was stopped in iteration 16.
2. With the rules taken off the 26 nets in ``pre_global_route.tcl``, the column's
   overflow after five iterations was 78 units (1,387 before). Six nets then stayed
   across lanes 1 and 2 through iteration 15 (1,374 units, one a tile), each
   between two buffers in the channels on either side of a lane: four long-wire
   repeaters (``wire*``) and the clone of the ``clk_ring`` pin buffer, which the
   legalizer had moved off the lanes into the channels. A net so placed has no
   route but round the lane, through the strip or the north channel. The run
   was stopped in iteration 19.
3. ``lane_crossings.tcl`` now finds, after legalization, each net whose two ends
   lie beside a lane on either side of it within its height, and moves the sink
   buffer (or the driver, where the sink is a lane pin) into the strip below it::

      lane_crossings: net60462 crosses u_lane2, clone_1_clkbuf_clk_ring_pin moved to the strip
      lane_crossings: net60490 crosses u_lane1, wire60490 moved to the strip
      lane_crossings: net69141 crosses u_lane2, wire69141 moved to the strip
      lane_crossings: net69910 crosses u_lane2, wire69910 moved to the strip
      lane_crossings: net71361 crosses u_lane1, wire71361 moved to the strip
      pre_global_route: 5 buffers moved into the strip
      pre_global_route: 0 nets left that must go round a lane

   Global routing then ended without overflow after 12 extra iterations
   (10 min 40 s)::

      Layer   Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
      M3      2139020    495191   23.15%     0 / 0 / 0
      M5      1924061    264419   13.74%     0 / 0 / 0
      M7      1443601     71962    4.98%     0 / 0 / 0
      Total   9741887   1777901   18.22%     0 / 0 / 0

   The flow's repair at global-route parasitics that follows was still checking
   the 57,354 nets for transition after 20 minutes, with the bank address misses
   ahead of it that resizing cannot reach, and was stopped.
4. The same global route with that repair skipped (``SKIP_INCREMENTAL_REPAIR``,
   now in the block's configuration) again ended without overflow (12 extra
   iterations, 9 min 49 s, 57,069 nets, 1,125,718 um of wire), and detailed
   routing started from it.

That detailed routing ran 8 threads and had passed 24,121, 7,385 and 7,122
violations in its first three iterations, and was in its fourth, when the machine
it ran on was shut down; nothing of it was kept. ``top-final-1`` built the block
again from an empty folder.
