lane-final-6: the lane with per-port request channels at its frozen outline
===========================================================================

``make lane-cts`` and the flow's global routing, then ``make lane-final``, all with
``NUM_CORES=10``, on a clean clone of 3322dc5 (RTL c09af75; the floorplan generator keeps
the lane outline fixed at RTL freeze). Started 16:46 beside ``top-place-10`` and the
checks of this commit, at a lower priority until ``lane-final-5`` was stopped.

::

   stage              setup WNS   hold WNS   notes
   floorplan          --          --         131.76 x 192.24 um, 53.0% (the netlist alone: 193.32 um tall)
   placement          +4.7 ps     +11.5 ps   60,570 cells, 9,530 flops, SLVT 12.7%, 57.7%
   clock tree         +20.1 ps    +9.3 ps    8,953 hold buffers
   global routing     +13.5 ps    --         no overflow, 488,026 um, 260 hold buffers
   detailed routing   --          --         0 violations after 7 iterations, 39.7 min on 10 threads, 23.8 GB

The smaller core costs placement 34.8 ps against ``lane-final-5`` (+39.5 ps at 193.32 um),
and the clock tree and global routing come out within 6 ps of that run.

Not run on this lane when the session's runs stopped: the four ECO rounds and their route
fixes (the first had begun its extraction at 18:00), the finish stage, the views and
sign-off. ``make lane-final
NUM_CORES=10`` in the same clone carries on from the last stage written.
