top-place-4: the block with registered bank read data and the codeword slice
============================================================================

The block was synthesized and placed from the RTL of commit 427fdcc against the
views of the lane placed in ``lane-place-3`` (written from its ``3_place``
database). The lanes now register the bank read data at their inputs, and the
top passes each lane's codeword stream through a two-entry register slice, so
``tx_ready`` comes from a top register. The outline stayed at 708.912 by
237.6 um, since the column takes up the lane's 0.43 um of extra width.

::

   mode func_eol, slow corner, scan_en held at 0, placement parasitics
   cells 38360 (flops 4507, clock gates 8, SLVT 10.7%)
   cell area 5021 um2, macros 12 (112554 um2), core 166398 um2, utilization 70.7%
   setup WNS -42.7 ps, TNS -42.7 ps, hold WNS 40.3 ps

=============================  ================  ================
Figure                         ``top-place-3``   ``top-place-4``
=============================  ================  ================
placed cells                   36,552            38,360
flops                          3,439             4,507
setup WNS (ps)                 -261.9            -42.7
setup TNS (ns)                 -27.3             -0.04
worst path                     bank read data    port 3 to the
                               to lane 0         inbound crossbar
=============================  ================  ================

The bank read data and ``tx_ready`` paths no longer appear among the worst.
One endpoint fails: ``u_rx_port3.read_pointer`` to
``u_inbound_xbar.g_lane[0].busy``, 400 ps of logic at the south column and
about 450 ps of repeated wire to the state of lane 0's slot at the west end of
the strip. The 1,068 flops of the codeword slices raise the top's own scan
chains to about 1,110 flops. The placed report also lists transition misses on
the top's scan outputs (up to 2,182 ps on ``scan_out[51]``), which repair before
global routing now repeats (50 um wire limit).

Not run here: the clock tree and routing, which continue in ``top-route-1``.
