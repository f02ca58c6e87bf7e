top-route-2: clock tree and global routing of the block with plain channels
===========================================================================

The block of ``top-place-5`` was given its clock tree as in ``top-route-1`` and
then routed globally, against the same lane views (``4_cts``).

::

   pre_cts: clk_core root, lane branches of depth 5, trunk of 3 repeaters to 3382 sinks
   clock_balance: lane pins 203.1 ps, lane insertion 305.9 ps, target 484.0 ps
   clock_balance: block registers 471.1 ps, 0 stages to add
   clock_balance: u_bank0.u_macro/clk at 508.4 ps ... u_bank7.u_macro/clk at 516.1 ps

The latest register (``u_inbound_xbar.write_addr[26]``) arrived at 571 ps. Hold
repair inserted 6,158 buffers, and setup after repair at placement parasitics was
-418.2 ps, against -184.4 ps in ``top-route-1``: with the channels blocked the
bus repeaters sit further from the lanes' pins.

=============================  ================  ================
Figure                         ``top-route-1``   ``top-route-2``
=============================  ================  ================
placement                      ``top-place-4``   ``top-place-5``
block registers, mean (ps)     506               471
hold buffers                   4,757             6,158
setup after the tree (ps)      -184.4            -418.2
=============================  ================  ================

Global routing again needed extra iterations to remove overflow, and was at
the 19th of 30 when this record was written (05:17), so blocking the channels alone has not
been shown to cure the congestion over the lanes. The run stopped in its 20th extra
iteration and was not continued; ``top-grt-probe`` then found where the overflow lay.

Not reached: the end of global routing, detailed routing, the GDS and the
block's sign-off run.
