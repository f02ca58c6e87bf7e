top-place-3: scan chains ordered along a Hilbert curve
======================================================

The block was placed again from the RTL of commit c7eefc9 with the same floorplan as
``top-place-2``. The only change is in ``flow/scripts/scan_insert.tcl``: each clock's
scan flops are ordered along a Hilbert curve over the die instead of a snake through
its rows. The lane views come from a placed lane, so these figures are estimates.

::

   cells 36552 (flops 3439, SLVT 9.0%)
   setup WNS -261.9 ps, TNS -27.3 ns (270 endpoints), hold +40.4 ps (slow), +4.4 ps (fast)

=============================  ===============  ===============
Figure                         ``top-place-2``  ``top-place-3``
=============================  ===============  ===============
setup WNS (ps)                 -330.9           -261.9
longest chain hop (um)         430              180
chain wire, top (um)           10,981           7,581
chain wire, lane (um)          19,911           13,081
=============================  ===============  ===============

The scan hop from ``u_inbound_xbar.slot_offset[9]`` to ``slot_offset[59]`` is gone
from the failing paths. The worst paths are now the bank read data to lane 0
(``u_bank0`` to ``u_lane0/bank0_rdata``, 251 ps in the SRAM and 9 repeaters over
291 um, arriving at 777 ps against 515 ps required, -262 ps) and to lane 3
(-233 ps), which need the registered-input walker fallback, and ``ROUTE`` through the
outbound crossbar's grant logic to the lanes' ``tx_ready`` (-148 ps at lane 3),
because ``tx_ready`` is combinational after that register. The bottom-row banks miss
by 21 to 27 ps.

``make flow-ci`` with this scan order passed end to end in 33 minutes at 6 cores
(lane floorplan check all passed, early sign-off PARTIAL at both levels).

Not run: clock tree, routing, hold repair.
