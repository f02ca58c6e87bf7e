lane-final-2: the lane with the unpack latency fix, from synthesis to GDS
=========================================================================

The lane of commit 2d17547 (RTL of bd4d6d9, the unpack latency fix; scan output
buffers named without brackets; the clock ports buffered at their pins) was taken
through the flow from an empty build folder with ``make lane-final NUM_CORES=8``.
Global routing was run again with the settings that commits 999f1d5 and 724c973
record, and detailed routing read those.

Placement
---------

The same figures as ``lane-place-4``, which read the same RTL and settings::

   mode func_eol, slow corner, scan_en held at 0, placement parasitics
   cells 59476 (flops 9346, clock gates 46, SLVT 10.5%)
   cell area 8477 um2, macros 4 (5618 um2), core 24552 um2, utilization 57.4%
   setup WNS -11.4 ps, TNS -81.8 ps, hold WNS 11.4 ps

Clock tree
----------

The tree builder put the 46 clock gates on a tree of their own ("for macros",
path depth 3, average sink wire 176.8 um) and the 3,556 register sinks on
another (depth 5 to 6), and then balanced the two with 34 delay buffers
(``CTS-0036``). Seven of them stand in series ahead of the register tree's root,
about 20 ps each at the slow corner, so that a register on the ungated tree is
clocked at 351.5 ps (``u_locate.u_slot_memory.merge_local``, placement
parasitics). The view written from this database (``ABSTRACT_SOURCE=4_cts``)
gives the lane an insertion (``max_clock_tree_path``) of 406.3 ps at the slow
corner and 275.4 ps at the fast one; ``lane-final-1`` gave 279.5 ps from its
routed database. With the block's 203 ps to the lane pins (``top-route-3``),
406 ps would put the lane's registers at about 609 ps, over the 595 ps insertion
limit. The cause of the deeper balance against ``lane-final-1`` has not been
found in full. The clock port buffer (commit be98917) is the one change in the
tree's input beside the RTL, and a probe points at it: the tree built again on
the same placed database by the same command, with the ``clk_ring`` port buffered
but ``clk_core`` not, needed 11 delay buffers in place of 34, and its latest
register arrived at 372.2 ps with the BUFx2 driving cell's 65 to 78 ps in it,
against 417.3 ps with 33.7 ps of port and pin buffer::

   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 11 delay buffers
    372.24 source latency u_deliver.u_merge.window_valid$_SDFF_PP0_/CLK ^
   -195.61 target latency u_deliver.u_merge.u_window.u_accumulator_gate.u_icg/CLK ^

Two more probes on the same database kept the port buffer ahead of the tree:
with ``-balance_levels`` the builder again inserted 34 delay buffers (417.8 ps),
and with a BUFx4 in place of the BUFx16f, 34 (434.8 ps). A third built the tree
from the unbuffered port and put the BUFx16f at the pin afterwards: 11 delay
buffers, and the latest register at 331.8 ps with the port and the pin buffer in
it. The flow now buffers ``clk_core`` at the lane's pin in ``post_cts.tcl``, once
the tree is built; the clock tree stage of the flow so changed, run on this
run's placed database (``do-4_1_cts``), gave the same 11 delay buffers and
331.6 ps. The routed lane of this run keeps the tree of 34.

That clock tree stage, with its timing repair, against this run's::

   figure                               tree of 34    tree of 11 (flow of 9c33251)
   hold endpoints before repair         6,114         6,202
   hold buffers inserted                11,850        8,924
   setup after repair (ps)              -54.79        -35.79
   hold after repair (ps)               -12.67        +3.07
   view insertion, slow / fast (ps)     406.3 / 275.4 317.6 / 216.8

The view of the tree of 11 was written from its ``4_1_cts`` database, one corner
a session, as ``make lane-abstract`` writes them.

Timing repair after the tree::

   [INFO RSZ-0046] Found 6114 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11850 hold buffers.
   worst slack max -54.79
   worst slack min -12.67

The hold repair stopped at -15.3 ps on ``u_locate.u_slot_memory.bank1_word[124]``,
a bank read data register behind its clock gate, with the input's 0 ns minimum
budget. The area grew 6.0% in the hold repair.

Global routing, first attempt
-----------------------------

Ahead of global routing, the repair of long wires inserted 513 buffers in 416
nets. Global routing then ran 30 extra iterations, took the tree builder's rule
off ``u_locate.u_slot_memory.bank0_clk`` (``GRT-0273``), ran 30 more and stopped
the flow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              485000        185249           38.20%             1 /  0 /  4
   M3              677553        319851           47.21%             0 /  1 /  1
   M4              519049         71389           13.75%             3 /  0 /  8
   M5              560475         86468           15.43%             1 /  1 /  3
   M6              407881         54636           13.40%             2 /  0 / 34
   [ERROR GRT-0116] Global routing finished with congestion.

Every congested tile of the last reports lies at x = 125.4 um, along the east
edge (the lane is 131.76 um wide), beside the ``bank1_rdata`` and ``fill_data``
pins, among nets of the hold buffers on those inputs. The flow now lets global
routing end with such tiles (``GLOBAL_ROUTE_ARGS`` in ``flow/ppk_lane/config.mk``,
10 extra iterations and ``-allow_congestion``) and leaves them to detailed
routing.

Global routing, second and third attempts
-----------------------------------------

The second attempt (``-allow_congestion``, 10 extra iterations) passed the first
global route with 82 overflow units and then stopped in the timing repair's
incremental reroute, which does not allow congestion::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 10%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

M4 to M6 are 13 to 15% used across the lane, so the third attempt gave them the
adjustment of 0.10 that the router advised (``PPK_VERTICAL_ADJUSTMENT`` in
``flow/ppk_lane/config.mk``, applied in ``pre_global_route.tcl``). It routed
without overflow in 2 minutes, and its repair passed the incremental reroute::

   Total          2913131        673571           23.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 504393 um
   [INFO RSZ-0094] Found 1195 endpoints with setup violations.
   [INFO RSZ-0046] Found 602 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 342 hold buffers.

At global-route parasitics after the repair (``5_global_route.rpt``): setup
-30.6 ps (TNS -261 ps), 249 hold violations, 287 transition violations.

Detailed routing
----------------

On 8 threads, with the block's detailed routing beside it for most of the time,
the first three iterations ended with 20,661, 3,287 and 2,421 violations, in
about 1 hour 45 minutes; the router held 22 to 23 GB. The run was stopped by hand in the
fourth iteration: its tree is the one that the flow no longer builds (above), so
the next run of the lane starts again from the clock tree.
