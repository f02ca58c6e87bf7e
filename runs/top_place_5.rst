top-place-5: the block with plain channels
==========================================

The block was placed again from the RTL of commit 427fdcc with soft placement
blockages over the four channels beside the lanes (``ppk_floorplan.py``), so
that bus repeaters stay in the strip and the column instead of pulling lane 3's
buses across lane 2 (``top-route-1``). Hard blockages were tried first and
stopped detailed placement (DPL-0036, 189 repair buffers that could not leave
the 190 um long channels). The lane views were those written from the lane's
``4_cts`` database, whose clock-to-output arcs include the lane's clock tree.

::

   mode func_eol, slow corner, scan_en held at 0, placement parasitics
   cells 40601 (flops 4507, clock gates 8, SLVT 11.3%)
   cell area 5380 um2, macros 12 (112554 um2), core 166398 um2, utilization 70.9%
   setup WNS -508.3 ps, TNS -13202.7 ps, hold WNS 40.0 ps

The worst endpoints are the banks' address and enable pins from the lanes
(``u_bank0.u_macro/addr_in[6]`` at -508.3 ps). At placement the block's clocks
are ideal while the lanes' views now carry their 217 to 306 ps of clock tree in
every clock-to-output arc, so this figure is not comparable with
``top-place-4`` (-42.7 ps, views from the placed lane); the clock tree that
follows in ``top-route-2`` balances the block to the lanes. The same shift
shows on the lanes' inputs from the block.

Not checked here: routing, which continues in ``top-route-2``.
