lane-place-2: the lane with the split walker loop
=================================================

The lane was placed again from the RTL of commit c7eefc9: the walker loop split
between its read-data and address cycles, ``SECTOR_QUEUE_DEPTH`` 4, twelve scan
chain ports and the deliver side's clock gates. Floorplan and flow settings were
those of ``lane-place-1``, with the outline derived again from the new synthesis.

::

   cells 59443 (flops 9084, clock gates 43, SLVT 9.2%)
   cell area 8382 um2, macros 4 (5618 um2), core 24552 um2, utilization 57.0%
   setup WNS 0.4 ps, TNS 0.0 ps, hold WNS -4.4 ps

=============================  ================  ================
Figure                         ``lane-place-1``  ``lane-place-2``
=============================  ================  ================
synthesized cells              63,025            56,267
placed cells                   67,446            59,443
flops                          9,356             9,084
outline (um)                   134.8 x 196.6     131.3 x 192.2
setup WNS (ps)                 -199.4            +0.4
setup TNS (ns)                 -13.27            0.00
failing endpoints              463               0
longest scan chain             1,326             820
=============================  ================  ================

The worst path now ends in the pack drain's output queue
(``u_pack.u_buffer.queue[0][188]``, +0.4 ps), which ``tx_ready`` reaches through
the queue's shift enables, and the walker no longer appears among the worst
paths. The hold figure is before hold repair, which comes after the clock tree.
Every chain inverts at each flop (the scan flop has only QN); eleven chains on
``clk_core`` hold 819 or 820 flops and one on ``clk_ring`` holds 74.

Not run: clock tree, routing, hold at the fast corner.
