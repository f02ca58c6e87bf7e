lane-final-4: the lane rebuilt from synthesis, with repair margins and a corrected clock tap
=========================================================================================

The build folder was empty at the start of this run (a new machine), so the lane was
built again from the committed sources: ``make lane-route``, then the two ECO rounds,
the finish stage and the views, each from a copy of the working tree taken before the
stage (the flow scripts of the commits named below). RTL of 61c0fc8, 11 threads (14 for
the first attempt's placement).

Changes against ``lane-final-3`` and ``lane-eco-4``:

- ``SETUP_SLACK_MARGIN = 20`` for the lane (6c9f9c1): setup is repaired to +20 ps at the
  clock tree and at global routing.
- ``clock_sinks.tcl`` (d065a71): a register whose clock pin is far from every leaf gets
  its repeater chain from the tree buffer that gives it its neighbours' arrival, not from
  its own leaf.
- ECO (6c9f9c1, c82e28f): margins 25 ps setup and 10 ps hold (hold repair may not break
  setup), transition repair to 72 ps (80% of the limit) that splits far loads among new
  buffers, sizes up any driver and mends port-only nets; a second round on the first
  round's extraction, routing changed nets only.

First attempt (stopped)
-----------------------

Placement, clock tree and global routing with the old ``clock_sinks.tcl``: the repair
reached +27.3 ps at the tree's own estimate but global routing ended at -4.7 ps setup.
The worst path started at ``u_locate.u_slot_memory.merge_late_source[1]``, whose clock
pin the old script had hung below four BUFx8 repeaters under its leaf
(``clkbuf_5_3__f_clk_core_regs`` at 292.3 ps, the flop at 416.7 ps), while the merge
flops it launches to were clocked at 271 ps. Across the lane's 9,276 ``clk_core``
flops the clock arrived from 308.1 to 410.8 ps at the clock tree (placement parasitics,
slow corner, no derate); 98% lay between 309.5 and 352.0 ps. Detailed routing was stopped
after 12 minutes, and the run started again from the clock tree with the new script.

Clock tree and global routing
-----------------------------

From ``logs/.../4_1_cts.log`` and ``5_1_grt.log``::

   clock_sinks: pins of clknet_5_3__leaf_clk_core_regs tapped from delaynet_8_clk_core, about 289.8 ps against 288.4 ps
   clock_sinks: 1 pins of clknet_5_3__leaf_clk_core_regs given 6 repeaters toward their centre
   (tree repair)    final | ... WNS 20.247 ...  0 violating endpoints
   (global route)   Total overflow 0; repair final | ... WNS 20.091 ...; hold 10.020

Stage times: synthesis 1.5 min, floorplan 1.2 min, placement 8.5 min, clock tree
4.6 min, global routing 8.3 min, detailed routing 31.4 min (0 violations, peak 24.3 GB).

ECO, first round (every net routed again)
-----------------------------------------

``make lane-eco`` as in commit 6c9f9c1's Makefile (its second round came later). From
``reports/.../eco.txt``::

   hold margin 10 ps, setup margin 25 ps
   before: setup 20.2 ps, hold 4.9 ps, slew violations 30, capacitance violations 0
   after the second repair (new nets estimated): setup 26.2 ps, hold 10.0 ps, slew violations 5, capacitance violations 0
   after: setup 19.4 ps, hold 4.8 ps, slew violations 19, capacitance violations 0
   cells (fill left out): 74031 before, 74451 after, 453 new or resized, 0 removed; 879 nets routed again
   detailed routing violations after the ECO: 0 (every signal net routed again: 1)

The routed lane met setup and hold before the ECO at its extraction (+20.2 ps and
+4.9 ps); the ECO was for the 30 pins over the transition limit. Routing every net again
moved setup by only 0.8 ps this time (by 25.9 ps in ``lane-eco-3``), since the repair
changed 453 cells where ``lane-eco-3`` changed 2,743. Of the 19 pins left over the limit,
seven were the inputs of the repair's own new buffers (up to 126.7 ps), five were output
ports or their buffers (``ring_out_data[0]`` 101.9 ps), which the repair had skipped, and
the rest outputs of existing buffers on long nets.

ECO, second round (changed nets only)
-------------------------------------

The rule that commit c82e28f adds to the Makefile (``5_5_eco.odb``: the first round's
database, its ``5_4_eco.sdc`` and its extraction after routing), run by its own command
lines from a copy of the working tree, 11 threads, 00:41 to 01:28. From
``reports/.../eco2.txt``::

   hold margin 10 ps, setup margin 25 ps
   before: setup 19.4 ps, hold 4.8 ps, slew violations 19, capacitance violations 0
   after the second repair (new nets estimated): setup 28.3 ps, hold 10.0 ps, slew violations 0, capacitance violations 0
   after: setup 10.4 ps, hold 6.6 ps, slew violations 1, capacitance violations 0
   cells (fill left out): 74451 before, 74545 after, 133 new or resized, 0 removed; 262 nets routed again
   detailed routing violations after the ECO: 9 (every signal net routed again: 0)
   pins without access point (DRT-1231), routed again with their neighbours' nets: 1 u_deliver.u_requests.write_pointer\[0\]$_SDFF_PP0_/SE

The transition repair split 14 load groups, laid 21 halfway repeaters and sized 39 cells
at its estimates; after routing one pin stayed over. Setup fell from +28.3 ps at the
estimates to +10.4 ps after extraction, again on the changed nets' routes. Routing stopped
once on a pin without access (202 nets opened round it) and then ended its 20 iterations
with 9 violations: metal spacing between new wires and the supply rails or two clock nets
that it had left in place, and one cut spacing.

Routing round the last violations
---------------------------------

``flow/scripts/route_fix.tcl`` (commit 5f78933, the Makefile's ``5_6_fix.odb``), 11 threads,
01:27 to 01:58. From ``reports/.../route_fix.txt``::

   violations before: 9; passes: 1; nets opened: 1708; violations after: 0
   after: setup 10.7 ps, hold 7.0 ps, slew violations 2, capacitance violations 0

The 1,708 nets include two clock nets named in the violations, opened whole. Routing
took 10 iterations (2,919 violations after the first, 0 at the end). The two pins over
the transition limit are ``eco_slew_0_4337752/A`` (106.0 ps, the input of a repeater that
the second round laid halfway along a long net) and ``wire36772/Y`` (96.0 ps).

Finish (fill, final report, GDS, 12 threads) took 4 minutes and the views (one corner a
session) 4 more; ``build/flow/ppk_lane/views`` now holds this lane's views. The layout
picture is ``doc/figures/ppk_lane_routed.png`` (``flow/scripts/save_layout.tcl`` on
``6_final.odb``).

Sign-off (lane-signoff-5)
-------------------------

``signoff run signoff/ppk_lane.toml -j 6 --record`` at commit 5f78933 (signoff 1.6d),
02:14 to 02:39, beside the block's routing::

   SIGNOFF OPEN ppk_lane (not signed off): 26 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  electrical   21 of 25 items passed
         fail slew/func/SS: 2 pins over; worst eco_slew_0_4337752/A 0.106 ns (at most 0.09), wire36772/Y 0.09596 ns (at most 0.09)
         (the same 2 pins in func_eol, shift and shift_eol at SS; every TT and FF item passes)
   PASS  slack        72 of 72 items passed
   PASS  clocks       32 of 32 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed

Setup and hold pass in every mode at both corners, for the first time on the lane; the
sign-off's transition figures equal the flow's own after the route fix. The only open
item is the two pins, held in ``signoff/pending``.

ECO, third and fourth rounds
----------------------------

The Makefile's ``5_7_eco.odb`` to ``5_10_fix.odb`` rules (commit aa2a030), run by their
command lines from copies of the working tree, 9 and 14 threads, 02:29 to 03:26.

Third round, on the route fix's database and extraction, transition only (setup and hold
margins 0, no second pass). From ``reports/.../eco3.txt``::

   before: setup 10.7 ps, hold 7.0 ps, slew violations 2, capacitance violations 0
   after: setup -3.7 ps, hold 7.0 ps, slew violations 0, capacitance violations 0
   cells (fill left out): 74545 before, 74559 after, 19 new or resized, 0 removed; 36 nets routed again
   detailed routing violations after the ECO: 0 (every signal net routed again: 0)

Its 14 new buffers (4 among split loads, 8 halfway repeaters) and sized cells mended both
pins, and one path through its changed nets lost 14.4 ps after routing that its estimate
had not shown. (The finish stage that followed it was stopped; its ``6_final`` files were
written over by the fourth round's.)

Fourth round, setup sizing to 10 ps on the third round's extraction. From
``reports/.../eco4.txt``::

   before: setup -3.7 ps, hold 6.9 ps, slew violations 0, capacitance violations 0
   after repair (new nets estimated): setup 13.3 ps, hold 6.9 ps, slew violations 0, capacitance violations 0
   after: setup 12.9 ps, hold 6.8 ps, slew violations 0, capacitance violations 0
   cells (fill left out): 74559 before, 74559 after, 3 new or resized, 0 removed; 8 nets routed again
   detailed routing violations after the ECO: 0 (every signal net routed again: 0)

Three resized cells and eight nets routed again; the route fix after it found no
violation and wrote the database unchanged (setup +12.9 ps, hold +7.1 ps at its own
session's constraints). Finish and views followed, 03:18 to 03:27; the views in
``build/flow/ppk_lane/views`` and the layout picture are this database's from here on.

Sign-off (lane-signoff-6)
-------------------------

``signoff run signoff/ppk_lane.toml -j 14 --record`` at commit aa2a030 (signoff 1.6d,
no lane row in ``signoff/pending``), 03:30 to 03:46::

   SIGNOFF PASS ppk_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       32 of 32 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed

The lane partition is signed off on this database. Not run on it yet: the project's
scan shift simulation, the hand-off checks and the cell mix, and the block against its
views.
