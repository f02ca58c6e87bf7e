top-place-7: flipped banks and a ready flop for the lane
=======================================================

After ``top-final-2``'s tree, the block missed at the upper banks' addresses
(-99 ps at ``u_bank1``) and at ``u_lane0/tx_ready`` (-116 ps). This run tried two
changes in a WORK_HOME of its own, from synthesis to the clock tree, beside
``top-final-2``'s detailed routing (3 threads):

- Every bank is flipped about the x axis (``MX``, or ``R180`` for a bank that faces
  east). The SRAM's address, enable and clock pins lie 78 to 84 um up its pin edge,
  and flipped they face the lanes' bank pins at the lanes' south corners. A flipped
  SRAM starts 0.024 um past the 2.16 um grid, which keeps its M4 pins on M4 tracks.
- The codeword slice (``ppk_codeword_skid``) keeps two copies of its ready flop,
  one for its own logic and one that drives the lane's ``tx_ready`` alone. Both
  carry a keep attribute.

The top-level testbench passes with the slice change (``signoff run ... --only
lock,design,bench``: 15 of 15 bench items).

Placement
---------

====================================  ====================  ====================
``func_eol``, SS, placement RC         ``top-final-2``       ``top-place-7``
====================================  ====================  ====================
setup WNS                              -210.7 ps             -58.0 ps
setup TNS                              -1,887.0 ps           -72.9 ps
``u_lane0/tx_ready``                   -210.7 ps             -58.0 ps
``u_lane3/tx_ready``                   -146.9 ps             met
worst bank address                     -190.1 ps             -7.5 ps (``u_bank7``)
cells                                  35,198                37,095
====================================  ====================  ====================

A second attempt moved the ready copy, and the buffers between it and the lane,
to 1 um outside each lane's ``tx_ready`` pin after global placement. The copy's
own input then missed by 582 ps (``g_codeword_skid[0].u_skid.in_ready/D``): its
logic reads the lane's ``tx_valid`` and the crossbar's grant in the slice, so the
path ran from lane 0 to the column and back. That hook was dropped.

Clock tree
----------

The lane's views were rewritten from ``lane-final-3``'s routed database while
this run was placing, so its tree read the routed lane's insertion of 296.0 ps
(317.6 ps from global routing)::

   clock_balance: lane pins 189.9 ps, lane insertion 296.0 ps, target 460.9 ps
   clock_balance: block registers 481.4 ps, 0 stages to add
   clock_balance: u_bank0.u_macro/clk at 458.3 ps ... u_bank3.u_macro/clk at 494.3 ps
   [INFO RSZ-0046] Found 3083 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2525 hold buffers.

Timed by ``report_placed.tcl`` with ``PPK_TREE_BUILT=1`` (placement parasitics,
clocks propagated, the SDC's budgets from the registers' mean arrival)::

   setup WNS -10.1 ps, TNS -21.7 ps, hold WNS 25.6 ps

   u_lane1/bf_ur_port[0] (ppk_lane)      928.01  938.11  -10.10 (VIOLATED)
   u_lane2/bf_ur_port[0] (ppk_lane)      930.80  939.38   -8.57 (VIOLATED)
   u_tx_port2.fs_tx_data[52]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1316.65 1318.21   -1.56 (VIOLATED)

against -116.3 ps, TNS -1,200.9 ps and 7,174 hold buffers for ``top-final-2``.
The bank addresses and ``tx_ready`` no longer appear. This database was not routed:
``top-final-2`` holds the routed block of commit 95fc87f, and the next block run
starts from this RTL and floorplan.
