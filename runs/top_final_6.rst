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
