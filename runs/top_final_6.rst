top-final-6: the block with balanced lane clocks, against the lane of the split budget
======================================================================================

``top-final-5`` passed the block's sign-off (``top-signoff-6``), but flat timing and the flat
``clk_core`` skew came out worse than at ``top-final-4``: setup -20.1 ps at
``bf1_ur_valid[3]``, hold -127.2 ps at SS at ``scan_out[48]``, skew 160.8 ps at SS. This run
mends the causes found in that layout and builds the block again from its placement (same
RTL c09af75, same floorplan) against the views of ``lane-final-7``.

Causes found in top-final-5
---------------------------

- The lane took the whole 420 ps north budget at its ``bf`` pins. The block met its own
  sign-off by delaying every lane's clock at its pin (third ECO round) and by hold buffers at
  eight lane pins (fourth round). In flat timing the lanes' mean ``clk_core`` arrival then lay
  40 ps after the block's own registers (510.7 against about 471 ps at SS).
- The block's registers were balanced to the lanes' view less 25 ps. In flat timing the
  lanes' mean flop arrival lay 298.6 ps after their pins, against the view's longest clock
  path of 303.4 ps, so the block's own registers came out about 20 ps early.
- ``clk_ring`` reached the four lane pins on one net of the tree builder's, which its clock
  net repair split into a chain (repeaters from the pin to each lane pin, traced in each
  stage's database with odb)::

     stage          lane 0   lane 1   lane 2   lane 3
     3_place        0        0        0        0        (81 loads on the port's net)
     4_cts          10       23       23       34
     5_5_fix        10       25       25       38
     6_final        10       25       25       39

  Flat timing put lane 0's ring registers near 298 ps, lanes 1 and 2 near 622 ps and lane
  3's near 922 ps, so the flat mean ``clk_ring`` arrival (about 601 ps; 556.8 ps in
  ``top-final-4``) lay far after the block's own ring registers (280 to 354 ps), and
  ``scan_out[48]``, the end of the block's own ring chain, missed hold against it. The ECO
  rounds' transition repair added the repeaters after ``4_cts``.
- The same transition repair put 18 BUFx4f_L repeaters into ``clk_core`` and ``clk_ring``
  nets of the block (8 in the lane's). Three of them stood before
  ``g_codeword_skid[0].u_skid``'s head clock gate, whose flops were the latest sinks of
  the flat skew (571.3 ps; 526.0 ps at the tree).

Changes
-------

=====================================  ==================================================
Item                                   Change
=====================================  ==================================================
lane fabric pins                       480 ps in and out (``lane-final-7``)
block rounds 3 and 4                   left out (``flow/eco/top_rounds_3_4_6e5e265.mk``)
``clk_ring``                           a strip chain of 9 BUFx16f with branches up each
                                       lane's channel, 11 stages to every lane pin; the
                                       block's 77 ring registers on a root of their own,
                                       padded to the lanes' ring registers
block register target                  lane pins + view insertion - 5 ps (was - 25 ps)
clock-net transition repair            the driver sized first, then SLVT tree buffers
=====================================  ==================================================

Clock tree and global routing
-----------------------------

From ``logs/.../4_1_cts.log`` and ``5_1_grt.log`` (6 threads, the lane views of
``lane-final-6``, since ``lane-final-7``'s were not yet written)::

   clock_balance: lane pins 219.5 ps, lane insertion 303.4 ps, target 517.9 ps
   clock_balance: block registers 522.8 ps, 0 stages to add
   clock_balance: g_codeword_skid\[0\].u_skid.u_head_gate.u_icg, 132 registers at 550.6 ps
   clock_balance: u_lane0/clk_ring at 451.9 ps (latest 428.6 ps)
   clock_balance: u_lane3/clk_ring at 428.6 ps (latest 428.6 ps)
   clock_balance: 77 ring registers 501.9 ps, target 514.2 ps, 0 stages to add
   [INFO RSZ-0032] Inserted 2101 hold buffers.     (3,915 in top-final-5)
   worst slack max -24.28                           (-30.71)
   worst slack min 8.04                             (-1.36)
   global routing: no overflow; repair final -17.2 ps at u_lane3/bf_ur_valid[3], 634 hold buffers

A first tree of this run padded the ring registers with 16 stages at an assumed 21 ps and
overshot to 575.6 ps against 514.2 ps; it was stopped and the pad counted at 25 ps a stage.
A second was stopped in global routing when the 25 ps offset of the block's register target
was found; the tree above is the third.

Detailed routing
----------------

29 min 25 s on 10 threads, 22.7 GB at the peak; violations by iteration 15,819, 3,005,
2,419, 74, 3, 3, then 0.

Lane-pin timing before the first round
--------------------------------------

``make top-lane-pins LANE_PINS_STAGE=5_3_fillcell`` on the routed block with the first
extraction (``5_4_eco.spef``) and ``lane-final-7``'s views, worst at SS in ``func_eol``::

   block: setup -15.2 ps, hold 8.9 ps
   lane 0 inputs: setup 23.1 ps at u_lane0/bf_ur_valid[1]
   lane 1 inputs: setup 39.1 ps, lane 2 inputs: setup 41.0 ps, lane 3 inputs: setup 26.0 ps
   bank 1 inputs: setup -15.2 ps at u_bank1.u_macro/ce_in
   bank 7 inputs: setup 8.5 ps at u_bank7.u_macro/ce_in

and at FF in ``func_eol`` hold -3.2 ps for the block, -2.2 ps at lane 2's ``bf_up_ready``.
Every fabric input of every lane met setup with 23 ps or more, where ``top-final-5`` missed by
up to 18.2 ps at this point; bank 1's enable (row 37 of the design review) was left, as
before, to the first round's delay buffers on the clocks of banks 1 and 7.

First and second ECO rounds
---------------------------

The Makefile's rounds of ``top-final-5`` (10 threads). From ``reports/.../eco.txt``,
``eco2.txt`` and the route fixes::

   round   before               estimated after      routed after         cells changed   nets routed
   first   -15.2 / -3.2 ps      +1.1 / -2.6 ps       -8.7 / -3.0 ps       813 (72 removed) 1,541
   second  -8.7 / -3.0 ps       +13.3 / -1.8 ps      +11.7 / +0.4 ps      95               433

(setup / hold in the flow's extraction, both corners). Detailed routing ended with 0
violations in both rounds, and the route fixes had nothing to route round. The first round's
transition repair now sized clock drivers first and put 5 BUFx8_SL repeaters into clock nets,
where ``top-final-5``'s put 18 BUFx4f_L.

Flat skew after the second round
--------------------------------

``tests/handoff/clock_insertion.py`` on ``5_7_fix``'s netlist (written from the database with
its filler and tap cells, which the script refuses as black boxes, so it ended in FAIL; the
arrivals below come from the sink list that it wrote before that)::

   group     late arrivals at SS (ps)     early
   block     464.7 .. 551.8, mean 491.1   388.1 ..
   lane 0    436.4 .. 515.4, mean 476.6   362.9 ..
   lane 1    455.2 .. 534.2, mean 495.4   379.2 ..
   lane 2    457.9 .. 536.9, mean 498.1   381.5 ..
   lane 3    436.0 .. 515.0, mean 476.2   362.6 ..
   pair      g_codeword_skid[0].u_skid.out_page[0] 551.8 late against lane 3's stage2[2] 362.6 early

That pair gives about 182 ps. Lanes 0 and 3 came out about 20 ps before lanes 1 and 2
(clock pins at 182 and 200 to 203 ps in the block's own sta): at the tree they were levelled
on placement estimates, and routing made their long branch stages faster than the padding
stages of lanes 1 and 2. ``g_codeword_skid[0].u_skid``'s head clock gate sits far from its
leaf, behind a BUFx8_SL of the first round and another of the second, put in for the
transition after the leaf was sized up.

Third round: judged before it
-----------------------------

``make top-lane-pins`` on ``5_7_fix`` with lanes 0 and 3 each behind a BUFx12_L, BUFx2_SL
buffers at the four lanes' ``bf_up_ready`` and the head gate's repeater sized to BUFx16f_SL
(in memory)::

   mode, corner       as routed            changed
   func_eol, SS       +11.9 / +5.6 ps      -11.3 ps at u_bank1.u_macro/ce_in (lane 0 launches later)
   func_eol, FF       hold +0.6 ps         hold -0.2 ps at u_lane3/bf_ur_valid[3], 0.0 ps at lane 0's
   shift_eol, FF      hold -0.5 ps         hold -1.3 ps at u_lane3/bf_ur_valid[3], -1.1 ps at lane 0's

The round also puts BUFx2_SL buffers at ``bf_ur_valid[3]`` of lanes 0 and 3 and repairs setup
to 5 ps. A further delay buffer on bank 1's clock was left out: bank clocks are sinks of the
skew.

Third and fourth ECO rounds
---------------------------

From ``reports/.../eco3.txt`` and ``eco4.txt`` (10 threads)::

   round   before               estimated after      routed after         cells changed   nets routed
   third   +11.7 / +0.4 ps      -11.3 / +0.4 ps      -11.2 / +0.5 ps      22               44
   fourth  -11.2 / +0.5 ps      +4.2 / +2.0 ps       +5.1 / +2.0 ps       11               22

The third round's repair could not take back bank 1's enable, which lane 0's later clock
had moved to -11.3 ps (RSZ-0062). ``make top-lane-pins`` on ``5_9_fix`` then tried a
buffer on bank 1's clock: a BUFx16f_SL gave +5.5 ps at the enable and a BUFx12_L +15.4 ps
(to +4.2 ps), with bank 1's addresses at -2.6 ps of hold at FF, which the round's hold
repair mended. A first start of the fourth round with the BUFx16f_SL was stopped in its
routing. Sizing the repeater before ``slot_index[29]``'s clock pin to BUFx16f_SL moved that
register from 548.7 to 549.8 ps: the larger input loads the repeater before it.

Finish and the project's own sign-off scripts
---------------------------------------------

The flow's finish (``do-finish``, ``do-gds``; 8 threads) wrote ``6_final`` with the lane
views and GDS of ``lane-final-7``. ``make handoff HANDOFF_JOBS=3`` on it with
``lane-final-7``::

   mode       corner check      WNS ps       TNS ps violators
   func       slow   setup       35.49         0.00         0
   func       slow   hold        18.00         0.00         0
   func       fast   hold         6.09         0.00         0
   func_eol   slow   setup        4.05         0.00         0      (u_bank1.u_macro/ce_in)
   func_eol   slow   hold         5.53         0.00         0
   func_eol   fast   hold         2.37         0.00         0
   shift_eol  fast   hold         4.59         0.00         0
   FLAT PASS

   slow: insertion late 455.2 to 549.8 ps
   FAIL skew at slow: 163.0 ps (at most 100 ps), late 549.8 at u_inbound_xbar.slot_index[29]
        less early 379.2 at u_lane1/u_pack.u_ingress.stage2[2], less 7.6 ps of derate spread
   FAIL skew at fast: 107.8 ps (at most 100 ps)

   pass top SLVT share: 10.22%, pass block SLVT share: 12.93%
   pass top hold-buffer area: 7.59%, pass block hold-buffer area: 7.54%
   CELL MIX PASS

   CLOCK LAYERS FAIL: 603 trunk nets with lateral runs on M1 to M4, 0 other problems

``scan_out[48]`` meets hold with room in every mode; the worst ``clk_ring`` hold is +32.8 ps
at SS and +10.3 ps at FF (``u_ring_node.drop_frame``'s scan input).

==========================  ======================  ======================
Check                       top-final-5             top-final-6
==========================  ======================  ======================
flat setup, SS func_eol     -20.1 ps (762)          +4.1 ps
flat hold, SS               -127.2 ps               +5.5 ps
flat hold, FF               -85.9 ps                +2.4 ps
skew, SS                    160.8 ps                163.0 ps
skew, FF                    98.4 ps                 107.8 ps
insertion, SS               571.3 ps                549.8 ps
clock-layer trunk nets      592                     603
==========================  ======================  ======================

The skew is now set by one block register, ``u_inbound_xbar.slot_index[29]``, two
repeaters beyond its leaf (549.8 ps; the next latest sink is 540.7 ps, which would give
153.9 ps), against the earliest flops of lane 1. Those two ends are 79 ps apart inside
one lane's own tree (267.2 to 346.1 ps from the lane pin), and the early and late derates
on about 540 ps of unshared path add some 70 ps, so 100 ps is out of reach without building
the lane's tree again. The skew at FF went over 100 ps for the first time, by the same
register.

Sign-off run
------------

``signoff run signoff/serin_ppk.toml -j 9 --record`` on ``6_final`` with the views of
``lane-final-7`` (``top-signoff-7``) was in its drc check when its machine was shut down.
Its log, read while it ran, showed the checks that had ended (slack among them) as
passed; its final line, figures and ``runs/signoff.csv`` rows were never written. The
machine's build folder, with this run's databases and ``lane-final-7``'s, went with it,
so the block's sign-off on this layout waits on a rebuild from committed files. A fifth
ECO round that moved ``u_inbound_xbar.slot_index[29]``'s clock pin to a leaf buffer, tried
beside the sign-off run, was lost in its routing in the same way; it is not in the tree.
