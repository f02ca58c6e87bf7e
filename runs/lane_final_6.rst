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

The ECO rounds, by ``make lane-final NUM_CORES=10`` in the same clone, carried on from the
first round's extraction (18:48) on commits 9cda4c7 to bbc6a75, which change only how the
rounds route (the figures are the flow's extraction in ``func_eol``)::

   round            setup WNS   hold WNS   notes
   before           +11.8 ps    +0.6 ps    21 pins over the transition limit
   first            +26.3 ps    +8.4 ps    835 cells changed, every net routed again, 0 violations, 4 transitions left
   second           +18.2 ps    +8.7 ps    138 cells, every net routed again (33 min), 0 violations, no transition miss
   third            +21.6 ps    +8.9 ps    33 cells (transitions to 72 ps), every net routed again, 0 violations
   fourth           --          --         nothing to change, not routed

The route fix after each of the second and third rounds had no violation to route round.

How the rounds' routing was changed on the way:

- The second round first routed only its 271 changed nets. Incremental global routing ended
  in GRT-0116 (congestion) and stopped the round; ``eco.tcl`` now takes that congestion to
  the detailed router (9cda4c7). The detailed router then stopped five times with DRT-1231,
  each time on another flop's scan pin (``bank0_word[72]``, ``data_q[27]``,
  ``entries[831]``, ``entries[896]``, ``write_data[104]``), always in its third iteration,
  and its violations grew from 1,500 to 3,957 after the nets round each pin were opened; it
  was stopped after 85 minutes. With every signal net routed again, as the first round does
  (cc2e0b0), it ended with 0 violations.
- The third round, routing only its 68 changed nets, went from 727 to 419 violations and
  stopped with DRT-1231 on ``data_q[27]``'s scan enable again; routed in full (dd9c138) it
  ended with 0.
- The fourth round had nothing to change, but the router, run over the unchanged routed
  lane, found 389 violations in its first iteration, kept them in the second and stopped
  with DRT-1231 in the third. A round that changes nothing is now not routed (bbc6a75).

Why the detailed router, started again on this routed lane, finds hundreds of violations
that its own last run did not leave has not been found; the kit's DRC deck in sign-off is
the judge of the routed database.

The finish stage ended at 23:57. ``signoff run signoff/ppk_lane.toml -j 5 --record`` on its
database in the same clone (4c8b719), beside ``make lane-abstract``, 23:58 to 00:35
(``lane-signoff-8``)::

   SIGNOFF PASS ppk_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.021572 hold_slack_ns=0.008886 synth_cells=56988 timed_endpoints=80068
            cell_area_um2=9780.3 wire_length_um=3.7901e+05 power_mw=44.445

Its drc ran the kit's deck on 56 of the die's 280 windows and passed; its mutants check gave
the same survivors as the bench run (14, 17 and 101). The lane's views were written from
this database (00:08) and the block's flow was started against them; it had not ended when
these figures were written.
