clean-rebuild-2: ``make signoff`` from a clean clone
===================================================

A clone of the repository on a machine with an empty ``/var/cache``, built by
``make lane-final NUM_CORES=11`` from commit 3433142 (20:53 to 00:11), then, after a
fast-forward to commit 5b2cc0f, by ``make signoff NUM_CORES=11`` in the same folder
(from 00:12). Between the two commits only the top's RTL, the block's flow and the
lane's list of source files changed. The lane's synthesis no longer reads the top's own
modules (a021beb). Its ``1_2_yosys.v`` then names some buffered nets from another alias,
and its floorplan database is the same bit for bit (``cf755d56a03c``, checked by a
separate synthesis and floorplan in a build folder of its own). ``make signoff``
therefore found the lane up to date and went on with its views and the block.

The lane
--------

The flow's summary gives the same database hashes as ``clean-rebuild-1`` and
``lane-final-4`` from the floorplan to the tree (``cf755d56a03c``, ``895fc6165d4e``,
``f4106b54a59b``). Detailed routing took 2,225 s on 11 threads and ended with no
violation, and the four ECO rounds printed the figures of ``clean-rebuild-1`` line for
line (from the run's log)::

   round 1 (every net routed again):  after: setup 13.3 ps, hold 7.1 ps, slew violations 10
   round 2 (206 nets), route fix:     after: setup 20.4 ps, hold 6.6 ps, slew violations 2
   round 3, route fix:                after: setup 20.4 ps, hold 6.8 ps, slew violations 2
   round 4, route fix:                after: setup 20.3 ps, hold 6.6 ps, slew violations 0
   finish: worst slack max 20.26, tns max 0.00

``signoff run signoff/ppk_lane.toml -j 3 --record`` on this lane (``lane-signoff-7``,
00:12 to 00:58, beside the block's flow)::

   SIGNOFF PASS ppk_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.020257 hold_slack_ns=0.006605 cell_area_um2=9543.2 power_mw=43.834

The clone's folder had no lock beside it, so the tool compared none (N/A).
``signoff run signoff/ppk_lane.toml --only lock`` in the same clone, with the lock
beside it, passed (2 of 2 items). ``runs/signoff.csv`` holds the run's figures.

The block
---------

The block (RTL a021beb, relay slices moved below lanes 0 and 3 by ``relay_place.tcl``)
against these views, from the flow's logs and ``placed_timing.txt``::

   placement:       setup WNS +18.0 ps, hold WNS -1.4 ps (41,525 cells, 5,051 flops)
                    worst: lane 0's relay clock-gate enable from the column's slice
   clock tree:      worst slack max -10.64, worst slack min -9.29, 5,637 hold buffers
                    lane pins 218.1 ps, lane insertion 310.5 ps, target 503.6 ps
   global routing:  setup -62.4 ps before the chains, -26.2 ps after them (63 chains)
                    no overflow; repair to -3.5 ps setup (12 endpoints, u_lane0/bf_up_ready)
                    and -6.4 ps hold (u_lane2/bf_ur_port[1], RSZ-0064), 304 hold buffers

   detailed route:  0 violations after 36 min 15 s on 11 threads (23.2 GB at the peak)
   first ECO round: before, at the extraction of the routed block: setup -3.0 ps,
                    hold -17.9 ps, 75 transition misses; 14 chains laid again

The first round's repair reached +7.1 ps setup and no transition miss at its own
estimates, but left hold at -17.9 ps (RSZ-0064) at the lanes' ``bf_ur_port`` pins.
Timed in sta at each lane's fabric pins on the routed database and the round's
extraction (``func_eol`` as in ``5_1_grt.sdc``), the slack in ps::

   pin                 setup SS   hold FF      pin                 setup SS   hold FF
   lane 0 ur_port[0]   10.0       8.9          lane 2 ur_port[0]   34.2       -3.7
   lane 0 ur_port[1]   31.2       -0.2         lane 2 ur_port[1]   48.7       -9.8
   lane 0 up_ready     -2.3       10.9         lane 2 up_ready     11.3       3.5
   lane 1 ur_port[0]   32.1       -1.7         lane 3 ur_port[0]   12.7       5.6
   lane 1 ur_port[1]   49.7       -8.7         lane 3 ur_port[1]   36.2       -4.4
   lane 1 up_ready     14.4       2.8          lane 3 up_ready     2.3        6.8

The third round puts a buffer before ``bf_ur_port[1]`` of every lane already; commit
0adaa3e adds one before ``bf_ur_port[0]`` of lanes 1 and 2, whose setup room allows it.
The round of the run in progress had been read by its ``make`` before that commit.

``clean-rebuild-1``, without the relays, had missed by 104.8 ps at placement and 77.4
ps after the tree at the lanes' ``tx_ready``. The misses left at global routing are the
fabric inputs into the lanes (design review row 32), which the block's ECO rounds
repair on the routed database. The ECO rounds, the finish and the sign-off runs of
``make signoff`` had not ended when this record was written. The first round's routing
of its 2,399 changed nets came down slowly (889 violations at iteration 9, 520 at 14,
452 at 16) and rose to 1,471 at iteration 17, at 04:00, after which the session's end
stopped the run. Its limit is 20 iterations, after which the route fix (``5_5_fix``)
routes the nets round the violations that are left. ``top-final-4``'s first round
ended its routing at 316 violations, which its route fix took to 0.

To carry on in this clone, run ``make top-final NUM_CORES=11`` and then ``make
signoff-runs NUM_CORES=11``, the last two steps of ``make signoff``. The views in the
clone were written before commit 728a187 and have no stamp file, so ``make signoff``
itself would write them once more and start the block again from synthesis.
