top-grt-probe: where the block's global routing overflows
=========================================================

Three global routes of the placed block of ``top-place-5`` (``3_place.odb``, no
clock tree, no long-wire repeaters, 15 congestion iterations, congestion allowed)
were compared to find the cause of the overflow in ``top-route-1`` and
``top-route-2``. Only the layer adjustments differ.

::

   run   M2, M4, M6   M3     M5, M7   total overflow   runtime
   d     0.25         0.25   0.25     2457             10:01
   e     0.25         0.05   0.05     1204             05:13
   f     0.25         0.15   0.05     1261             07:02

   d: Layer  Resource  Demand   Usage (%)  Max H / Max V / Total Overflow
      M3     1959492   514194   26.24%     0 /  3 / 941
   f: M3     2139020   495537   23.17%     0 /  0 /   0

Binned by region, the overflow of the congestion report (one unit a net over
capacity in a tile) lay as follows::

   region      d      e     f
   channels    768    1     1
   lane 0      171    0     0
   lane 1      446    229   229
   lane 2      240    228   228
   lane 3      153    0     0
   column      15     0     0
   strip       2      0     0

In ``d`` the channels' overflow sat at their mouths, from y = 30 to 50 um, where
lane 0's and lane 3's 628 fabric-edge nets turn down to the strip: at 0.25 a
12 um channel holds about 525 vertical routes a tile row. The overflow in lane
tiles lay beside the same mouths, where routes were pushed over the lanes'
blocked layers. With more of M3, M5 and M7 (``e``, ``f``) the channels were
clear, and what was left was two nets, ``clk_ring`` and ``net53645``, each
crossing lanes 1 and 2 in one tile row: their pins stood on the west edge beside
lane 0, which lies 0.2 um from the core's edge, with no room to turn down to the
strip.

Fixes that followed (``top-place-6``): the west-edge pins beside the strip
(``ppk_floorplan.py``), and layer adjustments of 0.15 on M3 and 0.05 on M5 and
M7 at the block (``PPK_VERTICAL_ADJUSTMENT``, ``pre_global_route.tcl``), the
setting of ``f``; M3 keeps more reduction than ``e`` for the cells' pin access.

Not shown here: overflow with the clock tree and the long-wire repeaters, and
detailed routing at these adjustments.
