top-place-6: the block with its west-edge pins beside the strip
===============================================================

The block was floorplanned and placed again from the synthesized netlist of
``top-place-5`` (RTL 427fdcc), against the same lane views (``4_cts``), with one
change: the ring, reset and scan pins on the west edge now lie beside the strip
(y = 2.1 to 35.5 um) instead of beside lane 0 (36.6 to 226.7 um), where
``top-grt-probe`` found two of their nets routed across lanes 1 and 2.

::

   mode func_eol, slow corner, scan_en held at 0, placement parasitics
   cells 40087 (flops 4507, clock gates 8, SLVT 11.2%)
   cell area 5292 um2, macros 12 (112554 um2), core 166398 um2, utilization 70.8%
   setup WNS -437.6 ps, TNS -11655.9 ps, hold WNS 0.2 ps
   unconstrained endpoints 0

===========================  ===============  ===============
Figure                       ``top-place-5``  ``top-place-6``
===========================  ===============  ===============
cells                        40,601           40,087
setup WNS (ps)               -508.3           -437.6
setup TNS (ns)               -13.20           -11.66
===========================  ===============  ===============

The worst endpoints are again the banks' address and enable pins from the lanes
(``u_bank0.u_macro/addr_in[7]`` at -437.6 ps), with ideal clocks at the block
against lane views that carry the lanes' clock tree, as in ``top-place-5``.

Continued in ``top-route-3`` (clock tree and global routing with the block's
vertical layer adjustments).
