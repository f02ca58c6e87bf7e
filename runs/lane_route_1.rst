lane-route-1: the lane's clock tree and global routing
======================================================

The lane of ``lane-place-3`` (RTL 427fdcc) was given its clock tree twice and
then routed globally. Arrivals are rise latencies from the ``clk_core`` port at
placement parasitics, slow corner, including about 65 to 78 ps for the port's
BUFx2 driving cell, which the block replaces with its own tree.

Clock tree
----------

The first tree used clusters of 40 sinks within 80 um and LVT buffers. It came
out later than the builder's own choice in ``lane-route-trial``, so it was
discarded::

   310.35  network latency u_pack.u_ingress.skid_data[76]$_DFF_P_/CLK
   466.25  network latency u_pack.u_buffer.g_bank[0].u_sram.u_macro/clk
   flops: 47 from 350 to 375 ps, 1,931 from 375 to 400, 6,334 from 400 to 425,
          1,128 from 425 to 450

The second tree, which the run kept, used SLVT buffers (BUFx12, BUFx8, BUFx4)
and the builder's clustering. Its latest flop arrived at 372 ps from the port,
and the view written from it gives a clock tree path of 217 to 306 ps from the
lane's pin. Hold repair inserted 9,683 buffers, and timing after repair at
placement parasitics was -27.6 ps setup and -2.9 ps hold. The four SRAMs hang
on buffers of their own, fed from the parents of leaves 10 to 41 um away.

==============================  ==============  ==============
Figure                          first tree      second tree
==============================  ==============  ==============
clusters                        40 within 80 um builder's choice
buffers                         LVT             SLVT
latest flop from the port (ps)  445             372
hold buffers                    10,327          9,683
setup after repair (ps)         -33.9           -27.6
hold after repair (ps)          -9.8            -2.9
==============================  ==============  ==============

Global routing
--------------

Before global routing, repair with a 50 um wire limit inserted 377 buffers in
301 nets. With M2 and M3 reserved at 0.5 and 0.4, the first global route needed
19 extra iterations and ended without overflow::

   Layer   Resource   Demand   Usage
   M2      322852     148759   46.08%
   M3      521688     261570   50.14%
   M4      522315     87473    16.75%
   M5      562639     113884   20.24%
   M6      409660     53882    13.15%
   Total   2339154    665568   28.45%   overflow 0

Repair at global-route parasitics inserted 321 buffers in 190 nets, after which
the incremental global route ran for over 30 minutes without ending, against
5 seconds in ``lane-route-trial`` with the platform's 0.25. It was stopped, and
global routing was started again from the same tree with the platform's
adjustment, which the flow now keeps at both levels.

The second global route, with the platform's 0.25 on every layer, ended without
overflow and without extra iterations, and the incremental route after repair
took 19 seconds::

   Layer   Resource   Demand   Usage
   M2      487148     183845   37.74%
   M3      680873     293339   43.08%
   M4      522315     49524    9.48%
   M5      562639     71222    12.66%
   M6      409660     47364    11.56%
   Total   2662635    645294   24.24%   overflow 0

Repair at global-route parasitics (``repair_timing``, 356 s) took setup from 406
failing endpoints to +0.061 ps, and left hold at -4.4 ps (TNS -48.6 ps) on the
bank read registers' inputs (``u_locate.u_slot_memory.bank1_word[57]``), where the
lane's SDC gives the bank read data a minimum input delay of 0 ps from the mean
clock arrival. At the block the same inputs come from an SRAM's clock-to-output.

Detailed routing
----------------

Detailed routing started at 03:58 with eight threads. Its first pass took
29 minutes and ended with 18,159 markers, most of them on M2 and M3 (as in
``lane-route-trial``, 16,024)::

   Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL             0    841      0    247      0     79      0      8      0      1
   Metal Spacing  30    395      0   1081      0     58      0     83      0     35
   Recheck        23   3542      0   2162      0    445      0     71      0     10
   Short           0   1706     70    563     15     59     10     64      4     33
   eolKeepOut      0   5076      0    786      0    364      0     27      0      3

The second pass ended with 2,344 markers, and the third had reached 2,176 at
30% of the lane at 05:17, when this record was written.

The cell mix of the global-routed database (``tests/handoff/cell_mix.py
--lane-only``)::

   lane: 71494 standard cells of 9593.9 um2, excluded 0 filler, 3833 tap, 0 decap, 0 tie
   pass lane SLVT share: 9.28% (6638 of 71494 cells, at most 28.0%)
   pass lane hold-buffer area: 7.46% (716.1 of 9593.9 um2, under 10.0%)
   pass lane utilization: 61.8% (cells 9593.9 + macros 5617.9 um2 of core 24634.4 um2, at most 75.0%)

Not reached in this pass: the end of detailed routing, the GDS, the views from the routed lane, and the lane's full ``signoff run``.
The lane of this run was built before the clock ports were buffered at their
pins, so its ``clk_core`` port keeps 157 ps of transition at placement
parasitics.
