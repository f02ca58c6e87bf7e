clean-rebuild-3: ``make signoff`` from a clean clone, after the loss of the build folder
======================================================================================

The build folder that held ``lane-final-7`` and ``top-final-6`` was lost with its
machine, so both levels are built again from committed files. ``make signoff
NUM_CORES=10`` ran on a clean clone of 95fd701 (RTL c09af75, the lane's fabric pins at
480 ps) in an empty folder under ``/var/cache``, from 12:46. Later commits change tests and
documents only.

This is the first lane placed with the 480 ps fabric budget from the start.
``lane-final-7`` was ``lane-final-6`` (placed against 420 ps) with a fifth ECO round, so
the databases differ from both from placement on. The lane's five ECO rounds were set on
``lane-final-6`` and name no generated instance, so they apply unchanged.

The lane
--------

From the flow's logs and ``placed_timing.txt``::

   stage              setup WNS   hold WNS   notes
   placement          -11.9 ps    +12.1 ps   60,535 cells, 9,530 flops, SLVT 12.7%, 57.7%
   clock tree         +23.4 ps    +9.7 ps    8,519 hold buffers (8,953 in lane-final-6)
   global routing     +13.3 ps    --         487,438 um, 185 hold buffers (+13.5 ps, 260)
   detailed routing   --          --         0 violations, 34 min on 10 threads, 23.5 GB

The ECO rounds, each routing every signal net again (figures from the flow's extraction
in ``func_eol``)::

   round    before             after              cells   routing
   first    -0.5 / +2.5 ps     +3.2 / +7.8 ps     546     38 min, 0 violations
   second   +3.2 / +7.8 ps     +24.7 / +9.1 ps    133     39 min, 0 violations
   third    +24.6 / +9.1 ps    +30.1 / +9.2 ps    34      44 min, 0 violations
   fourth   +30.1 / +9.2 ps    +27.1 / +8.8 ps    1       53 min, 0 violations
   fifth    +26.8 / +8.8 ps    +21.9 / +8.7 ps    13      39 min, 0 violations

The first round started with 51 transition misses (21 in ``lane-final-6``) and left 3, the
second 2 and the third 1. The fourth round sized the one cell left, but routing every net
again moved other wires, and 2 misses came back with 3.0 ps less setup. The fifth round
mended those 2 at its own estimates and routing every net again brought 2 back, at 4.9 ps
less setup. The route fixes after the second to fifth rounds found no violation to route
round. In this lane the late rounds therefore chase their own transition misses. Routing
only the changed nets in the rounds after the second, as the block's rounds do, should
stop that, but it has not been tried on this lane. The 2 misses left may fail the lane's
electrical check in sign-off, which has not run.

What did not run
----------------

The run was stopped in the lane's finish, after the fifth ECO round and its route fix,
before the lane's views, the block's flow and both sign-off runs. ``make signoff NUM_CORES=10``
in the same folder carries on from the last stage written. No ``signoff`` verdict, flat
timing or skew figure comes from this run.
