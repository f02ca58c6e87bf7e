top-final-4: the block from synthesis to GDS against the signed-off lane
=========================================================================

The block of commit 61c0fc8's RTL, built from an empty folder against the views of the
signed-off lane (``lane-final-4``, written from its ``6_final`` database one corner a
session), with the flow of commit b433d36: ``make top-cts`` on 8 threads (04:15 to 04:38),
the flow's global routing on 12 threads (04:39 to 04:51), detailed routing on 13 (04:55 to
05:20), ``5_4_eco`` and ``5_5_fix`` on 14 (05:27 to 06:37), then the flow's finish
(06:38 to 06:49). Each stage ran from a copy of the working tree; the Makefile rules of
b433d36 are the ones that ran.

Placement
---------

From ``reports/.../placed_timing.txt``::

   mode func_eol, slow corner, scan_en held at 0, placement parasitics
   cells 36852 (flops 4515, clock gates 8, SLVT 11.2%)
   cell area 4836 um2, macros 12 (112222 um2), core 168534 um2, utilization 69.5%
   setup WNS -13.2 ps, TNS -13.2 ps, hold WNS 0.1 ps

The one failing endpoint is ``u_lane0/tx_ready`` (-13.2 ps); ``u_lane3/tx_ready`` had
+12.9 ps.

Clock tree
----------

From ``logs/.../4_1_cts.log``::

   clock_balance: u_lane0/clk_core at 214.4 ps (latest 216.8 ps)
   clock_balance: u_lane3/clk_core at 216.8 ps (latest 216.8 ps)
   clock_balance: lane pins 218.1 ps, lane insertion 314.1 ps, target 507.1 ps
   [INFO RSZ-0032] Inserted 5062 hold buffers.
   worst slack max -13.55
   worst slack min 9.98

The signed-off lane's view gives 314.1 ps of insertion behind its pin, against 361.1 ps in
the early views of ``top-place-8``, so the block's own sinks are balanced 47 ps earlier.
Hold repair took 5,062 buffers (1,526 in ``top-final-3``, against views with 296.0 ps).

Global routing
--------------

From ``logs/.../5_1_grt.log``::

   pre_global_route: setup -127.9 ps before the chains
   rebuild_chains: 147 chains, 1679 buffers removed, 613 added
   pre_global_route: setup -35.8 ps after the chains
   Total overflow 0 (M2 20.8%, M3 22.5%, M4 12.6% used)
   repair_timing: 298 endpoints, -92.3 ps at the start; final -6.4 ps, 1 endpoint
   [INFO RSZ-0032] Inserted 19 hold buffers.
   Elapsed time: 12:30.14

The one endpoint left is ``u_lane3/tx_ready`` from ``g_codeword_skid[3].u_skid.in_ready``
(clocked at 501.8 ps): 70 ps of clock-to-output and 270 ps of wire buffers and chain over
about 300 um, against the view's 255.1 ps of setup at the lane pin.

Detailed routing
----------------

24 min 27 s on 13 threads, 23.3 GB at the peak; violations by iteration 13,780, 2,655,
1,957, 64, 9, 9, then 0.

ECO and route fix
-----------------

From ``reports/.../eco.txt`` and ``route_fix.txt``::

   before: setup 4.9 ps, hold 1.6 ps, slew violations 86, capacitance violations 0
   after the second repair (new nets estimated): setup 20.6 ps, hold 5.2 ps, slew violations 0
   after: setup 13.6 ps, hold 4.9 ps, slew violations 0, capacitance violations 0
   cells (fill left out): 55233 before, 55867 after, 753 new or resized, 4 removed; 1450 nets routed again
   detailed routing violations after the ECO: 316
   pins without access point (DRT-1231): u_rx_port1.entry?278??_DFFE_PP_/SE g_codeword_skid\[0\].u_skid.out_data\[90\]$_DFF_P_/SE
   violations before: 316; passes: 1; nets opened: 20889; violations after: 0
   after: setup 13.8 ps, hold 5.7 ps, slew violations 0, capacitance violations 0

Setup at the extraction of the routed database, before any repair, was already met:
+4.9 ps, against -6.4 ps at global-route parasitics. The transition repair added 622
buffers (241 among split loads, 240 halfway repeaters) and made 131 sizings over its
rounds. The ECO's routing stopped twice with DRT-1231 and then
stayed at 316 violations from its fourth to its twentieth iteration (141 shorts, 60
metal spacing and 115 end-of-line, cut spacing and cut short faults; 253 of the markers on M2 and
M3). The route fix opened
every net within 3 um of them, 20,889 nets or about 40% of the block's, and routed them
in 27 minutes to 0. Its halo is wide for the block's density; a smaller one has not been
tried.

The flow's finish report: setup WNS +14.1 ps, TNS 0 (``reports/.../6_finish.rpt``).

Sign-off against the first views (``top-signoff-1``, ``top-signoff-2``)
------------------------------------------------------------------------

``signoff run signoff/serin_ppk.toml -j 12 --record`` on this database (commit b433d36),
06:50 to 07:11: every check that ended passed but for the three block rows that
``signoff/pending`` still held from ``top-final-3`` (``nothing fails under the pending row
serin_ppk:slack: remove the row``, and the same for electrical and clocks). That run
(``top-signoff-1``) was stopped with drc, levels and mutants unfinished, the rows removed
(e897d2d), and the run made again, 07:11 to 07:55 (``top-signoff-2``)::

   SIGNOFF PASS serin_ppk: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.013623 hold_slack_ns=0.005748

Setup +13.6 ps at SS in ``func_eol``, hold +5.7 ps at FF in ``func_eol``, drc 0 in 346
windows, IR drop 1.215%, clock skew 87.6 ps and port skew 71.4 ps (its own figures).

Flat timing of the same database
--------------------------------

``make flat-timing`` (both routed netlists, the block's SPEF and ``read_spef -path`` for
each lane) failed::

   func_eol   slow   setup      -34.48     -6346.24       508
   func_eol   fast   hold       -35.78       -43.49         4
   (every mode and corner) hold -40.65 or -35.78 ps, 1 endpoint: scan_out[48]

The 508 setup endpoints lie in lane 3's ``u_pack.u_buffer.queue[0]``, from
``g_codeword_skid[3].u_skid.in_ready`` through ``u_lane3/tx_ready``; ``func`` passes
(+12.5 ps). Three hold endpoints inside lanes 1 and 2 miss by up to 4.8 ps at FF
(``u_deliver.u_requests.input_port[1]``, ``u_pack.u_ingress.skid_desc[29]``).
``scan_out[48]`` (the block's own ``clk_ring`` chain) misses hold against the mean
``clk_ring`` arrival, which the flat design takes over the lanes' ring registers as well
(556.8 ps, against 258.8 ps at the launching register); the block's own timing, with the
lanes as views, takes it over the block's registers alone.

Cause: the lane views carry no derate
-------------------------------------

The lane timed alone (``func_eol``, SS, its routed SPEF) from ``tx_ready``, input delay 0
at the clock source: slack 593.6 ps with the derates, 654.4 ps without. The view's setup
check on ``tx_ready`` is 255.1 ps, which is 937.5 - 28 - 654.4: the check was written
without the derates, since OpenSTA's ``write_timing_model`` leaves ``set_timing_derate``
out. At the top the derates apply to the view's clock-to-output arcs, as to any cell, but
not to its checks, so every path into a lane was timed 10% short on the lane's side of it.
``flow/scripts/view_derates.tcl`` now times each input of the lane that way, with and
without the derates, in a session of its own for each corner, and adds the difference to
that pin's setup or hold values in the view (``make lane-abstract``). On ``lane-final-4``::

   slow:    711 pins, 2828 check values moved; setup up to 60.8 ps (tx_ready), hold up to 37.7 ps (rst_core)
   typical: 711 pins, 2828 check values moved; setup up to 43.2 ps (tx_ready), hold up to 28.1 ps (rst_core)
   fast:    711 pins, 2828 check values moved; setup up to 33.9 ps (tx_ready), hold up to 22.9 ps (rst_core)

The corrections are those of ``func_eol``; ``func`` and the shift modes read the same views,
which is pessimistic there by the difference between their derates. On the placed lane of
CI (``ABSTRACT_SOURCE=3_place``, clocks ideal) the step also ran (fast corner: setup up to
26.6 ps, hold up to 6.1 ps).

Second ECO round against the corrected views
--------------------------------------------

Rules ``5_6_eco`` and ``5_7_fix`` (commit 96662e4), 07:42 to 08:03, from ``reports/.../eco2.txt``
and ``route_fix2.txt``::

   before: setup -28.8 ps, hold -8.0 ps, slew violations 0, capacitance violations 0
   rebuild_chains: 4 chains, 16 buffers removed, 7 added
   after the second repair (new nets estimated): setup -6.8 ps, hold -8.0 ps, slew violations 0
   after: setup -10.0 ps, hold -6.2 ps, slew violations 0, capacitance violations 0
   cells (fill left out): 55867 before, 56075 after, 263 new or resized, 16 removed; 521 nets routed again
   detailed routing violations after the ECO: 0
   route_fix after: setup -8.2 ps, hold -7.3 ps, slew violations 0, capacitance violations 0

Lane 3's ``tx_ready`` was met once its chains were laid again (7 buffers over 151 um and 3
over 164 um, each replaced by two BUFx6f). Left: the block's fabric inputs
``bf0_up_ready`` and ``bf3_up_ready``, ``bf0_pk_valid`` and lane 0's ``tx_ready`` (setup,
down to -10.0 ps), and ``bf2_ur_port[1]`` and ``bf1_ur_port[1]`` (hold at FF, down to
-7.3 ps), which repair_timing left (RSZ-0062, RSZ-0064). The fabric inputs pass through
one input buffer to the lane pin; the lane takes the block's own 420 ps budget on those
pins, so the block's buffer and wire have no room once the lane's checks are derated.

The finish stage was first started through the flow's ``finish`` target with the new
views, whose files were newer than the block's synthesis: the flow began the block again
from synthesis, and was stopped in global placement (stages 1 to 3_2 rewritten, 3_3 onward
intact). The finish was then run with ``do-finish do-gds`` on ``5_7_fix`` (08:12 to 08:21);
its report: setup WNS -9.99 ps, TNS -19.8 ps.

Sign-off against the corrected views (``top-signoff-3``)
--------------------------------------------------------

The corrected views took the place of the earlier ones in ``build/flow/ppk_lane/views``,
and ``signoff run signoff/serin_ppk.toml -j 12 --record`` ran on the database of the second
round (commit 9d605bc, with the slack row in ``signoff/pending``), 08:23 to 08:52::

   OPEN  slack        67 of 72 items passed, 380 s
         fail hold/func/FF: -0.00234 ns (at least 0), bf2_ur_port[1] to u_lane2/bf_ur_port[1]; 2 of 12973 endpoints miss
         fail setup/func_eol/SS: -0.007925 ns (at least 0), bf0_up_ready to u_lane0/bf_up_ready; 4 of 12924 endpoints miss
         fail hold/func_eol/FF: -0.007463 ns (at least 0), bf2_ur_port[1] to u_lane2/bf_ur_port[1]; 3 of 12973 endpoints miss
         fail hold/shift/FF: -0.00234 ns (at least 0), bf2_ur_port[1] to u_lane2/bf_ur_port[1]; 2 of 12973 endpoints miss
   SIGNOFF OPEN serin_ppk (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Its own figures: setup +11.6 ps at SS in ``func``, drc 0, IR drop 1.215%, clock skew
87.0 ps, port skew 72.6 ps, clock slew 53.1 ps, 47,141 placed cells.

The same database timed alone in sta with the corrected views (a ``/var/cache`` script):
the hold pins ``u_lane2/bf_ur_port[1]`` and ``u_lane1/bf_ur_port[1]`` have 49.1 and 47.6 ps
of setup slack at SS; lane 0's and lane 3's outputs have 22.6 and 19.4 ps of setup slack at
SS, and their inputs 2.9 and -1.0 ps of hold slack at FF, so a later clock on lane 0 would
trade its input setup misses for hold misses.

Hand-off checks of the second round
-----------------------------------

``make flat-timing clock-insertion`` on the database of the second round:

==========  ======  ======  ========  ==========  =========
Mode        Corner  Check   WNS (ps)  TNS (ps)    Violators
==========  ======  ======  ========  ==========  =========
func        slow    setup   22.79     0.00        0
func_eol    slow    setup   -14.47    -930.20     193
func_eol    fast    hold    -45.43    -53.67      3
(all)       slow    hold    -63.39    -63.39      1
==========  ======  ======  ========  ==========  =========

The setup endpoints lie in lane 0's ``u_pack.u_buffer.queue[0]``, from lane 0's
``tx_ready``, which the corrected view times at -2.8 ps. In the flat path, the lane's
input buffer ``input712`` (BUFx3) shows 53.9 ps from the output of the block's chain
buffer ``ppk_chain_3_161206`` (10.3 fF net); through the view, the block's wire to the
pin takes 10.2 ps and the lane's own session gives that buffer 30.5 ps from an ideal edge
at the pin. The views' checks are scalars, written without an input transition, so the
slow edge that the block's long net brings is not in them. Written again in a ``/var/cache`` sta
session with ``set_input_transition 40`` on the lane's inputs (SS, ``func_eol``, no
derate step), the view's ``tx_ready`` setup check grows from 245.0 to 259.1 ps (rise)
and its hold check falls from 56.4 to 42.3 ps: about the 12 ps that flat timing finds.
A realistic edge for setup with an ideal one for hold is the change to make next. The hold misses are
``scan_out[48]`` and the two lane inputs above (-5.1 and -3.1 ps inside the lanes).
``clock_insertion.py``: insertion 439.8 to 548.8 ps at SS (pass), skew 169.6 ps at SS and
103.7 ps at FF (fail), from lane 0's ``merge_late_source[1]`` at 371.6 ps, whose clock
``clock_sinks.tcl`` taps early in the lane, to lane 2's ``local_word[109]`` at 548.8 ps.

On the first round's database (b433d36): ``make scan-shift-top`` passed 54 of 54 chains
(the block's own: 77 flops on ``clk_ring``, 887 to 888 on ``clk_core``), ``make cell-mix``
passed (SLVT 10.59% at the top and 11.82% in the block, hold buffers 6.59%), and
``make clock-layers`` failed on 591 trunk nets (285 in the lane, 306 at the top).

Third round
-----------

A first attempt at 09:21 stopped twice with signal 11 in the
parasitics estimator (``computeAverageCutResistance``), called on the nets of a cell that the
script had just sized, before any repair_timing. ``eco.tcl`` now sizes named cells without
estimating their nets (they keep their wires and extracted parasitics) and estimates the new
hold buffers' nets only after repair_timing (commit 91a810b).

The choice of edits came from sta on ``top-signoff-3``'s own database and parasitics
(``build/signoff/serin_ppk/layout/final.odb`` and ``parasitics/SS.spef``, ``FF.spef``, the
SDC read as sign-off reads it, an sta session in ``/var/cache`` that is not in the
repository), with each lane pin's worst setup and hold slack listed in all four modes.
Lanes 0 and 3 clock their registers about 40 ps ahead of the block's own registers, from
which the port budgets count, and their outputs had 22.6 and 19.4 ps of setup room at SS.
Swapping the BUFx16f before each lane's clock pin (``clkbuf_west_5``, ``clkbuf_east_5``,
fanout 1) for a weaker cell in that session, against the views of the time (scalar checks):

==================  ===============  ===============  ==============================
Cell                lane 0 pin, SS   lane 0 pin, FF   lane 0: bf_up_ready setup / worst input hold
==================  ===============  ===============  ==============================
BUFx16f_SL (was)    179.2 ps         121.0 ps         -7.9 / +3.0 ps
BUFx4f_L            181.5 ps         119.7 ps         -5.5 / +4.3 ps
BUFx2_L             186.4 ps         121.9 ps         -1.1 / +2.1 ps
BUFx2_R             195.2 ps         125.6 ps         +6.4 / -1.6 ps
HB1xp67_L           201.8 ps         129.4 ps         +12.3 / -5.4 ps
==================  ===============  ===============  ==============================

(the worst input hold is ``bf_ur_port[1]``, which gets its own delay buffer; the next pins,
``bf_pk_desc[*]``, keep at least +3.3 ps with BUFx2_R). The first run of the new rules
(14:30 to 14:50, lane 3 on BUFx2_L, two BUFx2_L before ``bf_ur_port[1]`` of lanes 1 and 2,
transitions repaired to 80% of the limit) went from -8.2/-7.3 ps to -2.9/+2.4 ps at the
flow's extraction, with 26 nets routed again and no violation. Its one miss, lane 3's
``tx_ready``, came from a BUFx4f that the transition repair put after the ready flop
(``g_codeword_skid[3].u_skid.in_ready``, 60.8 ps of transition at SS against the 72 ps target),
about 10 ps.

Views with checks over the input transition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``view_derates.tcl`` now times every lane input again with 20, 40 and 80 ps of transition
set on the inputs and writes each check as a table over the constrained pin's transition
(commit 91a810b); ``make lane-abstract`` runs the three corners side by side. Written from
``lane-final-4``'s ``6_final`` (14:30 to 14:44, 14 minutes a corner, one thread each)::

   slow: view_derates: 711 pins, 2828 checks made tables over 0, 20, 40, 80 ps; setup up to 60.8 ps (tx_ready), hold up to 37.7 ps (rst_core) added by the derates

``tx_ready`` at SS (from ``ppk_lane_slow.derates.txt``): setup +0, +7.6, +15.4, +28.1 ps and hold
+0, -6.9, -13.4, -23.1 ps at 0, 20, 40 and 80 ps. On the first attempt's database, the table
views moved lane 3's ``tx_ready`` from -2.9 to -15.1 ps and lane 0's from +11.3 to -2.1 ps;
every other lane pin kept at least +1.2 ps. The earlier views are kept as
``views_scalar`` beside them in the build folder.

With the table views the second attempt's edits (all in rule ``5_8_eco``): lane 0's clock
buffer to BUFx2_R and lane 3's to BUFx3_R (between BUFx2_L and BUFx2_R: lane 3's
``bf_up_ready`` +5.4 ps, ``tx_data[121]`` +6.7 ps at SS, worst input hold +4.2 ps at FF), the
seven L repeaters of the ``tx_ready`` nets to lanes 0 and 3 to SLVT, one BUFx2_R before each
lane's ``bf_ur_port[1]``, transitions repaired to the limit itself. The same sta session
predicted at least +1.5 ps of setup at SS and +4.2 ps of hold at FF at every lane pin but
``bf_ur_port[1]``. From ``reports/.../eco3.txt`` (15:10 to 15:30, 12 threads)::

   before: setup -16.3 ps, hold -5.6 ps, slew violations 0, capacitance violations 0
   after repair (new nets estimated): setup 2.0 ps, hold 4.3 ps, slew violations 0, capacitance violations 0
   after: setup 1.9 ps, hold 4.5 ps, slew violations 0, capacitance violations 0
   cells (fill left out): 56075 before, 56079 after, 13 new or resized, 0 removed; 23 nets routed again
   detailed routing violations after the ECO: 0 (every signal net routed again: 0)

(before: -16.3 ps is the second round's database read with the table views). The rule then
named its nine sized cells by their generated names. It now names them by their lane pins
(``PPK_ECO_SIZE_DRIVERS``, ``PPK_ECO_SLVT_REPEATERS``, ``flow/scripts/eco_select.tcl``), so
that a rebuild whose generated names differ still finds them; a run of the new rule on the same
``5_7_fix.odb`` stopped before routing (``PPK_ECO_STOP_BEFORE_ROUTE=1``, 16:39 to 16:43) sized
the same nine cells and reached the same figures (setup 2.0 ps, hold 4.3 ps, the same 23
nets to route again). The route fix
(``5_9_fix``) found no violation and wrote the database unchanged; ``do-finish do-gds``
15:31 to 15:42.

Sign-off of the third round (``top-signoff-4``, ``top-signoff-5``)
-----------------------------------------------------------------

``signoff run signoff/serin_ppk.toml -j 12 --record`` on the third round's database with the
table views (15:42, ``top-signoff-4``) passed slack (72 of 72 items) and failed only on the
pending row (``nothing fails under the pending row serin_ppk:slack: remove the row``); it
was stopped after 16 minutes, the row was removed, and the whole run started again
(``top-signoff-5``, ``-j 13``, 16:01 to 16:36)::

   PASS  slack        72 of 72 items passed, 430 s
   PASS  clocks       32 of 32 items passed, 963 s
   PASS  drc          3 of 3 items passed, 1659 s
   SIGNOFF PASS serin_ppk: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (``runs/signoff.csv``): setup +2.1 ps at SS in ``func_eol`` (+21.7 ps in
``func``), hold +4.3 ps at FF in ``func_eol`` (+8.7 ps in ``func``), drc 0, IR drop 1.215%,
clock skew 87.0 ps, port skew 72.6 ps, clock slew 53.1 ps, 47,145 placed cells, 246.2 mW.

Hand-off checks of the third round
----------------------------------

``make flat-timing`` (both routed netlists and SPEFs, lane views not used)::

   func       slow   setup       30.05         0.00         0
   func_eol   slow   setup       -4.96       -56.98        29
   func_eol   slow   hold       -63.39       -63.39         1
   func_eol   fast   hold       -45.43       -45.43         1
   FLAT FAIL

The setup endpoints are lane 0's ``u_deliver.u_checker.skid_response[*]`` from
``bf0_up_ready`` (-14.5 ps and 193 endpoints before). The flat design's port budget counts
from a mean ``clk_core`` arrival over every register, the lanes' included (495.4 ps at SS),
where the block's own timing, with the lanes as views, counts from the mean over the
block's own registers (484.8 ps): 10.6 ps of the miss. The hold miss in every mode is
``scan_out[48]``, as before; the misses inside lanes 1 and 2 are gone.

``make clock-insertion``: insertion 455.3 to 548.8 ps at SS (pass); skew 155.5 ps at SS and
104.1 ps at FF (fail; 169.6 and 103.7 ps before). The earliest sink is now ``u_bank0``'s
clock pin (385.7 ps), against lane 2's ``local_word[109]`` (548.8 ps); the late arrivals
alone spread 93.5 ps at SS.

``make cell-mix``: pass (SLVT 10.53% at the top, 11.81% in the block; hold buffers 6.86% at
the top, 6.62% in the block). ``make clock-layers``: fail, 593 trunk nets with lateral runs
on M2 to M4 (591 before; the two rerouted lane clock nets). ``make scan-shift-top``: 54 of
54 chains pass.

