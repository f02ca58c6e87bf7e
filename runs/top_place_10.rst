top-place-10: the block with per-port request channels and 12 um bank channels
==============================================================================

The block of RTL c09af75 (one request channel per read port, the ring node's status check),
placed and globally routed against views written from the ``4_cts`` database of
``lane-final-5`` (the lane of the same RTL, before routing). The views stand in for the
routed lane's, so the figures judge the floorplan, not sign-off. Four threads, beside the
lane's own flow on ten.

The first placement used views written from the lane's ``3_place`` database, whose clock
pins carry no insertion delay. Placement read -62.9 ps, and the tree step stopped in hold
repair at the buffer limit (``RSZ-0060`` after 11,008 hold buffers), so that run was set
aside and every later figure here uses the ``4_cts`` views.

Attempt 1: one 12 um channel beside each outer bank pair
---------------------------------------------------------

Commit 98c41a9 set the channels between lane 0 and banks 0 and 1, and between banks 6 and
7 and lane 3, to 12 um (they had been 20 um), banks facing their lanes as before. Block
712.4 by 238.7 um, column 108.9 um.

::

   stage            setup WNS   hold WNS   notes
   placement        -64.2 ps    +37.6 ps   lane 3's relay handshake (ICG enable)
   clock tree       -33.7 ps    -2.4 ps    2,193 hold buffers
   global routing   --          --         GRT-0116, 747 overflow units after 30 extra iterations

Final congestion report (``5_1_grt.log``)::

   M2   1617428   378556   23.40%   2 / 0 / 32
   M3   2177301   527556   24.23%   0 / 2 / 154
   M4   1548588   251318   16.23%   3 / 0 / 84
   M5   1958119   240972   12.31%   1 / 2 / 65
   M6   1141098    97025    8.50%   3 / 0 / 337
   M7   1472017    76318    5.18%   1 / 3 / 75
   Total                            10 / 7 / 747

All 436 congested tiles of the last report lie at x 140 to 150 um and 560 to 570 um,
y 40 to 70 um: at the lower bank's pin edge and over the bank on M6. Each of these
channels carried the lane's 600 strip nets down to the strip, the lane's 274 bank wires,
and the column's write nets up to the banks' pins, about 1,000 vertical routes against
about 700 tracks, so the router went over the bank on M6 to the 2.2 um gap beside it.
At 20 um (``top-place-9``) the same nets routed without overflow.

The setup miss at placement was the relay's own handshake. The inverter of lane 3's
relay ``out_valid``, read by the relay and by the column's slice, had stayed at the
column, so the relay's loop crossed the strip twice (18 repeaters out and 4 back).
``relay_place.tcl`` now also takes in a gate whose inputs all come from the relay and
which drives part of it (9ac277e).

Attempt 2: the outer banks between two 12 um channels
-----------------------------------------------------

Commit b9468ec stands each outer bank pair between two 12 um channels and turns its pins
away from its lane, so that the near channel carries only the lane's strip nets and the
far one the bank wires and the column's writes. Block 723.2 by 238.7 um (3.03:1), column
100.2 um, six channel blockages.

::

   stage            setup WNS   hold WNS   notes
   placement        -71.1 ps    +0.8 ps    relay data to the column's slice (27 BUFx2, 190 um)
   clock tree       -7.8 ps     -17.8 ps   17 hold buffers
   before the chains   -143.5 ps  --       placement parasitics after repair_design
   after the chains    -52.3 ps   --       rebuild_chains.tcl, BUFx6f every 45 um
   global routing   +8.5 ps     -6.3 ps    no overflow after 4 extra iterations, 955,866 um, 801 hold buffers

Final congestion report::

   M2   1684818   374194   22.21%   0 / 0 / 0
   M3   2271967   553953   24.38%   0 / 0 / 0
   M4   1611886   243882   15.13%   0 / 0 / 0
   M5   2035174   199402    9.80%   0 / 0 / 0
   M6   1179919    91798    7.78%   0 / 0 / 0
   M7   1522401    33902    2.23%   0 / 0 / 0
   Total                            0 / 0 / 0

The relay's handshake no longer appears among the misses at any stage. The data path
from each relay to the column's slice misses at placement through the placer's chain of
small buffers, which the chain rebuild before global routing lays again. Left at global
routing is the hold of ``bf1_pk_valid`` into lane 1 (-6.3 ps at FF), a fabric input
into a lane pin whose view asks 137.4 ps of hold (design review row 32).

``make check-floorplan-top`` on attempt 2's placed database: all passed, six channels of
5.90 to 12.00 um, the north channel 7.80 um, the outer banks' pins 11.9 um from the next
lane. ``make check-floorplan-top-bad``, which widens the westmost channel of the same
database to 20 um, fails it as it must::

   widen_channel: channel at x 133.06 um now 20.00 um wide
   FAIL channel width: x 133.06 to 153.06 um, y 36.45 to 229.77 um: 20.00 um

Not run on this block: detailed routing, ECO and sign-off. The views come from the lane
before routing, whose clock latency differs from the routed lane's, and the lane's
outline in this run is 193.32 um tall, one grid step over the frozen 192.24 um, which
the generator now keeps (3322dc5). The block of the routed lane at the frozen outline
is still to be built.
