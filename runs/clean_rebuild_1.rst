clean-rebuild-1: the lane and the block's first stages from a clean clone
=========================================================================

A first step towards ``make signoff`` from a clean checkout: a clone of the repository
(commit 8f30683) with an empty build folder under ``/var/cache``, the lane built by
``make lane-final NUM_CORES=11`` (11 threads, as ``lane-final-4``), and the block by
``make top-cts NUM_CORES=4`` against the lane views then in the main build folder
(``lane-final-4``'s ``6_final``, checks derated and made tables over the input
transition by commit 91a810b's ``view_derates.tcl``). Started at 16:58 (lane) and 17:18
(block).

The lane: the same databases as lane-final-4
--------------------------------------------

The flow's own summary prints the first 20 hex digits of each stage's database hash. Against
``lane-final-4``'s databases (``sha1sum`` of both folders' files)::

   stage            lane-final-4   clean-rebuild-1
   1_2_yosys.v      56d94d298eaa   23acaba0f1c4    (same size; buffered nets named from the other alias)
   2_floorplan.odb  cf755d56a03c   cf755d56a03c
   3_place.odb      895fc6165d4e   895fc6165d4e
   4_cts.odb        f4106b54a59b   f4106b54a59b
   5_1_grt.odb      424eabdfc4e0   ab617bf7b8ba    (logs equal but for run times)

From the floorplan to the tree the databases are the same bit for bit; the global routing
logs agree line for line (566,732 vias, 479,881 um, the same repair) but for run times.
Detailed routing took 2,200 s on 11 threads (24,190 MB peak) and ended with 0 violations.

The first ECO round read the same figures as ``lane-final-4``'s (before: setup 20.2 ps,
hold 4.9 ps, 30 transition misses; after its second repair: setup 26.2 ps, hold 10.0 ps)
but made 483 changes where that run made 453 (``eco.tcl`` has changed since that
run; which change makes the difference was not traced), so from here on the rebuild is a
new lane, not a copy of the signed-off one. Its ECO rounds at the flow's extraction (from the
run's log)::

   round 1 (every net routed again):  after: setup 13.3 ps, hold 7.1 ps, slew violations 10
   round 2 (206 nets):                after: setup 20.4 ps, hold 6.8 ps, slew violations 2
                                      route_fix after: setup 20.4 ps, hold 6.6 ps, slew violations 2
   round 3 (5 cells, 10 nets):        after: setup 20.4 ps, hold 6.8 ps, slew violations 2
                                      route_fix after: setup 20.4 ps, hold 6.8 ps, slew violations 2
   round 4 (1 cell, 2 nets):          after: setup 20.3 ps, hold 6.7 ps, slew violations 0
                                      route_fix after: setup 20.3 ps, hold 6.6 ps, slew violations 0

``lane-final-4``'s rounds ended at setup +12.9 ps and hold +6.8 ps in its sign-off, with no
transition miss; this rebuild ended its fourth round at 20:10 with no transition miss either.
``make lane-final`` then ended at 20:12 with exit 0 and a GDS; its finish report: worst setup
slack +20.26 ps, TNS 0 (``reports/.../6_finish.rpt``). The views and a sign-off run of the
rebuilt lane were not run in this session.

The block against the table views: not closed
---------------------------------------------

From ``reports/.../placed_timing.txt`` and ``logs/.../4_1_cts.log``::

   placement:  setup WNS -104.8 ps, TNS -145.7 ps, hold WNS 1.3 ps (36,923 cells, utilization 69.5%)
               u_lane3/tx_ready -104.75 ps, u_lane0/tx_ready -40.91 ps
   clock tree: worst slack max -77.36, worst slack min -10.07, 5,959 hold buffers

against ``top-final-4``'s -13.2 ps at placement and -13.55/+9.98 ps with 5,062 hold
buffers after the tree, both against views whose checks were scalars without the
derates. The block's ``tx_ready`` nets run about 300 um from the codeword slices' ready
flops to the lanes' pins; at placement parasitics their edges are slow, and the table views
now charge the lane's checks for it (lane 0's ``tx_ready`` setup check grows by 28.1 ps at
80 ps of transition at SS). In ``top-final-4`` the ECO's chain rebuild and the third
round's SLVT repeaters closed these paths on the routed database; a build from synthesis
against the table views does not reach them before the tree. So ``make signoff`` from a
clean checkout would not yet reproduce the signed-off block: the flow must carry the
``tx_ready`` nets (placement of the ready flops, or their repeaters) and the lane clock
offsets of the third round before routing.

Tried and dropped: the ready flop at the lane's pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The codeword slice keeps a copy of its ready flop that drives the lane alone, so that it can
stand at the lane's pin. A hook after global placement (not committed) moved each copy and
its inverter 3 um outside its lane's ``tx_ready`` pin and removed the four buffers that the
placer's repair had laid between them for lanes 0 and 3; placement was then run again from
``3_3_place_gp`` on the same floorplan (4 threads, 18:37 to 18:49). From
``placed_timing.txt``::

   setup WNS -584.3 ps, TNS -1129.9 ps, hold WNS 1.4 ps
   g_codeword_skid[3].u_skid.in_ready$_DFF_P_/D  -584.26 ps
   g_codeword_skid[0].u_skid.in_ready$_DFF_P_/D  -545.61 ps

The flop's input is no short path: it starts at the lane's own ``tx_valid``, which crosses
the distance to the slice first (the slice's logic is reached at 747 ps), and then goes back
over it to the moved flop on 23 BUFx2 and BUFx3 repeaters (about 700 ps). The slice's ready
logic, not only the flop, would have to stand by the lane, so the hook was dropped and the
tree stage not run.
