lane-eco-2: the lane's timing ECO routed to one violation, stopped unfinished
===========================================================================

The ECO stage (``flow/scripts/eco.tcl`` as of commit eb7b663's parent, in a copy
taken before the run, 8 threads) ran again on ``lane-final-3``'s filled database
and its own extraction, with ``PPK_ECO_ACCESS_PINS`` set as in ``lane-eco-1``. In
that copy, transition repair still buffered beside the loads with BUFx4 cells in up
to four rounds, and no second repair pass or chain rebuild existed. The run began
at 06:00 and its log ends at 11:11, when the machine's session ended; no database
was written.

Repair
------

::

   ECO before: setup -15.1 ps, hold -25.5 ps, slew violations 90, capacitance violations 0
   final |       0 |      21 |        0 |      0 |     0 |    +0.0% |    8.261 |     -726.3 |        0.0 |      0 |
   [INFO RSZ-0046] Found 2471 endpoints with hold violations.
   final |      28 |      12 |            0 |    +1.6% |  11.838 |   0.000 | u_locate.u_slot_memory.bank0_word[21]$_DFF_P_/SI
   ECO after repair (new nets estimated): setup -146.9 ps, hold 11.8 ps, slew violations 90, capacitance violations 0
   ECO cells: 74629 before, 77070 after, 2476 new or resized, 0 removed, 4906 nets to route again
   ECO: 397 nets within 3 um of u_deliver.u_requests.entries?65??_DFF_P_/SE lose their wires before routing

Setup repair reached +8.3 ps, but hold repair, which may break setup in this
copy, then gave back 155 ps: the summary after it reads -146.9 ps. ``lane-eco-1``
reported only the repair commands' own lines (+8.3 ps and +11.8 ps) and so missed
this. The failing endpoints are the slot memory's ``bank0_word`` registers, fed
from the ``bank0_rdata`` and ``bank1_rdata`` ports, whose hold misses at FF came
from the budget's 0 ps minimum input delay and whose setup slack at SS was
25.6 ps (``lane-signoff-2``). Up to 40 ps of hold buffering at FF (25.5 ps of miss
and the 15 ps margin) costs well over that at SS.

Routing
-------

Only the changed nets and the opened ones were routed, 8 threads, 23 to 25.7 GB::

   iteration   0: 6683 violations, 23.0 min      iteration  16: 17, 12.0 min
   iteration   1: 1764, 27.0 min                 iteration  21: 8, 7.2 min
   iteration   3: 712, 10.3 min                  iteration  29: 1, 5.1 min
   iteration   9: 213, 4.5 min                   iteration  43: 1, 45.3 min
   iteration  12: 33, 3.8 min                    iteration  46: 1, 43.6 min

It reached one violation after about 3.3 hours and kept it through iteration 53,
the stubborn-tile iterations taking up to 45 minutes each. The lane's first
routing of every net (``lane-final-3``, 10 threads) took 1 hour 30 minutes and
ended with none.

Findings
--------

- Routing only the changed nets saved nothing on this lane: 4,906 nets and 397
  opened ones are spread over the whole block, so each iteration visits most
  tiles. The ECO stage now routes every signal net again from its guide at both
  levels (``PPK_ECO_REROUTE_ALL``, commit 6e9c815).
- The hold repair's loss of setup is a budget fault, not a repair fault: the read
  data of a bank cannot change before the bank's clock-to-output (218 ps in its
  view). The minimum input delay of ``bank0/1_rdata`` is now 100 ps in
  ``constraints/ppk_lane.sdc`` and in the sign-off port budget (commit 2c00752),
  which leaves those paths no hold miss at FF. The block's flat timing judges the
  real arrival.
- A first run of the new stage on the old budget (setup and hold repaired again
  after the transition repair) was stopped after 10 minutes: its second setup
  pass had brought 624 failing endpoints from -146.9 ps to -16.2 ps, with the
  same conflict left. ``lane-eco-3`` runs on the new budget.
