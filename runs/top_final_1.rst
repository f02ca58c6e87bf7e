top-final-1: the block from synthesis into detailed routing
===========================================================

The block of commit 2d17547 (the same RTL as ``top-route-3``, 427fdcc, for the
block's own logic) was taken from an empty build folder through synthesis,
floorplan, placement, clock tree and global routing with ``make top-route
NUM_CORES=6``, against lane views written by ``make lane-abstract``: first from
the placed lane of ``lane-final-2``, then, before the block's placement was
redone (the flow's make saw the new views), from that lane's ``4_cts`` database.

Placement
---------

::

   mode func_eol, slow corner, scan_en held at 0, placement parasitics
   cells 40322 (flops 4507, clock gates 8, SLVT 11.3%)
   cell area 5233 um2, macros 12 (112222 um2), core 166398 um2, utilization 70.6%
   setup WNS -494.2 ps, TNS -11733.3 ps, hold WNS -0.5 ps

The worst endpoints are the banks' address and enable inputs
(``u_bank6.u_macro/addr_in[5]`` at -494.2 ps, ``u_bank0.u_macro/ce_in`` at
-416.6 ps) and ``u_lane3/rst_core`` at -369.3 ps, the core reset from the block's
reset stage to the farthest lane.

Clock tree
----------

::

   clock_balance: lane pins 198.6 ps, lane insertion 406.3 ps, target 579.9 ps
   clock_balance: block registers 494.9 ps, 4 stages to add
   clock_balance: block registers 598.7 ps, 0 stages to add
   clock_balance: u_bank0.u_macro/clk at 607.2 ps ... u_bank2.u_macro/clk at 628.3 ps
   [INFO RSZ-0046] Found 2923 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5993 hold buffers.
   worst slack max -508.61
   worst slack min 9.92

The lane view's insertion of 406.3 ps (``lane-final-2``, 100 ps over
``lane-final-1``'s) moves the block's target, and with it the block's registers
(598.7 ps) and banks (607.2 to 628.3 ps), over the 595 ps insertion limit.

Global routing
--------------

Ahead of global routing, the repair of long wires inserted 5,725 buffers in
4,751 nets, ``lane_crossings.tcl`` moved 7 buffers into the strip and left no net
that must go round a lane, and the 26 clock nets lost the tree builder's rule.
Global routing ended without overflow at the first attempt (9 minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1600457        464371           29.01%             0 /  0 /  0
   M3             2153447        495257           23.00%             0 /  0 /  0
   M4             1529954        310918           20.32%             0 /  0 /  0
   M5             1934098        265717           13.74%             0 /  0 /  0
   M6             1127013        169415           15.03%             0 /  0 /  0
   M7             1448977         71350            4.92%             0 /  0 /  0
   Total          9793946       1777028           18.14%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1125621 um

Detailed routing
----------------

Detailed routing was first started as the flow sets it, on 6 threads beside the
lane's detailed routing, and stopped by hand in its first iteration (40%, 6,081
violations) to be started again with its last iteration set low
(``DETAILED_ROUTE_END_ITERATION=1`` on the command line, not in the committed
flow), so that the block would reach fill within the session. The second start
(7 threads) ended its first iteration with 22,799 violations after 46 minutes,
and was killed by the kernel's out-of-memory handler 37 minutes into the second
iteration (70%, 10,382 violations)::

   Out of memory: Killed process 22722 (openroad.bin) total-vm:26301764kB, anon-rss:25872976kB

The block's detailed router held 24 to 26 GB, and the lane's, running beside it,
23 GB, of the machine's 47 GB. The two levels' detailed routing cannot run side
by side on this machine. The block has no routed database from this run; its
global routing (``5_1_grt.odb``, no overflow) is where the next run starts.
