top-place-2: banks placed by lane side
======================================

The block was placed again from the RTL of commit c7eefc9, with lane views written
from ``lane-place-2`` and the floorplan generator now putting each lane's pair of
banks in the column half on that lane's side. The die came out at 708.9 x 237.6 um.
The lane views rest on a placed lane, so these figures are estimates.

::

   cells 36640 (flops 3439, clock gates 0, SLVT 9.1%)
   cell area 4809 um2, macros 12 (112222 um2), core 166398 um2, utilization 70.3%
   setup WNS -330.9 ps, TNS -27091.2 ps, hold WNS 40.1 ps

=============================  ===============  ===============
Figure                         ``top-place-1``  ``top-place-2``
=============================  ===============  ===============
setup WNS (ps)                 -693.0           -330.9
setup TNS (ns)                 -175.50          -27.09
worst bank read data (ps)      -693.0           -295.1
arrival at the lane pin (ps)   941.3            811.2
required by the lane view      248.3            516.1
=============================  ===============  ===============

The bank paths gained on both sides. The reassignment shortened the route from the
bank to the far lanes, and the split walker loop of ``lane-place-2`` asks for the
data 268 ps later. The worst bank path (``u_bank0.u_macro/rd_out[89]`` to
``u_lane0/bank0_rdata[89]``) still misses by 295 ps, so the top slots need the
three-cycle loop with the bank read data registered at the lane's input. That RTL
change is not made yet.

The worst endpoint is now a scan input (``u_inbound_xbar.slot_offset[59]/SI``,
-330.9 ps). The chain stitching by location left a long hop between two flops of
the inbound crossbar, and the flow's functional timing still checks the scan
flop's SI setup at the 0.9375 ns period. Shortening that hop, or ordering the
chain within the crossbar's placement, is the fix to try next.

Not run: clock tree, routing, the fast corner.
