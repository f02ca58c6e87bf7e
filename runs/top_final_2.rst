top-final-2: the block with its outer banks beside the lanes
============================================================

``top-final-1`` missed by 494 ps at ``u_bank6``'s address: lane 3's bank address,
which leaves the walker's adder late in the cycle, went round lane 2 through the
strip to the column, about 700 ps of buffered wire. It also missed by 369 ps at
``u_lane3/rst_core``, which one reset stage drove for all four lanes, and its
four ``clk_core`` scan chains held 1,107 to 1,109 flops. Commit 95fc87f answers
all three: the banks of lanes 0 and 3 stand across a 20 um channel from their
lanes' bank pins, each lane has a core reset stage of its own
(``g_lane_reset``), and the top has a sixth scan chain. The block was built from
synthesis against the lane's views written from ``lane-route-2``'s global
routing (``ABSTRACT_SOURCE=5_1_grt``, insertion 317.6 ps at the slow corner):
``make top-place``, then ``do-4_1_cts do-4_cts do-5_1_grt`` and detailed routing
on 8 threads, all with the block's own WORK_HOME.

Placement
---------

::

   mode func_eol, slow corner, scan_en held at 0, placement parasitics
   cells 35198 (flops 4511, clock gates 8, SLVT 12.1%)
   cell area 4732 um2, macros 12 (112222 um2), core 168534 um2, utilization 69.4%
   setup WNS -210.7 ps, TNS -1887.0 ps, hold WNS 1.3 ps

   u_lane0/tx_ready (ppk_lane)                   399.22  609.88 -210.66 (VIOLATED)
   u_bank1.u_macro/addr_in[6] (fakeram_256x128)  859.50 1049.64 -190.14 (VIOLATED)
   u_bank7.u_macro/addr_in[6] (fakeram_256x128)  859.50 1031.68 -172.18 (VIOLATED)

The core reset no longer appears among the misses. The floorplan check holds
every bank within 200 um of its lane's address pins. The same check fails on
``top-final-1``'s placed block at six banks (258.8 to 358.7 um), and on this one
at banks 3 and 5 (209 um), whose address pins lie at the top of the SRAM.

The scan chains (``scan_chains.txt``)::

   49     clk_core  886     886         u_rx_port2.entry\[22\]$_DFFE_PP_
   50     clk_core  887     887         u_inbound_xbar.write_data\[306\]$_DFFE_PP_
   ...
   53     clk_core  887     887         u_inbound_xbar.slot_offset\[62\]$_DFFE_PP_
   48     clk_ring  77      77          u_ring_node.send_count\[0\]$_SDFFE_PP0P_

Clock tree
----------

::

   clock_balance: lane pins 190.0 ps, lane insertion 317.6 ps, target 482.6 ps
   clock_balance: block registers 480.6 ps, 0 stages to add
   clock_balance: u_bank0.u_macro/clk at 485.8 ps ... u_bank2.u_macro/clk at 516.6 ps
   [INFO RSZ-0046] Found 3684 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7174 hold buffers.

Every register and bank is within the 595 ps insertion limit at the tree's own
estimate, against 598.7 ps and up to 628.3 ps in ``top-final-1``. The flow's
report after the tree counts the port budgets from the clock's source, not from
the registers' mean arrival that the SDC names once the tree is built, so it
shows the lanes' ``bf`` outputs 475 ps late. ``report_placed.tcl`` with
``PPK_TREE_BUILT=1`` times the same database with the SDC's budgets::

   mode func_eol, slow corner, scan_en held at 0, placement parasitics, clocks propagated
   setup WNS -116.3 ps, TNS -1200.9 ps, hold WNS 28.2 ps

   u_lane0/tx_ready (ppk_lane)                   839.78  956.11 -116.32 (VIOLATED)
   u_bank1.u_macro/addr_in[6] (fakeram_256x128) 1285.93 1384.88  -98.95 (VIOLATED)
   u_bank7.u_macro/addr_in[5] (fakeram_256x128) 1280.96 1366.53  -85.57 (VIOLATED)

``u_bank1`` stands above ``u_bank0``, and the SRAM's address pins lie 78 to 80 um
up its pin edge, so its address comes about 145 um up the channel from the lane's
pins. The slice register that drives ``tx_ready`` also feeds the slice's own logic,
and was placed with it, about 400 um from lane 0's pin. ``top-place-7`` tries the
fixes.

Global routing
--------------

No overflow at the first attempt; 24% less wire than ``top-final-1``::

   Total         10108456       1340439           13.26%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 853726 um

Detailed routing
----------------

Started once the lane's ECO routing had ended, so that the two never ran side by
side::

   [INFO DRT-0199]   Number of violations = 15068.     (iteration 0, 24 min, 20.4 GB)
   [INFO DRT-0199]   Number of violations = 3742.
   [INFO DRT-0199]   Number of violations = 3177.
   [INFO DRT-0199]   Number of violations = 205.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:33:13, elapsed time = 01:09:55, memory = 18238.61 (MB), peak = 21145.44 (MB)

The lane's detailed routing had needed 24.2 GB; the two were never run together.

Finish
------

The block went from its clean detailed routing to fill and GDS without the ECO
stage (``do-6_1_fill`` to ``do-gds``, 4 threads, 20 minutes), since the lane's ECO
routing had just stopped with DRT-1231 and the fallback was not yet tried. The
GDS merges the lane's GDS of ``lane-final-3``. The flow's final report reads the
flow SDC as written after the tree, with the port budgets counted from the clock's
source (``wns max -543.48``, 559 setup and 1,048 hold endpoints), so its timing is
not the block's; the sign-off run times it against the registers' mean arrival.
The flow's own static drop estimate, fed over every top strap: 1.54% on VDD and
1.57% on VSS.

Sign-off (first block run, in progress)
---------------------------------------

``signoff run signoff/serin_ppk.toml -j 4 --record`` was started on this layout
from a worktree of commit 95fc87f, so that the RTL it reads is the RTL of the
layout (``build`` linked to this build folder). At the time of this record these
checks had ended::

   PASS lock, size, placement, design, grid, equiv, power, parasitics, corners, rtl,
        coverage, routing, bench, gatesim, exceptions, constrained, sdc
   FAIL structure, crossings, macros, electrical, slack, lvs, ir, clocks

- structure: ``fs<j>_rx_first`` are unread by design, and crossings: the block's
  ``scan_in`` pins reach the lanes' ``scan_in`` pins. Both are now listed in
  ``signoff/serin_ppk.toml`` with their reasons (5ad221a), after this run began.
- macros: 12 differences between the lane's current LEF and the one that the
  layout was made with (obstructions on the threshold-voltage layers and more).
  The block was placed and routed against views written from the lane's global
  routing (``5_1_grt``), and the views were rewritten from the routed lane
  (``lane-final-3``) before the block's GDS merged the routed lane.
- lvs: 16 shorts, among them ``net56881 to the inside of u_lane2 to
  u_bank6.wdata[109]``. The block's wires were routed against the unrouted lane's
  abstract, and the routed lane's GDS now lies under them.
- electrical: 372 pins over the 90 ps transition limit at SS, worst the SRAM clock
  buffers ``clkbuf_sram_1/A`` (519.8 ps) and ``clkbuf_sram_7/A`` (434.4 ps).
  ``sram_clocks.tcl`` hangs each bank's clock buffer on the nearest stage of the
  column trunk; for the banks beside lanes 0 and 3 that net crossed lane 1 or 2,
  and ``lane_crossings.tcl`` moved the buffers into the strip, so the trunk nets
  carry long detours (``clkbuf_trunk_1`` drives 103 fF).
- slack: setup -543.5 ps at SS in ``func_eol`` (526 endpoints), worst from the
  slice's ready flop to ``u_lane0/tx_ready``; output hold on the lanes' ``bf_up``
  outputs (-67.4 ps at FF, 772 endpoints) and hold from the lanes' ``tx_data`` into
  the slices (-33.6 ps at FF, 231 endpoints). No ECO was run on the block.
- ir: 1.60% on VDD and 1.51% on VSS at ``u_lane1``, against the block's 1.5% share
  of the drop, fed over the block's M9 pin shapes.

- clocks: port skew 133.4 ps at SS against 46.9 ps at ``u_rx_port0.entry[19]``
  (clocked at 675.7 ps against a mean of 542.3 ps), and 7 clock pins over the
  60 ps clock transition limit at TT (worst 230.8 ps at the same flop).

sdc, constrained and exceptions passed as well; drc, mutants and levels had not
ended.

The block must be built again against the routed lane's views (now in the build
folder), with the outer banks' clocks taken from the lanes' branches in the north
channel, before its sign-off figures mean much.

Hand-off checks
---------------

``make -k handoff HANDOFF_JOBS=2`` on ``lane-final-3`` and this block (the flow's
SPEF of each, the block's SDC of the current commit, which equals 95fc87f's)::

   fail: func_eol slow setup: WNS -612.54 ps, 2454 endpoints
   fail: func_eol fast hold: WNS -136.18 ps, 2099 endpoints
   FLAT FAIL
   FAIL insertion at slow: 736.9 ps (at most 595 ps)
   FAIL skew at slow: 410.4 ps (at most 100 ps), late 736.9 at u_rx_port0.entry[19]$_DFFE_PP_/CLK less early 312.1 at u_bank3.u_macro/clk
   pass block SLVT share: 11.61% (38374 of 330423 cells, at most 28.0%)
   pass block hold-buffer area: 7.22% (3165.9 of 43836.8 um2, under 10.0%)
   CELL MIX PASS
   CLOCK LAYERS FAIL: 497 trunk nets with lateral runs on M1 to M4, 0 other problems

The routed tree is far from the tree stage's estimate (registers at 480.6 ps). In
the routed path to the slice's ready flop, ``clkbuf_trunk_2`` and ``clkbuf_trunk_3``
take 100 ps each at FF, driving 90 and 103 fF: the column trunk's nets carry the
detours to the outer banks' clock buffers in the strip. ``u_bank3`` hangs on an
early stage. Of the 497 trunk nets with runs on M1 to M4, 272 are the lane's (600
um of lateral runs in its ``clk_core`` trunk, 440 um of them over the nets' own
cells).

``make scan-shift`` on the routed netlists passes all 54 chains through the
block's pins (the lanes' 48 with ``lane-final-3``'s netlist in each instance, and
the block's own six of 77 and 886 to 887 flops), and the lane's 12 alone.
