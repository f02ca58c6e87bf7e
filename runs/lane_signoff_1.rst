lane-signoff-1: the first full sign-off run of the routed lane
==============================================================

``signoff run signoff/ppk_lane.toml -j 5`` on the database and GDS of
``lane-final-1`` (RTL 427fdcc, configuration of commit 5035623 with
``patience = 4``), 58 minutes::

   SIGNOFF FAIL ppk_lane (not signed off): 19 passed; failed: gatesim, structure,
   crossings, power, ir, parasitics, slack, electrical, record; not applicable:
   frozen, antenna, rebuilt, levels, goals, faults

Passed: lock, placement, grid, size, design, lvs, equiv, macros, routing,
corners, bench, coverage, rtl, drc, mutants, exceptions, constrained, clocks,
sdc. The drc check ran the kit's deck on the GDS (3 of 3 items, 54 minutes into
the run); lvs traced the GDS's metal to the cells' pins, since the kit has no LVS
deck, and took the SRAMs as their LEF pins.

Failed, with the tool's lines
-----------------------------

``structure``::

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": bf_pk_desc[63]

Descriptor bit 63 is reserved (``doc/interface.rst``); it is now listed under
``[[allow]]`` with that reason.

``crossings``::

   fail unlisted/func: 217 crossings with no [[crossing]] entry: lane_id[1] (clk_core) to
   u_ring_node.take_frame (clk_ring), u_core_reset.rst_out (clk_core) to
   u_ring_node.u_core_reset_sync.meta (clk_ring), ...

The configuration had no ``[[crossing]]`` entries. They now list the ring
handshake's two synchronizers, the core reset, the two held-data crossings
qualified by them, and the static lane number. A run of ``crossings`` and
``structure`` alone on the same database then passed both (9 of 9 and 7 of 7
items).

``parasitics``, ``power``, ``ir``::

   fail SS: 24 of 71998 loaded nets have no or partial parasitics (unrouted or open?): _00443_, ...
   error run: the parasitics do not fit the layout (instance scan_out\[0\]_scan_buffer:A not found)

The twelve scan output buffers were named ``scan_out[N]_scan_buffer`` by
``scan_insert.tcl``, and the SPEF's escaped names did not match them, so the
nets at those buffers had no parasitics and the power run stopped. Scan
insertion now names them ``scan_out_N_scan_buffer``; this database predates it.

``slack``::

   fail hold/func_eol/FF: -0.016226 ns (at least 0), bank1_rdata[49] to
   u_locate.u_slot_memory.bank1_word[49]$_DFF_P_/D; 133 of 19630 endpoints miss, by 0.5724 ns in all
   fail output_setup/func_eol/SS: -0.007171 ns (at least 0),
   u_locate.u_header_walker.length[9]$_DFFE_PP_/QN to bank1_ce; 2 of 359 endpoints miss

All hold misses are on the bank read data inputs against the budget's 0 ns
minimum; setup between registers was met in every mode and corner.

``electrical``::

   fail slew/func/SS: 102 pins over; worst tx_data[59] 0.1513 ns (at most 0.09), tx_data[71] 0.1377 ns

``gatesim``::

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL [1000 ps, cycle 2, setup]
   lane 1 started a response without bf_up_first

All 44 runs of each netlist failed at cycle 2, before reset had reached the
lane's registers: from their power-up values lane 1 offered a response beat
and ``ring_out`` a cut frame, which the bench's monitors took as traffic. The
bench's monitors now start at the first edge out of reset (``check_quiet``
still holds the handshake outputs low from the twelfth edge of reset). The 44
runs of the synthesized netlist, replayed with that bench from the run's own
build, then all printed ``BENCH PASS``; the final netlist's runs and a signoff
run with the new bench have not been made.

``record``::

   error run: runs/signoff.csv has no row for ppk_lane: run once with --record, and commit it

Mutant survivors printed (the bars were met)::

   survivor 15 (all): rtl/ppk_reg_port.sv:50: 'reg_req && !reg_ack && !access_valid' inverted
   survivor 18 (all): rtl/ppk_slot_memory.sv:134: merge_source[0] stuck at 0
   survivor 101 (control): rtl/ppk_deliver_window.sv:99: window_lanes[12] stuck at 1

Each remaining miss stands in ``signoff/pending`` with these figures.
