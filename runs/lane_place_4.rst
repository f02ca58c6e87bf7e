lane-place-4: the lane placed with the window fed from the read data registers
==============================================================================

``make latency`` finds four beats at 11 cycles from read request to lane port,
one over the specification's 10 (``tb/pending``). The candidate fix drops the
merge aligner's own register of the read word: the window takes its word from
the lane's bank and local read data registers through the 3:1 slot select, and
its tag stage moves one cycle earlier (``rtl/ppk_merge_aligner.sv``, 10 lines in
and 26 out). This run placed the lane with that change and the flow of commit
f053801 (``make lane-place``, two threads), to see what the select costs in the
window's cycle.

::

   mode func_eol, slow corner, scan_en held at 0, placement parasitics
   cells 59476 (flops 9346, clock gates 46, SLVT 10.5%)
   cell area 8477 um2, macros 4 (5618 um2), core 24552 um2, utilization 57.4%
   setup WNS -11.4 ps, TNS -81.8 ps, hold WNS 11.4 ps

   u_locate.u_slot_memory.merge_late_source[0]$_DFF_P_/CLK      0.00
   ... slot select, window rotate, beat FIFO write select ...
   u_deliver.u_merge.u_beats.entries[508]$_DFF_P_/D           898.07
   required 886.64, slack -11.43

=========================  ===============  ===============
Figure                     ``lane-place-3`` ``lane-place-4``
=========================  ===============  ===============
flops                      9,517            9,346
cells                      59,334           59,476
setup WNS (ps)             +2.0             -11.4
setup TNS (ns)             0.00             -0.08
=========================  ===============  ===============

The worst paths now run from the slot select's source register through the
select and the window's rotate into the beat FIFO's entries. In ``lane-route-1``
the tree and repair took the lane from +2.0 ps at placement to -27.6 ps after
the tree and +0.1 ps at global routing, so an 11 ps miss at placement is within
what repair has recovered before; that has not been run for this change.

Not run: clock tree, routing and sign-off of this change. The bench, mutants and
``make latency`` results of the change (8 cycles, 10 at most) are from its own
branch, on the RTL before the flow of f053801.
