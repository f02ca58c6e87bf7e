lane-eco-3: the lane's timing ECO, every net routed again, to GDS and views
==========================================================================

``flow/scripts/eco.tcl`` of commit 6e9c815 (in a copy taken before the run) on
``lane-final-3``'s filled database and its own extraction (``5_4_eco.spef``),
14 threads, with the Makefile's lane settings: hold margin 15 ps, setup margin
5 ps, setup and hold repaired again after the transition repair
(``PPK_ECO_SECOND_PASS``) and every signal net routed again from its guide
(``PPK_ECO_REROUTE_ALL``). The constraints were ``lane-final-3``'s
``5_1_grt.sdc`` with the minimum input delay of the 256 ``bank0/1_rdata`` ports
set to 100 ps, as ``constraints/ppk_lane.sdc`` sets it since commit 2c00752
(``sed`` on the copy; a run from a clean checkout reads the new value at every
stage). The finish stage (fill, final report, GDS, 14 threads) and the views
(``make lane-abstract ABSTRACT_SOURCE=6_final``, one corner a session) followed.
Run from 17:15 to 18:40.

Repair
------

From ``reports/.../eco.txt``::

   hold margin 15 ps, setup margin 5 ps
   before: setup -15.1 ps, hold 2.3 ps, slew violations 90, capacitance violations 0
   after the second repair (new nets estimated): setup 8.2 ps, hold 15.0 ps, slew violations 0, capacitance violations 0
   after: setup -17.7 ps, hold 5.0 ps, slew violations 35, capacitance violations 0
   cells (fill left out): 74629 before, 76806 after, 2743 new or resized, 0 removed; 5501 nets routed again
   detailed routing violations after the ECO: 0 (every signal net routed again: 1)

With the new budget the worst hold at the ECO's own timer was +2.3 ps (it was
-25.5 ps with 0 ps on the read data), and hold repair to the 15 ps margin no
longer cost setup (+8.2 ps after it; -146.9 ps in ``lane-eco-2``). It still
found 2,215 endpoints under the margin, mostly scan inputs, and the cell count
grew by 2,177. The transition repair then left 368 endpoints failing setup by up
to 29.7 ps, and the second setup pass (605 cells resized, 465 of them to a
faster flavour) brought them back to +8.2 ps.

Routing
-------

All 67,973 signal nets lost their wires and were routed again from their
guides::

   iteration 0: 18905 violations, 15.7 min        iteration 4: 7, 1.5 min
   iteration 1:  2555, 18.5 min                   iteration 5: 7, 0.8 min
   iteration 2:  1875, 12.6 min                   iteration 6: 0, 5.2 min
   iteration 3:    29,  6.3 min
   total 1 h 0 min 38 s, peak 26.8 GB

Against ``lane-eco-2``'s 3.3 hours to one stuck violation, the full routing
ended clean in an hour.

Result
------

Extracted after routing (the ECO's closing summary, its own timer, both corners,
``func_eol`` with the tree built): setup -17.7 ps at SS, hold +5.0 ps, 35
transition misses. The five worst setup endpoints are
``u_deliver.u_merge.u_beats.entries[1025]``, ``[1045]``, ``[859]``, ``[879]`` and
``[842]`` (-17.7 to -15.6 ps), the merge paths that ``lane-signoff-2`` named
too. Routing every net again changed the parasitics of nets that the repair had
timed on the old extraction: the 25.9 ps lost between the estimate and the
extraction is that difference. Hold fell from the 15 ps margin to 5.0 ps for the
same reason.

Sign-off (lane-signoff-3)
-------------------------

``signoff run signoff/ppk_lane.toml -j 4 --record`` on this database and its views,
18:42 to 19:55::

   SIGNOFF FAIL ppk_lane (not signed off): 24 passed; failed: clocks; open: slack, electrical
   fail setup/func_eol/SS: -0.017678 ns (at least 0), u_locate.u_slot_memory.merge_late_source[1]$_DFF_P_/QN
        to u_deliver.u_merge.u_beats.entries[1025]$_DFF_P_/D; 203 of 19278 endpoints miss, by 1.377 ns in all
   fail slew/func/SS: 35 pins over; worst _58078_/C 0.1166 ns (at most 0.09)
   fail slew/func/TT: 18 pins over; worst _58078_/C 0.1117 ns (at most 0.09)
   FAIL  clocks       32 of 33 items passed
        fail pending/*: nothing fails under the pending row ppk_lane:clocks: remove the row
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed

Every hold item passes (worst +5.0 ps), and the clock pin that
``lane-signoff-2`` found over the clock transition limit is within it: the
``clocks`` check fails only on its stale pending row, since removed. Sign-off's
setup figure equals the ECO's own after extraction (-17.7 ps).

A second round on this database followed (``lane-eco-4``): setup -5.6 ps and 32
transition misses after its routing.
