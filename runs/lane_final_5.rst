lane-final-5: the lane with per-port request channels
=====================================================

``make lane-final NUM_CORES=10`` on a clean clone of c09af75 (one request channel per read
port, the ring node's status check), 13:17 to 16:47, when the run was stopped after its
second ECO round and route fix. Its outline came out one grid step taller than the one
fixed at RTL freeze, so it does not go on to sign-off: the generator now keeps the frozen
outline (3322dc5), and the lane is built again from that commit (``lane-final-6``).

::

   stage                       setup WNS   hold WNS   notes
   synthesis                   --          --         12,940 um2 with SRAMs, 7,436 um2 of cells
   floorplan                   --          --         131.76 x 193.32 um, 52.7% (frozen 131.76 x 192.24)
   placement                   +39.5 ps    +11.7 ps   60,501 cells, 9,530 flops, SLVT 12.7%, 57.4%
   clock tree                  +19.2 ps    +7.2 ps    8,726 hold buffers
   global routing              +19.4 ps    --         no overflow, 486,851 um, 121 hold buffers
   detailed routing            --          --         0 violations, 28 min on 10 threads, 23.5 GB
   first ECO round             +0.7 ps     +9.0 ps    from +13.0 / +5.2 ps and 64 transitions; 4 left; 987 nets routed, 0 violations
   second ECO round            +21.5 ps    +9.7 ps    no transition miss; 259 nets routed, 406 violations left
   route fix                   +25.2 ps    +8.8 ps    29,285 nets round the violations routed again, 0 violations

Figures after routing are at the flow's own extraction in ``func_eol``. The second round's
406 violations were metal spacing between the gated clock roots (non-default rule) and the
supply rails on M1 and M2, at cells the round had not touched; the route fix cleared them in
four iterations. The third round, transition only, had nothing to repair but routed 40
nets again, stopped with DRT-1231 on ``u_locate.u_slot_memory.write_data[59]``'s scan
enable and was rerouting 548 nets round it when the run was stopped.

The new request registers pass without a miss at every stage: at placement the worst
path from a ``bf_ur`` input is ``ready[2]`` (+161.9 ps setup), and the inputs of the
channel registers hold +112.6 ps at FF. ``bf_ur_valid`` and ``bf_ur_last`` in the lane's
SDC match all four bits of each bus (8 ports).

Not run on this lane: the last two ECO rounds, the finish stage and sign-off.
