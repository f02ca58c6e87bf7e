Serin-PPK hand-off checks
=========================

Serin-PPK is handed off as one routed top (``serin_ppk``) that contains four
routed lanes (``u_lane0`` to ``u_lane3``, each a ``ppk_lane``). The sign-off
command judges each level against its own constraints, with the lanes read from
their Liberty views at the top. Four scripts in ``tests/handoff/`` check what it
does not measure. They read the routed results of both levels and write their
reports and logs under ``build/handoff/``.

Running the checks
------------------

Run every check with ``make handoff``, or one of them by its target. Each prints
its progress and ends with a verdict line, and it exits non-zero when the verdict
is a failure. A missing input, a tool that stops with an error or a time-out, and
a report line that cannot be read are failures too.

=====================  ==========================================  ========================
Target                 Checks                                      Verdict line
=====================  ==========================================  ========================
``flat-timing``        setup and hold across the hierarchy         ``FLAT PASS``
``clock-insertion``    ``clk_core`` insertion delay and skew       ``CLOCK INSERTION PASS``
``cell-mix``           SLVT share, hold buffers, lane utilization  ``CELL MIX PASS``
``clock-layers``       clock layers above the leaf buffers         ``CLOCK LAYERS PASS``
=====================  ==========================================  ========================

The inputs are ``6_final.odb``, ``6_final.v`` and ``6_final.spef`` of each level
under ``build/flow/``. Set ``BUILD`` to read another flow folder, for example
``make handoff BUILD=/var/cache/serin-ppk/build/flow``. The timing checks run two
``sta`` sessions at a time, and ``HANDOFF_JOBS`` changes that.

Flat timing
-----------

Each session reads one corner's Liberty, the lane's netlist and the top's netlist,
and links ``serin_ppk`` over the lane's netlist, so no lane Liberty is used. It
then reads the top's SPEF and the lane's SPEF once for each lane instance with
``read_spef -path``. Only the top's SDC (``constraints/serin_ppk.sdc``) applies,
because the lane's SDC constrains the lane alone by port budgets. The SDC is read
with the clock tree marked as built, and the SPEF files are read again after it,
because a load that the SDC sets after the SPEF is timed wrongly until then.

The Liberty lists are those that the lane's flow configuration gives for
``SLOW_LIB_FILES`` (the kit's SS views) and ``FAST_LIB_FILES`` (the FF views),
both with the single typical view of ``fakeram_256x128``, which the grade set-up
script derates. Every mode (``func``, ``func_eol``, ``shift``, ``shift_eol``) is
timed at both corners, each in its own session, for setup and hold. The check
fails on any negative slack. It prints WNS, TNS and the violating endpoints of
each mode, corner and check, and the worst endpoints of every failing one. The
full path reports are in ``build/handoff/flat_timing/MODE_CORNER.paths``.

The check also fails when a driver with loads has no parasitics or only part of
them, because a lane SPEF that does not match its instance is read with warnings
only. Outputs that drive nothing, such as the dummy loads of the clock tree, are
not counted. A cell that the netlists leave unlinked fails the session too.

Clock insertion delay and skew
------------------------------

The sinks are the clock pins of every flop and SRAM that ``clk_core`` reaches,
inside the lanes too. Clock gates are not sinks. Both corners are timed in
``func_eol``, so the late derate of 1.10 applies as in the specification's
insertion budget.

=================  ======================================================  ========
Figure             Definition                                              Limit
=================  ======================================================  ========
insertion delay    latest late arrival of a sink at the slow corner        595 ps
skew               latest late arrival less earliest early arrival, at     100 ps
                   each corner, less the late and early spread at the
                   last pin that the two sinks' clock paths share
=================  ======================================================  ========

Note that the skew is taken between the latest and the earliest sink only. A
pair that shares a longer path could come out higher after its own credit, so
the figure can be low by at most the spread on the extreme pair's common path,
which the report prints. The report lists the latest and earliest sinks, and
``build/handoff/clock_insertion/func_eol_CORNER.sinks`` holds every sink's
arrivals in ps.

Cell mix
--------

The cell mix is counted on the routed databases of the lane and the top, and for
the block as the top's own cells and four lanes.

======================  ==========================================================
Class                   Cells
======================  ==========================================================
standard cells          every instance that is not a macro, filler, tap, decap or
                        tie cell
SLVT cells              standard cells whose master ends in ``_SL``
hold buffers            standard cells named ``hold`` and a number, which is how
                        ``repair_timing -hold`` names the buffers it inserts
left out                fillers, tap cells, decaps and tie cells, which carry no
                        logic and come from fixed masters
======================  ==========================================================

=====================================  ============================================  ==========
Figure                                 Definition                                    Limit
=====================================  ============================================  ==========
SLVT share                             SLVT cells over standard cells, by count      28%
hold-buffer area                       hold buffers over standard cells, by area     under 10%
lane utilization                       standard cells, ties, decaps and macros       75%
                                       over the core area
=====================================  ============================================  ==========

The utilization limit is the placed limit of the floorplan check. Tap cells and
fillers are left out of it, as there.

Clock layers
------------

Above the leaf buffers no clock segment may use M1 to M4 except in via stacks.
The check follows ``clk_core`` and ``clk_ring`` from their ports through buffers,
inverters and clock gates, and splits the nets of each tree as follows:

- A leaf net drives at least one pin other than the clock input of a buffer,
  inverter or clock gate, such as a flop or SRAM clock pin. Leaf nets are exempt.
- A trunk net drives only such clock inputs. At the top, a lane's pin of the same
  clock name counts as a clock input, so the net to a lane's clock pin is a trunk
  net.

Every routed segment of a trunk net on M1 to M4 must fit in a via pad, that is,
its long side must not exceed the longest pad of the technology's vias on that
layer. The report prints those pad sizes, every trunk net with longer runs and
where they lie, and the trunk wire and the offending length on each layer. A run
that lies over a cell of its own net is marked as pin access and totalled apart,
but it fails all the same. A trunk net without routed wire fails.

Failing runs
------------

Each check has a twin that passes only when the check fails for the expected
reason on a bad input.

=======================  =================================================================
Target                   Bad input and expected failure
=======================  =================================================================
``flat-timing-bad``      ``clk_core`` at 400 ps in ``func``, negative setup slack at slow
``clock-insertion-bad``  an insertion limit of 100 ps
``cell-mix-bad``         a copy of the lane's database with 35% of its cells swapped to
                         SLVT twins, failing the lane's SLVT share
``clock-layers-bad``     a copy of the lane's database whose first ``clk_core`` trunk net
                         is rewritten onto M3, failing on that net
=======================  =================================================================

Status
------

No check has run on the routed lane or block yet, because neither level is
routed. Each check was developed on a small routed pair built outside the
repository for the purpose: a lane-like module (``ppk_lane_regs``, one clock gate,
one SRAM and a ``clk_ring`` synchronizer) taken through the flow to
``6_final``, and a top routed to ``6_final`` that places it four times as
``u_lane0`` to ``u_lane3``. On that pair ``make handoff`` runs in about two
minutes, every driver with loads is annotated through the four ``read_spef
-path`` reads, and every failing twin fails for its expected reason. The pair
itself fails flat timing, insertion and skew, because its top tree was balanced
against a lane view written before the lane's tree was built, and the top's own
hold buffers take 20% of its cell area for the same reason.

The cell mix was also run on the lane of the current RTL after global routing
(``5_1_grt.odb`` of the trial flow run, before detailed routing), with
``--lane-only``:

=======================  =========================================
Figure                   Lane after global routing
=======================  =========================================
standard cells           69,665 (3,833 tap cells left out)
SLVT share               8.15% (5,679 cells)
hold buffers             8,457 cells, 6.63% of 9,329 um\ :sup:`2`
utilization              60.9% of 24,552 um\ :sup:`2`
=======================  =========================================

Note that both levels' configurations route clocks from M4 up
(``MIN_CLK_ROUTING_LAYER = M4``), and the kit's flow applies that range at the
floorplan, so a later change needs a new floorplan or a ``set_routing_layers
-clock`` before global routing. The development lane was routed both ways, and its
13 ``clk_core`` trunk nets failed the clock-layer check both times:

==============================  =========  =========  =========
Clock layers                    M2 (um)    M3 (um)    M4 (um)
==============================  =========  =========  =========
M4 to M6, lateral runs          1.30       4.31       34.50
of which over a cell            1.26       3.87       24.24
M5 to M6, lateral runs          1.26       7.77       5.84
of which over a cell            1.23       7.33       3.25
==============================  =========  =========  =========

With clocks kept on M5 and M6, most of what remains is the router's pin access
at the tree's own buffers, which no layer setting removes. The rule then needs
either pin access by stacked vias alone or a written waiver for runs over a
tree cell.
