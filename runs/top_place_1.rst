top-place-1: first placement of the block
=========================================

The top (RTL of commit 189f541) was synthesized with the four lanes as macros,
using views written from ``lane-place-1``, and placed on a 722 x 242 um die with
the lanes in a row and the banks in the central column. The lane views come from a
placed, not routed, lane, so these figures are estimates.

::

   cells 35990 (flops 3439, clock gates 0, SLVT 9.3%)
   cell area 5375 um2, macros 12 (117208 um2), core 172558 um2, utilization 71.0%
   setup WNS -693.0 ps, TNS -175502.9 ps, hold WNS 40.6 ps

Every failing path ends at a lane's ``bank0_rdata`` or ``bank1_rdata`` pin. The
worst runs from ``u_bank6.u_macro/rd_out[126]`` to ``u_lane3/bank0_rdata[126]``:
250 ps in the SRAM, then 11 repeaters and about 690 ps of wire, against a
required time of 248 ps that the lane's view sets by its own walker loop.

::

   u_bank6.u_macro/rd_out[126] (fakeram_256x128)   250.70
   ... 11 repeaters (BUFx24, BUFx12f) ...          929.58
   u_lane3/bank0_rdata[126] (ppk_lane)              941.27 arrival
   library setup time (lane view)                  -661.18 -> 248.32 required

Cause: two faults add up. The floorplan put lane 3's banks in the column's west
half and lane 0's in its east half, so both buses cross the column (375 um from
``u_bank6`` to lane 3's pins), and the walker uses the bank's read data in the
same cycle. Timing the same placement with M6 wire instead of the platform's
estimate still gave 769 ps of arrival. The fixes are to assign the banks to the
column half on their lane's side, and to register the bank read data at the lane's
input (the three-cycle walker loop of ``lane-place-1``), so that the path from the
bank to the lane pins has a whole cycle.
