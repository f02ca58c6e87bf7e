top-route-1: clock tree and global routing of the block
=======================================================

The block of ``top-place-4`` was given its clock tree with the structure chosen
in ``top-cts-trial`` (root, lane branches and column trunk by script, SLVT tree
buffers), against lane views written from the lane's ``4_cts`` database
(``clk_core`` clock tree path 217 to 306 ps). Global routing was then started
and stopped, since it could not remove its overflow.

Clock tree
----------

::

   clock_balance: lane pins 203.1 ps, lane insertion 305.9 ps, target 484.0 ps
   clock_balance: block registers 430.5 ps, 3 stages to add
   clock_balance: block registers 506.1 ps, -1 stages to add
   clock_balance: u_bank0.u_macro/clk at 508.1 ps
   ...
   clock_balance: u_bank7.u_macro/clk at 516.2 ps

The three pad stages overshot the target by 22 ps, so the trunk's pad count is
now rounded down as the banks' is. Hold repair inserted 4,757 buffers. Setup
after the tree's repair was -184.4 ps, all on the lanes' bank addresses to the
far banks::

   u_lane3/clk_core                       215.2  clock arrival
   u_lane3/bank0_addr[4] (ppk_lane)       1136.0 (920.9 ps from the view)
   _23376_ AND2, _23377_ AO21             1205.4
   wire54623/Y (BUFx12f)                  1462.8 (212 ps of wire)
   u_bank6.u_macro/addr_in[4]             1479.8 required 1295.3, slack -184.4

The lane's 200 ps output budget on ``bank0/1_addr`` assumed 110 ps of wire. From
lane 3's pins to ``u_bank6`` the address crosses about 200 um, and the banks'
clock arrives about 90 ps before the lane's flops, so the budget does not hold
at the block. The insertion limit of 595 ps leaves at most 80 ps to delay the
banks' clocks.

Global routing
--------------

Repair of long wires before global routing added 6,375 repeaters (1,334
transition misses, 4,668 long wires). With M2 and M3 reserved as in the lane,
global routing was still removing overflow after seven extra iterations, and
with the platform's 0.25 it was at the same point. A separate global route of
the ``4_cts`` database, allowed to end congested, gave::

   Layer   Resource   Demand   Usage    Overflow
   M2      1591098    378399   23.78%   32755
   M3      1959492    491478   25.08%    3814
   M4      1519368    281926   18.56%    4872
   M5      1563859    204945   13.11%     585
   M6      1124702    182934   16.27%    1881
   M7      1105646     56871    5.14%     620
   Total   8864165   1596553   18.01%   44527

Of the 13,004 congested tiles, 12,107 lie over a lane with no capacity left,
because the lanes' abstracts block M1 to M6 over their whole area, and 835 in
the vertical channels. None lies in the strip. The nets through them join
repeaters on both sides of a lane, for example ``net57277`` from ``wire57278``
at x = 567.6 um (between lanes 2 and 3) to ``wire57277`` at x = 429.2 um
(between lane 2 and the column), and ``net43588`` from lane 3's address
repeater at x = 569.6 um to ``u_bank7`` at x = 383.8 um. Lane 3's buses (and lane
0's) must leave along the strip, and the repeaters that placement put beside
the lanes' pins pull their routes straight across the lanes instead.

Open
----

The block was not routed in detail, and no GDS or sign-off run of the block
exists. The causes to work on next are the bus repeaters placed in the
channels between lanes (they belong in the strip, with placement blockages
over the channels), the lanes' bank address budget against 200 um of wire, and
whether lanes 0 and 3 should keep their banks in the column.
