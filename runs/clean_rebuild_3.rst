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

The fifth round's result in sign-off
------------------------------------

The run stopped in the lane's finish when its session ended. ``make signoff NUM_CORES=10`` in
the same folder carried on: the finish wrote ``6_final`` again, and
``signoff run signoff/ppk_lane.toml --only electrical,slack -j 3`` on it gave::

   PASS  slack        72 of 72 items passed  (setup +22.0 ps, hold +8.7 ps)
   FAIL  electrical   21 of 25 items passed
         fail slew/func/SS: 2 pins over; worst eco_slew_0_738327/A 0.09979 ns (at most 0.09),
              wire36969/Y 0.09211 ns (at most 0.09)      (the same in func_eol, shift, shift_eol)

Both pins are on one net: ``wire36969``, a BUFx3_R, drives ``eco_slew_0_738327``, a halfway
repeater of an earlier round, 44 um away.

A sixth round
-------------

The clone was brought to 95481db, whose sixth round repaired transitions only and routed only
its changed nets. Its repair sized 3 cells and added 12 buffers (to 72 ps at its estimates);
its routing stopped with DRT-1231 at ``u_deliver.u_merge.u_beats.entries[497]``'s scan enable,
opened 348 nets round it, stopped again at ``u_deliver.u_merge.memory_tag[22]``'s scan input
and opened 382 more, with the violations at 940, 378 and then 1,761 at the third start's first
iteration. It was stopped after 45 minutes, as lane-final-6's second round had ended in error
after 85 minutes the same way.

The sixth round of 32d3371 mends transitions by sizing drivers up only
(``PPK_ECO_SLEW_SIZE_ONLY``), so that no new net is timed on a placement estimate, and routes
every net again. On the fifth round's route fix, 2 pins were over 90 ps, 4 over 81 ps and 59
over 72 ps at SS (a session on ``5_12_fix`` with its extraction and the transition limit set
lower). The option is off unless set, so the earlier rounds do as before; in the clone the
changed ``eco.tcl`` was given back its earlier date, so that the five rounds were not run again.

From ``reports/.../eco6.txt`` (10 threads)::

   before: setup 21.9 ps, hold 8.7 ps, slew violations 2
   transition repair to 72 ps: 6 cells sized up, 0 buffers, 9 pins left (their drivers the
      largest of their kind)
   after: setup 23.0 ps, hold 8.9 ps, slew violations 0, capacitance violations 0
   detailed routing: every signal net (73,142) routed again, violations by iteration 18,615,
      2,261, 1,493, 41, 2, 2, then 0 (about 40 min)

Finish, views and the lane's sign-off
-------------------------------------

The finish wrote ``6_final`` with no transition, capacitance or fanout miss and +23.04 ps of
setup in its report; the three corners' views took 10 minutes side by side.
``signoff run signoff/ppk_lane.toml -j 4 --record`` on it (``lane-signoff-10``, 46 minutes
beside the block's flow on 10 threads)::

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed   (survivors 14, 17 and 101, as before)
   figures: setup_slack_ns=0.023249 hold_slack_ns=0.008936 power_mw=44.491
            wire_length_um=3.7907e+05 cell_area_um2=9723.3
   SIGNOFF PASS ppk_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
            goals, faults, record

``runs/signoff.csv`` holds its figures.

The lane's clock spread
-----------------------

In a session on ``6_final`` with its extraction and the lane's SDC, clocks propagated, the
late arrivals at the 9,460 ``clk_core`` register and SRAM clock pins lie between 270.1 ps
(``u_locate.u_slot_memory.merge_late_source[1]``, on a repeater of the clock pin rule) and
320.8 ps (``u_deliver.u_merge.u_beats.entries[614]``), 50.7 ps apart; 105 pins lie below
280 ps, and the SRAMs at 301.4 to 318.3 ps. At this lane's clock tree (placement estimates)
the same pins spread from 277.7 to 366.1 ps, with the 62 ``local_word`` flops of
``u_locate.u_slot_memory`` behind one clock gate at 294 to 313 ps and the SRAMs at 338.8 to
366.1 ps. For ``lane-final-7`` the block's record gives 267.2 to 346.1 ps from the lane pin
(``runs/top_final_6.rst``).

The block
---------

From the block's ``placed_timing.txt`` and ``4_1_cts.log`` (10 threads)::

   placement     setup -36.7 ps (TNS -163.0 ps) at u_bank1.u_macro/addr_in[2], hold +0.4 ps,
                 44,244 cells, 5,051 flops, SLVT 10.8%, 69.7% utilization
   clock tree    clock_balance: lane pins 219.5 ps, lane insertion 279.4 ps, target 493.9 ps
                 clock_balance: block registers 442.9 ps, 2 stages to add, then 496.4 ps
                 2,569 hold buffers; setup -39.8 ps, hold -3.6 ps

Global routing (26 min): no overflow, 653 hold buffers; its repair stayed at -41.4 ps
(TNS -63.7 ps) at ``u_bank1.u_macro/ce_in``, the pin that the first ECO round's delay buffers
on the clocks of banks 1 and 7 are for, and hold at -1.2 ps at ``u_lane2/bf_up_ready``.
Detailed routing: 0 violations, 43.5 min on 10 threads (beside ``.ci/run``), 22.9 GB at the
peak.

The block's first two ECO rounds, from ``reports/.../eco.txt``, ``eco2.txt`` and the route
fixes (setup / hold in the flow's extraction)::

   round   before               estimated after      routed after         cells changed    nets routed
   first   -41.0 / -13.3 ps     -15.5 / -0.3 ps      -13.9 / -1.2 ps      794 (135 removed) 1,514
   second  -13.9 / -1.2 ps      +14.8 / +0.2 ps      +0.7 / +0.2 ps       46 (3 removed)    87

The first round began with 37 transition misses and ended with 3, the second with none.
Both routings ended with 0 violations, and the route fixes had nothing to route round. The
first round opened the 357 nets round ``u_rx_port1.entry[278]``'s scan enable before routing
(``PPK_ECO_ACCESS_PINS``) and met no DRT-1231.

Flat skew after the second round
--------------------------------

``tests/handoff/clock_insertion.py`` on ``5_7_fix`` (netlist written from the database without
its physical-only cells, with ``5_7_fix.spef``) and the lane's ``6_final``, in ``func_eol``::

   slow: insertion late 438.2 to 563.6 ps
   FAIL skew at slow: 187.1 ps, late 563.6 at g_codeword_skid[3].g_relay.u_relay.ready
        less early 368.9 at u_lane0/u_pack.u_ingress.main_data[76], less 7.6 ps of derate spread
   FAIL skew at fast: 114.0 ps

Late arrivals at SS by group (from its sink list)::

   group                               sinks   late (ps)        early min (ps)
   u_lane0 / u_lane3                   9,460   438.2 .. 489.5   368.9 / 369.5
   u_lane1 / u_lane2                   9,460   458.1 .. 511.8   386.2 / 388.7
   block, all                          4,982   444.7 .. 563.6   371.4
   g_codeword_skid[3].g_relay.u_relay    268   470.2 .. 563.6   393.0
   u_inbound_xbar                        936   462.2 .. 561.5   388.9
   u_reg_port, u_regs                    134   466.5 .. 530.7   393.3
   g_codeword_skid[0].g_relay.u_relay    268   474.6 .. 523.5   399.9
   g_codeword_skid[0].u_skid             268   444.7 .. 474.1   371.4

So, in this layout:

- Lanes 0 and 3 are clocked about 20 ps before lanes 1 and 2, as in ``top-final-6``; the
  third round's delay buffers at their clock pins are for this.
- The latest block sinks hang on two leaves (``clkbuf_leaf_80`` and ``_81`` of the register
  tree) near x = 550 to 568 um, fed from ``clkbuf_5_29_0`` at x = 392 um through three
  buffers that the tree builder's clock net repair laid along the wire (``load_slew58621``,
  ``wire58620``, ``load_slew58619``; traced in ``5_7_fix`` with odb, and present in
  ``4_cts``). The register tree's root stands at x = 354 um and its sinks span 135 to 590 um
  along the bus strip, so the leaves at both ends come late.
- The earliest block sinks are ``g_codeword_skid[0].u_skid``'s, behind its clock gates near
  the root. The third round sizes up the buffer before its head gate, which was the latest
  sink in ``top-final-6`` but makes it earlier here.

The third and fourth rounds were set on ``top-final-6``'s databases and were not changed for
this run.

A trial of the block's tree with the builder's ``-distance_between_buffers 60`` (a scratch
clone with an extra argument in ``pre_cts.tcl``, from this run's ``3_place``; not in the
tree), timed at the tree with placement estimates::

   tree            block register late arrivals     std. dev.   hold buffers
   as run          474.8 .. 587.6 ps, mean 500.4    15.0 ps     2,569
   distance 60     467.1 .. 562.4 ps, mean 494.9    17.8 ps     6,142

It took 25 ps off the latest sinks but spread the rest and more than doubled the hold
buffers, so it was left out. The east and west ends of the register tree need roots of
their own along the strip, as ``clk_ring`` has; that is not built yet.

Flat timing on the same pair (``tests/handoff/flat_timing.py``): setup +0.68 ps at SS in
``func_eol``, hold -1.02 ps at FF in ``func_eol`` at two flops of lane 2's sector checker
(``bf_up_status[1]``, ``skid_response[62]``), on paths from its ``bf_up_ready`` pin, where
the third round puts hold buffers.

The block's third and fourth rounds
-----------------------------------

From ``logs/.../5_8_eco.log``, ``5_10_eco.log`` and the route fixes::

   round   before               estimated after      routed after         cells changed   nets routed
   third   +0.7 / +0.2 ps       -22.0 / -0.1 ps      -21.9 / +1.3 ps      13              24
   fourth  -21.9 / +1.3 ps      -6.5 / +1.3 ps       -6.1 / +1.3 ps       5               10

The third round put delay buffers at the clock pins of lanes 0 and 3, sized the buffer
before ``g_codeword_skid[0].u_skid``'s head gate to BUFx16f_SL and put hold buffers at six
lane pins. Lane 0's later clock took bank 1's enable to -21.95 ps and bank 7's to -5.91 ps
(RSZ-0062). The fourth round's delay buffer on bank 1's clock brought bank 1 to -6.08 ps;
bank 7 stayed at -5.91 ps. Its sizing of the repeater before ``u_inbound_xbar.slot_index[29]``
found that register on ``clkbuf_leaf_82`` of the register tree, which it sized to
BUFx16f_SL. Both routings ended with 0 violations, and the route fixes had nothing to do.
The finish wrote ``6_final`` at 00:22 (RTL c09af75, flow of 32d3371).

``make signoff`` then started the lane's sign-off again; it was stopped after 3 minutes, so
that the block's own checks could run in the time left (below).

The project's own sign-off scripts after the fourth round
---------------------------------------------------------

``make handoff HANDOFF_JOBS=3`` on the block's ``6_final`` with the lane's (it stopped at the
flat timing failure; ``make -k clock-insertion cell-mix clock-layers`` ran the rest)::

   mode       corner check      WNS ps       TNS ps violators
   func       slow   setup       33.03         0.00         0
   func       fast   hold         7.54         0.00         0
   func_eol   slow   setup       -6.76       -13.51         2   (u_bank7.u_macro/ce_in,
                                                                   u_bank1.u_macro/ce_in -6.75)
   func_eol   fast   hold         5.13         0.00         0
   shift_eol  fast   hold         5.13         0.00         0
   FLAT FAIL

   slow: insertion late 445.5 to 565.3 ps
   pass insertion at slow: 565.3 ps (at most 595 ps)
   FAIL skew at slow: 161.1 ps, late 565.3 at g_codeword_skid[3].g_relay.u_relay.ready
        less early 371.9 at g_codeword_skid[0].u_skid.spare[88], less 32.3 ps of derate
        spread on their common path to clkbuf_pad_0_1/Y
   FAIL skew at fast: 114.7 ps

   lane SLVT 13.46%, hold-buffer area 6.95%, utilization 62.3%; top SLVT 10.04%, hold
   buffers 7.22%; block SLVT 12.91%, hold buffers 6.99%: CELL MIX PASS

   CLOCK LAYERS FAIL: 579 trunk nets with lateral runs on M1 to M4, 0 other problems

After the third round's delay buffers, lanes 0 and 3's earliest flops come at 390.2 and
390.6 ps and lanes 1 and 2's at 386.2 and 388.7 ps, and the lanes' latest at 508.8 to
514.4 ps; both ends of the skew are now block registers.

``signoff run signoff/serin_ppk.toml --only timing,layout,decks -j 9`` on the same
``6_final`` (the lane's own sign-off is ``lane-signoff-10``)::

   FAIL  slack        71 of 72 items passed
         fail setup/func_eol/SS: -0.006079 ns, u_lane0/bank1_ce to u_bank1.u_macro/ce_in;
              2 of 14736 endpoints miss
   PASS  electrical, parasitics, corners, placement, grid, power, ir, macros, lvs, routing

   PASS  exceptions, clocks, constrained, sdc
   PASS  drc          3 of 3 items passed   (351 of 1,752 windows)
   figures: setup_slack_ns=-0.006079 hold_slack_ns=0.00139 power_mw=72.238
   SIGNOFF FAIL serin_ppk (not signed off): 15 passed; failed: slack; not run: lock, design,
            bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, ...

The block's fifth round was started in the same folder while its drc ran; the round wrote
no GDS before the drc ended. Its first start stopped at once: the row of repeaters that it
sizes, read up the clock tree, reached ``clk_core``'s port net, which has no cell driver;
``eco_select.tcl`` now ends a row there (2896e0c).

A session on ``6_final`` with its extraction sized the three repair buffers before the east
leaves (``load_slew58621``, ``wire58620``, ``load_slew58619``) and the leaves
``clkbuf_leaf_80`` and ``_81`` to BUFx16f_SL in memory: the latest sinks moved from 565.3 to
555.7 ps, setup and hold stayed at -6.08 and +1.32 ps, and the repaired net's transitions
stayed at 22 to 32 ps. The fifth round (365ba12) makes that change, named from two register
pins (``PPK_ECO_SIZE_REPEATERS``), and puts one more BUFx12_L on the clocks of banks 1 and 7.

The block's fifth round
-----------------------

From ``reports/.../eco5.txt`` (365ba12 with 2896e0c, 10 threads)::

   before: setup -6.1 ps, hold 1.3 ps
   one more BUFx12_L on the clocks of banks 1 and 7; clkbuf_leaf_80 and _81, load_slew58619,
      wire58620 and load_slew58621 sized to BUFx16f_SL
   after repair (new nets estimated): setup 10.1 ps, hold 1.3 ps
   after: setup 11.6 ps, hold 1.3 ps, slew violations 0; 8 cells changed, 12 nets routed,
      0 routing violations; the route fix had nothing to do

The finish wrote ``6_final`` at 01:38.

The project's own sign-off scripts after the fifth round
--------------------------------------------------------

``make -k flat-timing clock-insertion cell-mix clock-layers HANDOFF_JOBS=4`` on both levels'
``6_final``::

   mode       corner check      WNS ps       TNS ps violators
   func       slow   setup       33.49         0.00         0
   func       fast   hold         7.54         0.00         0
   func_eol   slow   setup        2.66         0.00         0
   func_eol   slow   hold        22.56         0.00         0
   func_eol   fast   hold         5.13         0.00         0
   shift_eol  fast   hold         5.13         0.00         0
   FLAT PASS

   slow: insertion late 445.5 to 552.3 ps
   pass insertion at slow: 552.3 ps (at most 595 ps)
   FAIL skew at slow: 148.1 ps (at most 100 ps), late 552.3 at
        g_codeword_skid[3].g_relay.u_relay.ready less early 371.9 at
        g_codeword_skid[0].u_skid.spare[88], less 32.3 ps of derate spread
   FAIL skew at fast: 115.3 ps, late 371.6 at g_codeword_skid[3].g_relay.u_relay.in_ready

   CELL MIX PASS (top SLVT 10.04%, hold buffers 7.22%; block 12.91% and 6.99%)
   CLOCK LAYERS FAIL: 582 trunk nets with lateral runs on M1 to M4

``signoff run signoff/serin_ppk.toml --only timing,layout,decks -j 8`` on the same
``6_final`` (``top-signoff-8``, partial)::

   PASS  slack        72 of 72 items passed
   PASS  placement, grid, parasitics, electrical, corners, power, macros, ir, lvs, routing,
         clocks, exceptions, constrained, sdc
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.011638 hold_slack_ns=0.001319 power_mw=72.275
            wire_length_um=8.5236e+05 cell_area_um2=6790.4
   SIGNOFF PARTIAL serin_ppk (not signed off): 16 passed; not applicable: antenna; not run:
            lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
            crossings, frozen, rebuilt, levels, goals, faults, record
