lane-place-3: the lane with registered bank read data
=====================================================

The lane was synthesized and placed from the RTL of commit 427fdcc, which
registers ``bank0_rdata`` and ``bank1_rdata`` at the lane's input (three-cycle
walker loop in top slots, merge latency 9) and takes ``tx_ready`` from the top's
codeword slice. The lane's SDC now budgets 700 ps for the bank read data and
250 ps for ``tx_ready``. Flow settings were those of ``lane-place-2``, and the
outline was derived again from the new synthesis at 53% utilization.

::

   mode func_eol, slow corner, scan_en held at 0, placement parasitics
   cells 59334 (flops 9517, clock gates 47, SLVT 8.1%)
   cell area 8480 um2, macros 4 (5618 um2), core 24634 um2, utilization 57.2%
   setup WNS 2.0 ps, TNS 0.0 ps, hold WNS 11.4 ps

=============================  ================  ================
Figure                         ``lane-place-2``  ``lane-place-3``
=============================  ================  ================
synthesized cells              56,267            56,199
synthesized area (um2)         --                12,865
placed cells                   59,443            59,334
flops                          9,084             9,517
clock gates                    43                47
outline (um)                   131.3 x 192.2     131.8 x 192.2
setup WNS (ps)                 +0.4              +2.0
longest scan chain             820               859
=============================  ================  ================

The 433 added flops are the two bank read registers, the merge's local read
register and the extra tag stage, and their four clock gates. The worst setup
paths are no longer at ``tx_ready`` or the bank read data. The placed report
lists transition misses on the scan outputs (up to 427 ps on ``scan_out[4]``,
driven by one BUFx2 from the chain's last flop) and on ``tx_data`` (up to
130 ps), which repair after the clock tree and at global routing is expected to
buffer.

Not run here: the clock tree, routing and the fast corner, which continue in
``lane-route-1``.
