lane-final-7: the lane's fabric paths repaired to the split north budget
========================================================================

``lane-final-6`` (RTL c09af75) took the block's whole 420 ps north budget at its ``bf``
pins, so the block's port buffer, its wire and the derates on its clock path to the lane
had no room, and ``top-final-5`` met its own sign-off only by delaying every lane's clock.
``constraints/ppk_lane.sdc`` now gives the fabric inputs and outputs 480 ps (the block
keeps 60 ps, derived in the specification's *Fabric budget at the lane pins*), and a fifth
ECO round (``5_11_eco``, ``5_12_fix``) repaired the lane's routed database to it. The run
went on from ``lane-final-6``'s fourth route fix (``5_10_fix``, copied from its build into
a clone of 60090ee under ``/var/cache``), on 8 threads, then the flow's finish on 4.

Before the round
----------------

sta on ``5_10_fix`` with its SPEF at SS in ``func_eol`` (the sign-off mode that binds),
worst setup slack from each group of fabric pins, first at 420 ps and then at 480 ps:

=========================  ==========  ==========
Pin                        420 ps      480 ps
=========================  ==========  ==========
``bf_ur_valid[3]``         +36.7       -23.3
``bf_pk_valid``            +53.2       -6.8
``bf_up_ready``            +55.1       -4.9
``bf_ur_valid[1]``         +59.3       -0.7
fabric outputs             +61.3       +1.3
=========================  ==========  ==========

At 420 ps ``bf_ur_valid[3]`` reached ``u_deliver.u_requests.ready[3]`` through a hold
buffer, the input buffer, an AND3, two wire repeaters and four more gates, all RVT or LVT
(383.6 ps from the pin).

Fifth ECO round
---------------

From ``logs/.../5_11_eco.log`` and ``reports/.../eco5.txt``::

   ECO before: setup -23.4 ps, hold 8.9 ps, slew violations 0, capacitance violations 0
   [INFO RSZ-0051] Resized 125 instances: 37 up, 0 up match, 0 down, 88 VT
   ECO after repair (new nets estimated): setup 21.6 ps, hold 8.9 ps, slew violations 0
   ECO cells: 77019 before, 77034 after, 119 new or resized, 0 removed, 233 nets to route again
   ECO: every signal net (73629) loses its wires and is routed again from its guide
   after: setup 20.8 ps, hold 8.2 ps, slew violations 0, capacitance violations 0
   detailed routing violations after the ECO: 0

Detailed routing took about 40 minutes (violations by iteration 19,054, 2,611, 1,539, 45,
15, 7, 7, then 0). The route fix had nothing to route round. After the round, at 480 ps
(sta on ``5_12_fix`` with its SPEF)::

   fabric inputs: 1027 endpoints, worst +23.0 ps (bf_ur_valid[1]), 33 under 40 ps
   fabric outputs: 198 endpoints, worst +61.2 ps (bf_ur_ready[1])
   bf_ur_valid[3] +87.7 ps, bf_ur_valid[0] +32.3 ps, bf_up_ready +35.6 ps, bf_pk_valid +48.2 ps

The round's own report lost its last lines: ``eco.tcl`` was replaced in the clone while the
round ran (the block's new clock-net transition repair), and the running session, which
reads its script as it goes, stopped with ``invalid command name "ndex"`` after it had
written the database, its SDC, the extraction and the report's figures above. The round was
not run again.

Finish and sign-off
-------------------

The flow's finish ran on 4 threads and ``make lane-abstract`` wrote the views from its
``6_final`` database (the LEF is unchanged; the slow view's longest ``clk_core`` tree path
is 302.6 ps, 303.4 ps before). ``signoff run signoff/ppk_lane.toml -j 4 --record`` in the
same clone, beside the block's tree, routing and first ECO round (``lane-signoff-9``,
35 min)::

   SIGNOFF PASS ppk_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.020824 hold_slack_ns=0.008234 synth_cells=56988 timed_endpoints=80068
            cell_area_um2=9783.7 wire_length_um=3.7901e+05 power_mw=44.447

The mutant survivors are the same three (14, 17 and 101).

The lane's own clock tree spreads its late ``clk_core`` arrivals over 79 ps at SS in
``func_eol`` (267.2 to 346.1 ps from the pin, 287.0 to 338.4 ps for the middle 90%; sta on
``6_final`` with its SPEF). The latest flops hang behind the clock gates of the merge
window's beat slots, one of them behind a BUFx4f_L that an earlier round's transition repair
put into the clock. That spread, with the derates across two lanes' trees, binds the block's
flat skew; it was not changed here.
