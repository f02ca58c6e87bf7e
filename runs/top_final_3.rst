top-final-3: the block against the routed lane, outer banks clocked from the branches
=====================================================================================

``top-final-2`` was placed and routed against lane views written from the lane's
global routing, whose abstract left the lane's upper layers open, and the routed
lane's GDS then shorted 16 of its nets. Its outer banks took their clocks across
lanes 1 and 2 from the column trunk (519.8 ps at ``clkbuf_sram_1/A``), one port
register hung far out on an upper tree net (230.8 ps of clock transition, 133.4
ps of port skew), and the static drop reached 1.60% on VDD. This run builds the
block of commit 61c0fc8's RTL and floorplan (flipped banks, a ready flop for the
lane) against the views of the routed lane (``lane-final-3``, insertion 296.0 ps
at SS), with the flow changes of bad5103 and f8dcb8e:

- ``sram_clocks.tcl`` clocks each bank from the nearest trunk or branch stage
  that reaches it without crossing a lane, repeated down the bank's channel.
- ``clock_sinks.tcl`` moves register clock pins over 60 ps to a nearby leaf, or
  gives them a repeater.
- ``clock_balance.tcl`` pads the clock gates as well as the trunk.
- ``pdn_top.tcl`` lays the M8 and M9 mesh at 10 um instead of 20 um.

The run has a WORK_HOME of its own (``build/flowy``) with a copy of the lane's
views, 6 threads up to global routing and 8 for detailed routing.

Placement
---------

::

   mode func_eol, slow corner, scan_en held at 0, placement parasitics
   cells 37126 (flops 4515, clock gates 8, SLVT 11.3%)
   cell area 4874 um2, macros 12 (112222 um2), core 168534 um2, utilization 69.5%
   setup WNS -44.5 ps, TNS -68.7 ps, hold WNS -0.3 ps

   u_lane0/tx_ready (ppk_lane)                     406.87  451.37  -44.50 (VIOLATED)
   u_bank1.u_macro/addr_in[5] (fakeram_256x128)    859.50  872.36  -12.86 (VIOLATED)
   u_bank7.u_macro/addr_in[5] (fakeram_256x128)    859.50  870.84  -11.34 (VIOLATED)

The block's six scan chains hold 887 and 888 flops on ``clk_core`` and 77 on
``clk_ring``.

Clock tree
----------

The first tree hung banks 0 and 6 on the column trunk again: with the banks
flipped, their clock pins lie near the lanes' south corners, nearer the trunk's
third stage than the north channel, and the stage search did not yet leave out
runs across a lane. With that rule (``ppk_run_crosses_lane``), every outer bank
hangs on a branch stage and 2 or 3 repeaters down its channel::

   post_cts: 3 repeaters from clkbuf_west_4_net down to u_bank0.u_macro
   post_cts: 2 repeaters from clkbuf_west_4_net down to u_bank1.u_macro
   post_cts: 3 repeaters from clkbuf_east_4_net down to u_bank6.u_macro
   post_cts: 2 repeaters from clkbuf_east_4_net down to u_bank7.u_macro
   clock_balance: lane pins 193.6 ps, lane insertion 296.0 ps, target 464.6 ps
   clock_balance: 3382 registers on the tree, 1056 behind 8 clock gates
   clock_balance: block registers 465.6 ps, 0 stages to add
   clock_balance: g_codeword_skid\[0\].u_skid.u_head_gate.u_icg, 132 registers at 469.8 ps
   ...
   clock_balance: u_bank0.u_macro/clk at 448.2 ps ... u_bank3.u_macro/clk at 494.3 ps
   clock_sinks: 25 register clock pins moved to a leaf or given a repeater
   [INFO RSZ-0032] Inserted 1526 hold buffers.

The slices' gated registers were within 18 ps of the target, so no gate was
padded. Of the 25 pins over 60 ps, 24 moved to a leaf whose nearest register is
0.5 to 2.1 um away, and lane 1's ``clk_ring`` pin got a repeater. Timed with the
SDC's budgets (``report_placed.tcl``, ``PPK_TREE_BUILT=1``)::

   mode func_eol, slow corner, scan_en held at 0, placement parasitics, clocks propagated
   cells 43250 (flops 4515, clock gates 8, SLVT 11.6%)
   setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 10.6 ps

against -116.3 ps and 7,174 hold buffers in ``top-final-2``.

Global routing
--------------

No overflow; ``pre_global_route.tcl`` moved no buffer into the strip, since no net
now has to go round a lane::

   Total         10046687       1370229           13.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 872202 um

At global-route parasitics the flow's report misses by 138.0 ps (TNS -9.38 ns),
worst from lane 0's ``tx_data`` into slice 0's ``out_data`` across about 230 um
of repeated wire. At placement parasitics these paths met. In ``top-final-2`` the
same paths passed sign-off by 8 to 20 ps, so detailed routing went ahead and the
figure is judged at sign-off.

Detailed routing
----------------

Started once the lane's ECO routing had been stopped (``lane-eco-1``), 8 threads::

   [INFO DRT-0199]   Number of violations = 14985.
   [INFO DRT-0199]   Number of violations = 3031.
   [INFO DRT-0199]   Number of violations = 2354.
   [INFO DRT-0199]   Number of violations = 126.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:09:39, elapsed time = 01:24:49, memory = 18427.20 (MB), peak = 21434.66 (MB)

Fill, the final report and the GDS took 12 minutes. The flow's own static drop,
fed over every top strap, is 1.39% on VDD (1.54% in ``top-final-2``).

Sign-off
--------

``signoff run signoff/serin_ppk.toml -j 6 --record``, on this layout with
``build/flow/serin_ppk`` linked to this run's folder and the lane's views of
``lane-final-3``. At this record these checks had ended::

   PASS lock, size, placement, structure, design, grid, equiv, crossings, coverage,
        parasitics, bench, macros, rtl, corners, power, ir, gatesim, routing,
        exceptions, constrained, sdc, mutants
   FAIL electrical, slack, clocks

Structure, crossings, macros and ir failed on ``top-final-2``, as did the port
skew in clocks. drc (about 180 of its windows done after 75 minutes), lvs and
levels had not ended.

=====================================  ======================  ======================
Item                                   ``top-final-2``         ``top-final-3``
=====================================  ======================  ======================
setup, SS ``func_eol``                 -543.5 ps, 526 ends     -134.2 ps, 243 ends
hold, FF                               -67.4 ps (outputs)      -1.2 ps, 3 ends
transition over 90 ps, SS              372 pins, 519.8 ps      226 pins, 131.3 ps
clock transition over 60 ps, TT        7 pins, 230.8 ps        38 pins, 109.7 ps
port skew                              133.4 ps                pass
IR drop, VDD and VSS                   1.60% and 1.51%         1.21% and 1.15%
macros (lane LEF)                      12 differences          pass
=====================================  ======================  ======================

- slack: the worst paths start at lane 0's and lane 3's ``tx_data`` and end at
  the codeword slices in the column, about 230 um away, through chains of BUFx2
  and BUFx3 repeaters that ``repair_design -max_wire_length 50`` placed before
  global routing (711 ps of wire and repeaters on the worst path). At placement
  parasitics the same paths met, so the tree's repair left them alone. The next
  misses are from the slices' ``out_page`` to the transmit ports (-60.2 ps) and
  from lanes 0 and 3 to the addresses of banks 1 and 7 (-75.6 ps)::

     u_lane0/tx_data[115] (ppk_lane)           0.5168    0.6968 ^
     wire50579/Y (BUFx3_ASAP7_75t_L) ... place36029/Y (BUFx2_ASAP7_75t_L)
     g_codeword_skid[0].u_skid.out_data[115]$_DFF_P_/D          1.4081   data arrival time
                                                                -0.1342   slack (VIOLATED)

- clocks: ``clock_sinks.tcl`` moved four ring registers onto a leaf whose
  buffer stood 45 um from them (it judged leaves by their nearest register), and
  38 of that tree's clock pins then reached 110 ps. The rule now takes only
  leaves whose buffer lies within 15 um and gives the other slow pins of a net
  one chain of repeaters (1bd62eb).

Hand-off checks
---------------

``make -k handoff HANDOFF_JOBS=2`` on this block and ``lane-final-3``::

   fail: func slow setup: WNS -83.76 ps, 956 endpoints
   fail: func_eol slow setup: WNS -141.53 ps, 1662 endpoints
   fail: func_eol fast hold: WNS -1.22 ps, 3 endpoints
   pass insertion at slow: 510.6 ps (at most 595 ps)
   fail: skew 151.8 ps at slow
   fail: skew 116.3 ps at fast
   CELL MIX PASS
   CLOCK LAYERS FAIL: 563 trunk nets with lateral runs on M1 to M4, 0 other problems

against -612.5 ps and -136.2 ps of flat slack and 736.9 ps and 410.4 ps of flat
insertion and skew on ``top-final-2``. The skew lies between lane 3's flops (510.6
ps) and lane 1's (351.2 ps). ``make scan-shift-top``: 54 of 54 chains pass through
the block's pins on the routed netlists.

ECO
---

``make .../5_4_eco.odb`` (6 threads) on this layout, beside the sign-off run::

   ECO before: setup -134.2 ps, hold -1.2 ps, slew violations 226, capacitance violations 0
       final |       0 |    1308 |        0 |      0 |     0 |    +0.0% |  -23.319 |    -3821.2 |      -46.6 |      5 | u_bank1.u_macro/addr_in[5]
   [INFO RSZ-0051] Resized 1308 instances: 1206 up, 0 up match, 0 down, 102 VT
   ECO cells: 56418 before, 57661 after, 2039 new or resized, 0 removed, 3676 nets to route again

Sizing the repeater chains took setup from -134.2 to -23.3 ps at the ECO's own
parasitics, with five endpoints left at the banks' addresses. Its clock-pin step
ran with the earlier rule and moved three more ring registers onto the same slow
leaf. Its routing stopped in the first iteration with DRT-1231 on a cell that it
had not changed, and the fallback opened the nets round that pin and began again::

   [ERROR DRT-1231] Pin u_rx_port1.entry\[278\]$_DFFE_PP_/SE does not have access point
   ECO: detailed routing stopped with DRT-1231 on {u_rx_port1.entry\[278\]$_DFFE_PP_/SE}; 340 nets within 3 um lose their wires

The run was stopped in that second attempt's first iteration, so that the
sign-off run could finish on the machine; the ECO has to be run again, alone.
