top-final-5: the block of RTL c09af75 against the signed-off lane
=================================================================

The block of commit c09af75's RTL (ring status frames, one request channel per read port,
12 um bank channels), built from an empty folder against the views of the signed-off lane
(``lane-final-6``, ``lane-signoff-8``, written from its ``6_final`` database one corner a
session by ``make lane-abstract``), in a clone of commit 3edf781 under ``/var/cache``:
synthesis to the clock tree on 10 threads (00:08 to 00:32), the flow's global routing and
detailed routing on 14 threads (01:36 to 02:30; a first start at 00:32 was stopped at the
session's end, in global routing), then the ECO rounds of the Makefile as each section
names (14 threads for the first three rounds, 12 for the fourth). The Makefile's ECO rules are the ones of the commit each section names.

Placement
---------

From ``reports/.../placed_timing.txt``::

   mode func_eol, slow corner, scan_en held at 0, placement parasitics
   cells 44096 (flops 5051, clock gates 12, SLVT 10.8%)
   cell area 5722 um2, macros 12 (112554 um2), core 169754 um2, utilization 69.7%
   setup WNS -21.1 ps, TNS -45.9 ps, hold WNS 0.7 ps

Clock tree
----------

From ``logs/.../4_1_cts.log``::

   clock_balance: u_lane0/clk_core at 217.4 ps (latest 219.1 ps)
   clock_balance: u_lane1/clk_core at 219.0 ps (latest 219.1 ps)
   clock_balance: u_lane2/clk_core at 222.4 ps (latest 219.1 ps)
   clock_balance: u_lane3/clk_core at 219.1 ps (latest 219.1 ps)
   clock_balance: lane pins 219.5 ps, lane insertion 303.4 ps, target 497.9 ps
   repair_timing: final -30.713 ps, 19 endpoints, u_bank1.u_macro/ce_in
   [INFO RSZ-0032] Inserted 3915 hold buffers.
   worst slack max -30.71
   worst slack min -1.36

Global routing
--------------

From ``logs/.../5_1_grt.log`` (21 min 46 s)::

   pre_global_route: setup -103.2 ps before the chains
   rebuild_chains: 135 chains, 1224 buffers removed, 439 added
   pre_global_route: setup -42.7 ps after the chains
   Total overflow 0 (M2 22.0%, M3 23.9%, M4 15.1% used)
   repair_timing: 415 endpoints, -70.5 ps at the start; final -35.7 ps, 15 endpoints
   [INFO RSZ-0032] Inserted 818 hold buffers (final hold -2.4 ps, u_lane2/bf_pk_valid)

The worst endpoint is bank 1's chip enable. In sta on ``5_1_grt.odb`` with its global
routes (both corners loaded, ``func_eol``)::

   u_lane0/clk_core                          206.1
   u_lane0/bank1_ce (ppk_lane)       961.6  1167.7 ^
   wire58066, wire58065 (BUFx6f_SL)            ... 1212.8
   _36392_/Y (OR2x6_SL, at 152.8, 9.7 um)      26.1  1242.5
   place40121, wire52153, wire52152 (BUFx12f_SL)   1320.1
   u_bank1.u_macro/ce_in                        1327.0   arrival
   bank 1 clock 408.2 ps, setup 50.0 ps        1291.0   required      slack -36.0 ps

Since 61c0fc8 the outer banks' pins face away from their lane (a second channel takes the
bank wires), so the enable, the OR of the lane's ``bank1_ce`` and the inbound crossbar's
write (its register at 153.2, 28.9 um), leaves lane 0 at its east edge (132.8, 52.5 um),
runs south round bank 0 to the OR gate at 9.7 um and north again up the far channel to the
pin at (161.7, 126.0 um), about 190 um. In the same session, for banks 1 and 7 (bank 0 and 6
below them)::

   bank   inputs setup SS   read data setup SS   inputs hold FF   read data hold FF
   0      +27.9 ps          +468.7 ps            +18.2 ps         +152.1 ps
   1      -36.0 ps          +126.6 ps            +18.3 ps         +245.4 ps
   6      +50.6 ps          +459.7 ps            +13.5 ps         +152.8 ps
   7      +12.1 ps          +127.5 ps            +31.3 ps         +253.1 ps

Detailed routing
----------------

29 min 11 s on 14 threads, 29.4 GB at the peak; violations by iteration 16,122, 3,009,
2,678, 85, 22, 22, then 0.

First ECO round and route fix (``5_4_eco``, ``5_5_fix``)
--------------------------------------------------------

The first try of the round (commit d79bd6e, 02:30 to 02:48) put a BUFx2_R before the clock
pins of banks 1 and 7, as ``top-final-3``'s ECO had. Driving the bank's 25 fF clock pin, that
cell breaks the 60 ps clock transition limit, and the clock pin rule (``clock_sinks.tcl``)
then hung each bank's clock on a chain of 9 or 10 repeaters from another tree net; before
routing, bank 1's enable still missed by 22.7 ps. The run was stopped in routing. In sta on
the kit's Liberty, from a 30 ps edge into 27 fF at SS: BUFx2_R 116.6 ps with a 196 ps
transition, BUFx8_L 49.6 ps with 48 ps, BUFx12f_L 34.2 ps with 34 ps (29.0 and 20.7 ps at
FF). The round was made again with BUFx8_L (commit 565443e, 02:49 to 03:38), then the route
fix (03:38 to 04:00). From ``reports/.../eco.txt`` and ``route_fix.txt``::

   before: setup -32.0 ps, hold -5.6 ps, slew violations 51, capacitance violations 0
   after the second repair (new nets estimated): setup -6.8 ps, hold -5.6 ps, slew violations 0
   after: setup -37.8 ps, hold -4.6 ps, slew violations 10, capacitance violations 0
   cells (fill left out): 68309 before, 68758 after, 700 new or resized, 163 removed; 1336 nets routed again
   detailed routing violations after the ECO: 476
   pins without access point (DRT-1231): u_rx_port1.entry?278??_DFFE_PP_/SE g_codeword_skid\[3\].u_skid.out_data\[73\]$_DFF_P_/SI
   violations before: 476; passes: 1; nets opened: 28796; violations after: 0
   after: setup -50.1 ps, hold 0.8 ps, slew violations 4, capacitance violations 0

After the route fix the worst endpoint was ``u_rx_port1.entry[14]`` (-53.4 ps at SS in
``func_eol``, sta one corner alone): the round's hold repair had put an HB4xp67_R (131.8 ps)
on ``fs1_rx_data[14]`` behind five hold buffers, within its setup room at the estimated
parasitics. The second round's repair took it back.

Second ECO round (``5_6_eco``, ``5_7_fix``)
-------------------------------------------

04:00 to 04:21. From ``reports/.../eco2.txt``::

   before: setup -50.1 ps, hold 0.8 ps, slew violations 4, capacitance violations 0
   after the second repair (new nets estimated): setup -14.9 ps, hold 3.4 ps, slew violations 0
   after: setup -14.9 ps, hold 3.4 ps, slew violations 0, capacitance violations 0
   cells (fill left out): 68758 before, 68818 after, 102 new or resized, 6 removed; 197 nets routed again
   detailed routing violations after the ECO: 0

The endpoints left are the lanes' new request inputs, ``bf_ur_valid[3]``: from the port,
whose budget is 420 ps after the block's mean register arrival, through one BUFx6f_SL
(17.6 ps) to the lane pin, whose view asks for the lane's own 420 ps budget
(``constraints/ppk_lane.sdc`` gives the lane's fabric inputs 420 ps), so the block's buffer
and wire have no room. In sta on ``5_5_fix`` at SS (one corner, ``func_eol``)::

   clock network delay (propagated)                 484.3
   input external delay                     420.0   904.3 v
   input457/Y (BUFx6f_ASAP7_75t_SL)          17.6   926.4 v
   u_lane0/bf_ur_valid[3] (ppk_lane)          0.3   926.7   arrival
   u_lane0/clk_core 151.2 ps (early), uncertainty 28.0, view setup 151.8   908.9   required
   slack -17.8 ps

Lane-pin timing before the third round (``make top-lane-pins``)
---------------------------------------------------------------

``flow/scripts/lane_pins.tcl`` times the block as sign-off does (one corner's libraries and
lane views, the SDC with ``SIGNOFF_MODE``, propagated clocks) on a stage's database and SPEF,
each corner and mode a session, once as routed and once with the round's changes made in
memory. Tried on ``5_5_fix`` (the first round's route fix), worst setup at SS in
``func_eol`` (the binding mode) and worst hold at FF in ``shift_eol``:

=================================================  ==========  ==========  ==========  ==========  =============  ==============
Change (in memory)                                 lane 0 in   lane 3 in   lanes 1/2   bank 1 ce   hold, lanes    hold, bank 1
=================================================  ==========  ==========  ==========  ==========  =============  ==============
as routed                                          -17.8       -18.2       -6.8/-5.5   -6.6        -2.5 (lane 2)  +8.8
lanes 0, 3 sized BUFx2_R/BUFx3_R (top-final-4)     -4.1        -8.6        -6.8/-5.5   -21.9       (not run)      (not run)
all lanes BUFx2_R, one more BUFx8_L at bank 1      -4.1        -4.5        +1.1/+2.3   -0.9        -4.5 (lane 2)  -5.5
the same, lanes 0, 3 a BUFx2_R inserted at the     +9.1        +8.7        +1.1/+2.3   +4.4        -7.8 (lane 3)  -20.3
pin, two more at bank 1, one at banks 0 and 7
=================================================  ==========  ==========  ==========  ==========  =============  ==============

With the last row every lane and bank pin met setup at SS in every mode but lane 0's output
into ``u_inbound_xbar.g_lane[0].free_slots[2]`` (-6.8 ps). The hold misses at FF are at
``bf_pk_valid`` and ``bf_up_ready`` of lanes 0, 2 and 3 (their setup room at SS 20.1 to 27.8
ps) and at eight of bank 1's addresses (down to -20.3 ps). On ``5_7_fix`` (``make
top-lane-pins``, commit 1d5166f) the same changes gave the same figures within 0.9 ps, with
bank 1's enable at +16.1 ps. They became the third round (``5_8_eco``).

Third ECO round (``5_8_eco``, ``5_9_fix``)
------------------------------------------

04:25 to 04:44 (commit 1d5166f), then the flow's finish (04:44 to 04:50). From
``reports/.../eco3.txt``::

   before: setup -14.9 ps, hold 3.4 ps, slew violations 0, capacitance violations 0
   after repair (new nets estimated): setup -3.6 ps, hold -1.9 ps, slew violations 0
   after: setup -8.1 ps, hold -2.4 ps, slew violations 0, capacitance violations 0
   cells (fill left out): 68818 before, 68828 after, 17 new or resized, 0 removed; 33 nets routed again
   detailed routing violations after the ECO: 0

``signoff run signoff/serin_ppk.toml --only slack,clocks,electrical -j 4`` on that finish
(``--out`` a folder of its own; no sign-off)::

   FAIL  slack        67 of 72 items passed
         fail setup/func_eol/SS: -0.008074 ns, u_lane0/slot_release to u_inbound_xbar.g_lane[0].free_slots[2]$_SDFF_PP1_/D; 3 of 14736 endpoints miss
         fail hold/func_eol/FF: -0.004884 ns, bf3_pk_valid to u_lane3/bf_pk_valid; 7 of 14785 endpoints miss
         fail hold/shift_eol/FF: -0.004884 ns, bf3_pk_valid to u_lane3/bf_pk_valid; 7 of 14785 endpoints miss
         fail hold/func/FF and hold/shift/FF: -0.000097 ns, the same pin; 1 endpoint
   PASS  electrical   25 of 25 items passed

Every lane's ``bf_ur_valid[3]`` and bank 1's enable now meet setup. Sign-off's hold in the
shift modes equals its functional figure (-4.9 ps), where ``lane_pins.tcl`` read -8.3 ps in
``shift_eol``: the project's own sta of the shift modes is the more pessimistic of the two.
The setup path (sta on ``5_8_eco`` at SS, ``func_eol``)::

   u_lane0/clk_core                              214.0
   u_lane0/slot_release (ppk_lane)       793.3  1007.3 v
   ppk_chain_20_1..5, place46119 (BUFx6f_SL, BUFx12f_SL, BUFx24_SL)   1179.4
   _26583_ INVx8, _35575_ AND4x1, _35576_ AO32x1, _35577_ XOR2x2, _35578_ NAND2x1p5   1288.5
   free_slots[2] clock 389.1 ps, uncertainty 28.0, CRPR 7.7, setup 25.9   1280.5 required   slack -8.1 ps

Fourth ECO round (``5_10_eco``, ``5_11_fix``) and finish
--------------------------------------------------------

Judged before the round in sta on ``5_9_fix`` with its SPEF, each corner and mode a session,
the changes made in memory (``flow/scripts/lane_pins.tcl``). Sizing the input buffers before
the lane pins moved hold little, since the views' checks follow the slower edge (lane 3's
``bf_pk_valid``: BUFx12f_SL to BUFx2_R took hold at FF in ``shift_eol`` from -8.3 to -7.2 ps
only); a BUFx2_SL inserted at the lane pin gave, worst over the pins tried (``bf_pk_valid`` of
lanes 0, 2 and 3, ``bf_up_ready`` and ``bf_ur_valid[1]`` of lanes 0 and 3; lane 2's
``bf_up_ready``, at -1.1 ps, got the same buffer in the round without this trial):

===========================  =================  ======================  =====================
Pin                          setup SS func_eol  hold FF func_eol        hold FF shift_eol
===========================  =================  ======================  =====================
``bf_pk_valid``              +3.5 (lane 0)      +4.2 (lane 3)           +0.8 (lane 3)
``bf_up_ready``              +4.3 (lane 3)      +7.2 (lane 3)           +3.7 (lane 3)
``bf_ur_valid[1]``           +16.1 (lane 3)     +6.6 (lane 3)           +3.1 (lane 3)
===========================  =================  ======================  =====================

``bf_ur_valid[3]`` of lanes 0 and 3 had no room for one: its input buffer sized from
BUFx6f_SL to BUFx2_L gave setup +3.3 and +1.9 ps, hold -0.4 and -0.1 ps at FF in
``shift_eol`` (BUFx2_R: -5.3 / +1.7 ps). The round (commit 10b67b3, 04:56 to 05:17), from
``reports/.../eco4.txt``::

   before: setup -8.1 ps, hold -2.4 ps, slew violations 0, capacitance violations 0
   after repair (new nets estimated): setup 4.3 ps, hold 4.0 ps, slew violations 0
   after: setup 4.3 ps, hold 4.0 ps, slew violations 0, capacitance violations 0
   cells (fill left out): 68828 before, 68839 after, 13 new or resized, 0 removed; 25 nets routed again
   detailed routing violations after the ECO: 0

The flow's finish (05:17 to 05:27, started once the timing sign-off of the third round had
been stopped in its clocks check): setup WNS 0.00, TNS 0.00 (``reports/.../6_finish.rpt``).

Sign-off (``top-signoff-6``)
----------------------------

``signoff run signoff/serin_ppk.toml -j 13 --record`` in the clone at commit 397fa53 (whose
flow files equal 10b67b3's), 05:27 to 05:59::

   SIGNOFF PASS serin_ppk: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.000989 hold_slack_ns=0.00304 power_mw=250.18 cell_area_um2=6881.3

The worst items of ``slack``::

   setup/func_eol/SS   0.000989 ns, bf1_ur_valid[3] to u_lane1/bf_ur_valid[3]
   hold/func_eol/FF    0.00304 ns, bf0_ur_valid[3] to u_lane0/bf_ur_valid[3]
   hold/shift_eol/FF   0.00304 ns, the same pin
   hold/func_eol/TT    0.006896 ns, u_inbound_xbar.g_lane[2].check_index[1] to g_codeword_skid[2].u_skid.out_data[86]/SI

Its own figures: IR drop 1.266%, clock skew 108.4 ps, port skew 59.8 ps; drc ran on 351 of
the die's 1,752 windows and passed (202,000 markers in 20 rules that stock blocks break too
are not judged); LVS traced the GDS's metal to the cells' pins (the kit has no LVS deck).

Hand-off and floorplan checks
-----------------------------

In the same clone (``make scan-shift-lane``, ``make -k scan-shift-top check-floorplan-top
check-floorplan-top-bad``, ``make -k handoff HANDOFF_JOBS=2``, 05:12 to 05:57, partly beside
the sign-off run)::

   scan: 12 of 12 chains pass                (lane-final-6: 74 flops on clk_ring, 859 to 860 on clk_core)
   scan: 54 of 54 chains pass                (block's own: 77 on clk_ring, 994 to 995 on clk_core)
   check_floorplan: all passed               (six channels 5.90 to 12.00 um, north channel 7.80 um)
   FAIL channel width: x 133.06 to 153.06 um ... 20.00 um     (the bad twin fails, as it must)
   fail: func_eol slow setup: WNS -20.10 ps, 762 endpoints
   fail: func_eol slow hold: WNS -127.23 ps, 1 endpoints     (scan_out[48]; -85.89 ps at FF)
   FLAT FAIL
   pass insertion at slow: 571.3 ps (at most 595 ps)
   FAIL skew at slow: 160.8 ps (at most 100 ps)
   pass skew at fast: 98.4 ps (at most 100 ps)
   CELL MIX PASS   (lane SLVT 13.33%, top 9.96%, block 12.78%; hold-buffer area 7.53%, 8.45%, 7.67%)
   CLOCK LAYERS FAIL: 592 trunk nets with lateral runs on M1 to M4, 0 other problems

The flat setup misses start at the lanes' request inputs and fabric paths: with both netlists
flat, the port budget counts from the mean ``clk_core`` arrival over every register, the
lanes' included (508.6 ps at SS), where the block's SDC counts from its own registers (484.3
ps in sta on ``5_5_fix``); delaying the lane clocks for the block's sign-off moved the flat
reference later. These stand in ``signoff/pending`` under the project's key ``handoff``.
