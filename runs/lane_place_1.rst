lane-place-1: first placement of the lane
=========================================

The lane (RTL of commit d5e3ae5, ``SECTOR_QUEUE_DEPTH`` 8) was synthesized with
the project's settings and placed on the generated floorplan (135 x 197 um, 52.9%
starting utilization of cell and SRAM area). Scan flops were swapped in after the
floorplan and stitched into eight chains after global placement.

::

   cells 67446 (flops 9356, clock gates 11, SLVT 9.7%)
   cell area 9297 um2, macros 4 (5618 um2), core 25782 um2, utilization 57.8%
   setup WNS -199.4 ps, TNS -13274.0 ps, hold WNS 9.8 ps

Of 463 failing endpoints, 157 are in the header walker (worst -199 ps), 296 in
the pack drain's output queue (worst -19 ps) and 10 in the request input register
(worst -6 ps). The walker's worst path starts at ``bank0_rdata[2]`` with its
350 ps budget, selects the two length bytes by the header offset, adds and selects
the next position, and ends at the position register: 20 cells and 736 ps of
logic after the budget, against 536 ps available. The local SRAMs give the same
loop with 110 ps less at its start.

Cause: the loop put the SRAM access, the byte select, the add and the three-way
select into one cycle, and left the other cycle to carry the position register to
the address pins. Fix: the read-data cycle now only places the header bytes into
a register, and the address cycle adds the length in one prefix adder for each
memory, whose sum drives that memory's address. ``lane-place-2`` shows the result.

The cell count is 2.4 times the plan's 26,000. The flops alone (9,356) are a
third of that estimate: per-port request queues, the 48-byte pack window with its
28-byte input, the CRC delay lines and the output FIFOs were not in it. With the
kit's ABC mapping in place of ``-noabc`` the same RTL gave 58,022 cells, so the
count follows the logic, not the mapping. ``SECTOR_QUEUE_DEPTH`` is now 4, the
accepted depth nearest the estimate, and the specification carries the measured
size.

Not run: clock tree, routing, hold at the fast corner.
