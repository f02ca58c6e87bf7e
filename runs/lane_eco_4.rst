lane-eco-4: a second timing ECO round on the lane, changed nets only
====================================================================

``flow/scripts/eco.tcl`` of commit 6e9c815 (in a copy taken before the run) on
``lane-eco-3``'s routed database (``5_4_eco.odb``), its constraints
(``5_4_eco.sdc``, with the 100 ps read-data minimum) and the extraction that
``lane-eco-3`` wrote after routing, 10 threads, 18:42 to 19:56. Settings given on
the command line (``/var/cache`` script, not the Makefile's lane rule): setup
margin 10 ps, hold margin 5 ps with hold repair not allowed to break setup
(``PPK_ECO_HOLD_KEEP_SETUP=1``), the second repair pass, at most 20 router
iterations (``DETAILED_ROUTE_END_ITERATION=20``), only changed nets routed
again, and the 402 nets round ``u_deliver.u_requests.entries[65]/SE`` opened as
in ``lane-eco-1``.

From ``reports/.../eco2.txt``::

   hold margin 5 ps, setup margin 10 ps
   before: setup -17.7 ps, hold 5.0 ps, slew violations 35, capacitance violations 0
   after the second repair (new nets estimated): setup 10.1 ps, hold 6.2 ps, slew violations 9, capacitance violations 0
   after: setup -5.6 ps, hold 6.1 ps, slew violations 32, capacitance violations 0
   cells (fill left out): 76806 before, 76813 after, 578 new or resized, 0 removed; 1217 nets routed again
   detailed routing violations after the ECO: 0 (every signal net routed again: 0)

The first setup pass found 405 endpoints and left 17 at +0.5 ps (505 cells
resized); the transition repair then broke 301 endpoints again, and the second
pass resized 503 cells to reach +10.1 ps. The worst endpoints after extraction
are again the merge's beat entries (``entries[1089]`` -5.6 ps, ``[923]`` -5.0,
``[1255]`` -3.3, ``[346]`` -2.2, ``[1010]`` -1.5).

Routing 1,619 nets took an hour on 10 threads (4,427 violations after the first
iteration, 19.7 minutes; 0 at the end), as long as ``lane-eco-3``'s routing of
every net on 14.

Findings
--------

- The estimate of a changed net, from placement, was 15.7 ps more optimistic than
  its routed extraction on the worst paths, and let 23 transition misses through
  (9 estimated, 32 extracted). The resized cells keep their place, so their nets'
  new routes, not the cells, carry the difference: the router detours round the
  dense merge.
- With the repair's margin at 10 ps the result still missed. A margin of about
  25 ps on setup and a transition limit some 20% under the 90 ps for the repair's
  own check are the next settings to try, or the repair judged after a global
  route of the changed nets rather than from placement estimates.

Sign-off (lane-signoff-4)
-------------------------

Finish (fill, final report, GDS, 12 threads) 20:12 to 20:19, views (one corner a
session) to 20:22, then ``signoff run signoff/ppk_lane.toml -j 8 --record``, 20:22
to 20:53::

   SIGNOFF OPEN ppk_lane (not signed off): 25 passed; open: slack, electrical
   fail slew/func/SS: 32 pins over; worst _58078_/C 0.1168 ns (at most 0.09), _54307_/C 0.1167 ns (at most 0.09)
   fail slew/func/TT: 19 pins over; worst _58078_/C 0.1134 ns (at most 0.09)
   fail setup/func_eol/SS: -0.005645 ns (at least 0), u_locate.u_slot_memory.merge_late_source[0]$_DFF_P_/QN
        to u_deliver.u_merge.u_beats.entries[1089]$_DFF_P_/D; 12 of 19278 endpoints miss, by 0.02144 ns in all
   PASS  clocks       32 of 32 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

A read of ``6_final.odb`` for the pins over the limit: ``_58078_/C`` (116.8 ps)
is one of 23 loads of ``eco_slew_net_4_040279``, driven by the ECO's BUFx12f
placed at the old driver; ``_55200_/C`` is one of 6 loads of another ECO
buffer (BUFx8). A stronger buffer at the driver does not mend a long net's far
loads: such a net needs its loads split between buffers placed among them.

Sign-off's setup figure equals the ECO's own after extraction. Every check but
slack (one item of 72) and electrical (12 transition items of 25) passes. The
lane's views in ``build/flow/ppk_lane/views`` are now this database's; the block
(``top-final-3``) was built against ``lane-final-3``'s.
