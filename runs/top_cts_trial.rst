top-cts-trial: the block's clock structure
==========================================

The block placed in ``top-place-3`` was given a clock tree three ways, in a
session of its own each time (``clock_tree_synthesis`` and the SRAM and balance
scripts, placement parasitics, slow corner, four threads), to choose the
structure before the block is placed again. Arrivals are rise latencies from the
``clk_core`` port.

1. Tree builder alone, lane views from the placed lane
-------------------------------------------------------

The placed lane's view has no tree behind ``clk_core``, so the pin carried every
flop's clock capacitance (1,725 fF on one lane pin, 1,007 ps of transition).
Apart from that, the builder's root net from the north pin to the registers in
the strip took eleven small repeaters (about 290 ps) to hold the 60 ps clock
transition, and the latency ran from 692 to 1,816 ps.

2. Builder with a column trunk, lane views from the routed lane
---------------------------------------------------------------

With views written from the lane's global-routed database (``clk_core`` 19 fF,
clock tree path 156 to 301 ps), a chain of BUFx16f down the column fed the
registers. The builder made the trunk's first buffer one of five sinks of an
H-tree from the pin (190 ps before the trunk) and then delayed the lanes' branch
by eight buffers (240 ps) to meet the registers::

   300.55  network latency u_lane0/clk_core
   805.19  network latency u_inbound_xbar.slot_offset[56]$_DFFE_PP_/CLK

3. Root, lane branches and trunk by script
------------------------------------------

A root buffer at the pin now drives repeater chains along the north channel to
the four lane pins, each lane padded to the same depth, and the column trunk to
the registers' centroid. The builder clocks only the nets at the trunk's end and
``clk_ring``, and ``clock_balance.tcl`` pads the trunk and each bank's own
buffer to the lanes' flops (lane pin arrival plus the view's longest clock tree
path, less 25 ps)::

   clock_balance: lane pins 240.1 ps, lane insertion 301.2 ps, target 516.3 ps
   clock_balance: block registers 522.6 ps, 0 stages to add
   clock_balance: u_bank0.u_macro/clk at 536.5 ps

=====================================  ============  ============  ============
Figure                                 1             2             3
=====================================  ============  ============  ============
lane pins (ps)                         692 to 770    300 to 430    212 to 240
block registers (ps)                   up to 1,816   up to 805     498 to 659
banks (ps)                             up to 2,100   up to 1,356   532 to 553
=====================================  ============  ============  ============

Structure 3 is taken. Of the block's 3,362 registers, 3,009 lie between 500 and
550 ps, and 142 beyond 575 ps, in leaf clusters under lanes 2 and 3 at the
strip's east end; that tail is over the 595 ps limit and has not been fixed
here. The bank pads overshoot the target by 16 to 37 ps, since a pad stage
takes 21 ps rising and 30 ps falling, so the count is now rounded down.

Not checked: the fast corner, the clock on ``clk_ring`` (537 to 790 ps), and
any of this at routed parasitics.
