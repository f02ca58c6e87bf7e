top-place-8: the block to global routing with long repeater chains laid again
=============================================================================

The block of commit 61c0fc8's RTL, built from synthesis to global routing against views
that ``make lane-abstract ABSTRACT_SOURCE=5_1_grt`` wrote from the first, stopped attempt
of ``lane-final-4`` (its global-routed database, clocks propagated, placement parasitics):
a trial of the block's flow, not the block that sign-off will read. Flow of commit
6c9f9c1 with ``clock_balance.tcl`` as in c3f2406, 4 threads, 22:28 to 22:51; global
routing again with the flow of c3f2406, 23:24 to 23:37.

Clock tree
----------

From ``logs/.../4_1_cts.log``::

   clock_balance: u_lane0/clk_core at 214.5 ps (latest 216.8 ps)
   clock_balance: u_lane1/clk_core at 219.0 ps (latest 216.8 ps)
   clock_balance: u_lane2/clk_core at 222.3 ps (latest 216.8 ps)
   clock_balance: u_lane3/clk_core at 216.8 ps (latest 216.8 ps)
   clock_balance: lane pins 218.1 ps, lane insertion 361.1 ps, target 554.2 ps
   (tree repair) worst slack max -26.46, worst slack min 7.87

The lane pins lay within 8 ps of each other at placement parasitics, so the new step gave
none of them a delay buffer. (The printed "latest" is lower than two of the pins: it was
read before the timer's update. The step took no buffer either way, and the figure is
not used further.)

Global routing, flow of 6c9f9c1
-------------------------------

No overflow; setup -156.6 ps at global-route parasitics (-4,471 ps in all). The worst
path ran from ``u_lane0/tx_data[118]`` through 22 BUFx2 and BUFx3 buffers over about
265 um into ``g_codeword_skid[0].u_skid.out_data[118]``: repair_design had laid the
wire buffers at placement parasitics, and the repair at global routing was off in the
block's settings.

Trial: the chains laid again at global routing
----------------------------------------------

A session on that database (a ``/var/cache`` script; ``rebuild_chains.tcl`` with a
placement estimate after each removal, since the resizer otherwise stops with EST-0104)::

   placement: -141.7 ps
   rebuild_chains: 102 chains, 1215 buffers removed, 304 added (BUFx6f every 60 um)
   placement after chains: -44.1 ps
   global routing after chains: -51.4 ps, hold -1.2 ps, 161 slew violations
   after repair_timing -setup (margin 20, global-route parasitics): -0.4 ps

Global routing, flow of c3f2406
-------------------------------

``pre_global_route.tcl`` now lays the chains again (paths under 60 ps at placement,
BUFx6f every 45 um, under the 50 um wire limit of the repair before it) and estimates
every net again at its end, and the block's settings turn the flow's repair at global
routing on::

   pre_global_route: setup -141.7 ps before the chains
   rebuild_chains: 102 chains, 1215 buffers removed, 422 added
   pre_global_route: setup -56.9 ps after the chains
   repair_design: 168 slew violations, 243 buffers inserted (69 s)
   repair_timing: 454 endpoints; final WNS -28.9 ps, 11 endpoints (113 s)
   hold repair: +10.1 ps; Total overflow 0; stage 12 min 39 s

The first attempt of this stage stopped with EST-0104 in the flow's repair_design, on
nets that ``pre_global_route.tcl`` had edited without the estimator; the closing
estimate mends that. The worst path left runs from ``g_codeword_skid[3].u_skid.in_ready``
(clocked at 555.2 ps, balanced to the lanes) into ``u_lane3/tx_ready``, whose view asks
237.7 ps of setup, across 330 ps of chain: the register sits in the column and the lane
pin 300 um east.

Detailed routing of this database, on 8 threads, started at 02:13 once the lane's
routing was done; see the runs table for its result.
