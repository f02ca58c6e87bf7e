lane-route-2: the lane's new clock tree through global routing
==============================================================

The placed lane of ``lane-final-2`` (RTL bd4d6d9) was given the clock tree stage
of commit 9c33251, which buffers ``clk_core`` at the lane's pin after the tree is
built (``do-4_1_cts``, 6 threads), and was then routed globally by the flow's
settings of 724c973 (4 threads). The tree and its repair are compared with
``lane-final-2``'s in that run's record.

Global routing ended without overflow (2 minutes), and the repair at its
parasitics::

   Total          2913134        653255           22.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 488790 um
   [INFO RSZ-0094] Found 919 endpoints with setup violations.
   [INFO RSZ-0046] Found 417 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 172 hold buffers.

At global-route parasitics after the repair (``5_global_route.rpt``)::

   tns max -4.47
   worst slack max -1.58
   max slew violation count 44
   hold violation count 40

against ``lane-final-2``'s tree of 34 delay buffers: -30.6 ps setup (TNS -261 ps),
249 hold and 287 transition violations, and 504,393 um of wire. The lane has not
yet been routed in detail with this tree.
