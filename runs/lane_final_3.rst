lane-final-3: the lane's new clock tree through detailed routing, GDS and sign-off
=================================================================================

The lane of ``lane-route-2`` (RTL of bd4d6d9, the clock tree of commit 9c33251,
global routing without overflow) was routed in detail on 12 threads
(``do-5_2_route do-5_3_fillcell``), given the timing ECO stage, filled and streamed
to GDS, and judged by a full ``signoff run``.

Detailed routing
----------------

Detailed routing ended clean after nine iterations, in 1 h 30 min with a peak of
24.2 GB::

   [INFO DRT-0199]   Number of violations = 18571.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 2416.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 1587.
   [INFO DRT-0199]   Number of violations = 39.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 377778 um.
   Total number of vias = 679422.

against 20,661, 3,287 and 2,421 violations in the first three iterations of the
old tree's lane (``lane-final-2``), which was stopped after 1 h 45 min.

Timing ECO
----------

The ECO stage (``flow/scripts/eco.tcl``) ran on the routed lane for the first
time. Its first start stopped in the transition repair on an output port
(``STA-0100``, ``get_nets -of_objects`` takes no port; fixed in 942e48c). The
second read the routed lane at::

   ECO before: setup -15.1 ps, hold -25.5 ps, slew violations 90, capacitance violations 0

and resized 21 cells for setup, added hold buffers at a 15 ps margin and mended
the transition misses in four rounds (36 drivers sized up, 12 buffers added)::

   ECO cells: 74629 before, 77067 after, 2474 new or resized, 0 removed, 4904 nets to route again

Its detailed routing then stopped in the third iteration (1,774 violations left,
40 minutes in, 25 GB) on a pin of a cell that the ECO had not changed::

   [ERROR DRT-1231] Pin u_deliver.u_requests.entries\[65\]$_DFF_P_/SE does not have access point

``signoff help closing`` lists this stop for ECO routing on a routed block. The ECO
script now routes every signal net again from its guide when the router stops
with DRT-1231; that path has not been run yet. The ECO routing took as long and as
much memory as the first routing (25 GB), so the block's detailed routing waited
for it. The lane went on to fill and GDS without the ECO, from its clean detailed
routing.

Finish
------

The flow's final report at the slow corner (flow SDC, scan enable free)::

   wns max -15.06
   tns max -99.50
   setup violation count 14
   hold violation count 232
   max slew violation count 89

The views for the block were then written from ``6_final``, one corner a session
(``make lane-abstract``); the slow view's insertion is 296.0 ps, against 317.6 ps
from global routing.

Sign-off (``lane-signoff-2``)
-----------------------------

``signoff run signoff/ppk_lane.toml -j 3 --record`` at commit 61c0fc8 (the lane's
RTL is that of bd4d6d9), 83 minutes::

   SIGNOFF FAIL ppk_lane (not signed off): 20 passed; failed: gatesim, power, ir, parasitics, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Gatesim, power, ir, parasitics and record failed only because their rows from
``lane-signoff-1`` still stood in ``signoff/pending`` while the checks passed
("nothing fails under the pending row"), and those rows are now removed. Structure
and crossings, which failed in ``lane-signoff-1``, pass. What is left:

================================  ======================  ======================
Item                              ``lane-signoff-1``      ``lane-signoff-2``
================================  ======================  ======================
setup, SS ``func_eol``            -7.2 ps (2, outputs)    -15.1 ps (14, merge)
hold, FF ``func_eol``             -16.2 ps (133)          -25.3 ps (180)
data transition over 90 ps, SS    102 pins, 151.3 ps      89 pins, 148.2 ps
clock transition over 60 ps       none                    1 pin at TT, 101.2 ps
cells (``synth_cells``)           --                      56,055
wire                              --                      377,778 um
================================  ======================  ======================

The hold misses are again on the bank read data inputs, whose budget has a 0 ns
minimum. The clock transition miss is at
``u_locate.u_slot_memory.merge_late_source[1]$_DFF_P_/CLK`` at the typical corner
only, and has not been diagnosed. The mutant check passes with the same three
survivors as before (15, 18 and 101). The run's figures are in
``runs/signoff.csv`` (``--record``).
