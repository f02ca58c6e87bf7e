lane-eco-1: the timing ECO on the routed lane, stopped in routing
==================================================================

The ECO stage (``flow/scripts/eco.tcl``, 8 threads) ran on ``lane-final-3``'s
filled database with its own extraction (``5_4_eco.spef``), against the flow's
``func_eol`` constraints with the tree built. Its first run in the previous
record stopped with DRT-1231 on ``u_deliver.u_requests.entries[65]/SE``, a cell
that the ECO had not touched.

Repair
------

The repair reached the sign-off figures of ``lane-signoff-2`` and closed them at
its own parasitics::

   ECO before: setup -15.1 ps, hold -25.5 ps, slew violations 90, capacitance violations 0
   final |       0 |      21 |        0 |      0 |     0 |    +0.0% |    8.261 |     -726.3 |        0.0 |      0 |
   [INFO RSZ-0046] Found 2471 endpoints with hold violations.
   final |      28 |      12 |            0 |    +1.6% |  11.838 |   0.000 | u_locate.u_slot_memory.bank0_word[21]$_DFF_P_/SI
   clock_sinks: u_locate.u_slot_memory.merge_late_source[1]$_DFF_P_/CLK at 108.6 ps on clknet_5_3__leaf_clk_core_regs,
     nearest leaf register 44.9 um away, given repeater clkbuf_sink_0
   ECO transition round 0: 24 buffers sized up, 8 buffers added, 0 pins not mended
   ...
   ECO transition round 3: 2 buffers sized up, 1 buffers added, 0 pins not mended
   ECO cells: 74629 before, 77067 after, 2473 new or resized, 0 removed, 4903 nets to route again

The hold repair's own summary names 12 buffers, while the cell count grew by
2,438 and the area by 1.6%; the count was taken from the database.

Routing
-------

The first attempt of this run stopped when the DRT-1231 fallback looked the named
cell up without the escapes that the router prints (fixed in ``eco.tcl``: the
name is looked up as printed, then unescaped, then as a pattern). The second
opened the 397 nets within 3 um of that pin before routing
(``PPK_ECO_ACCESS_PINS``)::

   [INFO DRT-0199]   Number of violations = 6804.
   [INFO DRT-0267] cpu time = 03:03:55, elapsed time = 00:24:39, memory = 23415.00 (MB), peak = 25474.91 (MB)

Each iteration of the ECO's routing takes as long as one of a first routing of the
lane (25 minutes on 8 threads, 25.5 GB), and the block's detailed routing (21.4
GB) cannot run beside it on this machine. The run was stopped halfway through its
second iteration so that ``top-final-3`` could route. The lane therefore stays at
``lane-final-3`` for this session's block run and sign-off, and its ECO has to be
run again to the end, alone on the machine, about two hours.
