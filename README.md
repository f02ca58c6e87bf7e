# Serin-PPK

Serin-PPK is the compressed-sector page packer of an enterprise SSD controller. On
the write path it lays compressed sectors of up to 4 KiB back to back into 4 KiB
LDPC codewords, each sector with a header and a CRC-32C seeded with its LBA. On the
read path it walks the chain of headers in decoded codewords, gathers each
requested sector from up to three codewords, checks it and returns it. The block
(`serin_ppk`) holds four copies of a hardened lane partition (`ppk_lane`) and a top
level with eight codeword banks, the crossbars to four flash-side ports and a
register ring. It is built in ASAP7 with OpenROAD-flow-scripts for 1,066.7 MHz at
the slow corner with end-of-life derates.

![Placed block](doc/figures/serin_ppk_placed.png)

*The block's floorplan as placed in `top-place-10` (RTL c09af75): lanes 0 to 3 in a row, the
banks of lanes 0 and 3 each between two 12 um channels, those of lanes 1 and 2 in the central
column, the bus strip below the lanes; cells are not drawn.*

![Routed block](doc/figures/serin_ppk_routed.png)

*The routed block of `clean-rebuild-3` after its fifth ECO round (RTL c09af75, flow of
2896e0c), from its `6_final` database; supply nets are not drawn.*

The RTL gives each lane one request channel for each read port (`bf<i>_ur_valid[j]` and its
LBA, tag, index and last; c09af75), so that a request held for one port's full queue no
longer blocks the other ports' requests, and its ring nodes take only frames with the status
clear as requests. Each outer bank pair stands between two 12 um channels (b9468ec). The
lane's fabric pins take 480 ps of the cycle, so that the block keeps 60 ps of the 420 ps
north budget between its port and the lane pin (specification, *Fabric budget at the lane
pins*). The lane passes `signoff`, and the block built against it meets its own sign-off
timing and flat timing, but the design is not signed off: the block has had no whole
`signoff` run on its present layout, the `clk_core` skew (148.1 ps) and the clock-layer
report fail, and no `make signoff` run from a clean checkout has passed:

- The lane at its frozen outline, built by `make signoff NUM_CORES=10` from a clean clone
  (`clean-rebuild-3`, flow of 32d3371, six ECO rounds): `lane-signoff-10`, SIGNOFF PASS, 27
  passed, setup +23.2 ps, hold +8.9 ps. Its clock tree spreads the late `clk_core` arrivals
  over 50.7 ps (`runs/clean_rebuild_3.rst`).
- The block against the views of the earlier lane `lane-final-7` (`top-final-6`, flow of
  abcab52; both layouts were lost with their machine's build folder): its sign-off run
  (`top-signoff-7`) stopped in its drc check when its machine was shut down, and its
  record and figures were lost with that machine's build folder. The block's last SIGNOFF
  PASS is `top-signoff-6`, on `top-final-5` against the views of `lane-final-6`. In
  `top-final-6` the lane clocks are no longer delayed for the block's timing, `clk_ring`
  reaches every lane at one depth, and the block's own ring and `clk_core` registers are
  balanced to the lanes' (`runs/top_final_6.rst`).
- The block against the present lane's views (`clean-rebuild-3`, the same `make signoff`
  run): placed, routed with 0 violations and taken through five ECO rounds, the third and
  fourth set on `top-final-6`'s databases and the fifth on this layout's own (365ba12). After
  the fifth, setup +11.6 ps and hold +1.3 ps in the flow's extraction; `signoff --only
  timing,layout,decks` (`top-signoff-8`) passes slack, electrical, routing, lvs and the rest
  of those groups; flat timing passes (+2.66 ps setup, +5.13 ps hold); the flat skew is
  148.1 ps at SS (`runs/clean_rebuild_3.rst`).

Flat timing, flat skew and clock layers are part of sign-off as the project's own scripts
(below, and in `signoff/pending`). The figures below come from the runs and commits named
beside them. Both levels ran in a clone under `/var/cache` whose flow files equal those of
the commits named.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Pack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench` (61c0fc8) |
| Unpack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench` (61c0fc8) |
| Bench runs | all pass | 16 of 16 items at each level (12 runs, with `cross_ports` and the ring frames of `registers`) | `signoff --only lock,design,bench,mutants` at both levels (bf072d6, RTL c09af75) |
| Mutants, `ppk_lane` | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; survivors 14 and 17 (both proven unobservable), 101 neither killed nor proved (its deliver side proven) | `signoff --only ...,mutants` (bf072d6); `make mutant-proofs` (b9468ec; the deliver side of 101 at 8b3dc89) |
| Mutants, `serin_ppk` | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; survivor 98, proven unobservable (`make mutant-proofs`, 8fbbb05) | `signoff --only lock,design,bench,mutants` (a4e5143) |
| Unpack latency, read request to lane port | at most 10 cycles | 10 cycles at most (`cross_ports` 9); was 11 at 427fdcc | `make latency` (bf072d6) |
| Line and branch coverage, each level | at least 90% of each | lane 99.8% and 99.3%, top 99.2% and 97.4%; the request queue 100% | `make coverage` (bf072d6) |
| Control outputs known after reset | none unknown | none unknown (34,159 samples) | `make xcheck` (bf072d6) |
| Scan chains shift with their reported length and parity | every chain | lane 12 of 12 on the routed netlist of `lane-final-6` (74 flops on `clk_ring`, 859 to 860 on `clk_core`); block 54 of 54 through its pins on the routed netlists of `top-final-5` (fourth ECO round) and `lane-final-6` (the block's own chains 77 flops on `clk_ring`, 994 to 995 on `clk_core`) | `make scan-shift-lane`, `make scan-shift-top` (10b67b3) |
| Early sign-off (lock, sdc, constrained, exceptions) | pass | pass at both levels (the lane placed, its views with derated checks as tables over the input transition, the top synthesized) | `make early` in `.ci/run` on a clean clone of e7afc99 with an empty HOME (22.8 min, 9 of 9 steps) |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed, setup +23.2 ps, hold +8.9 ps, for RTL c09af75 with the fabric pins at 480 ps | `lane-signoff-10` on `clean-rebuild-3`'s lane (flow of 32d3371, RTL c09af75) |
| Lane setup slack, SS `func_eol` | 0 ps | pass, +23.2 ps (+20.8 ps in `lane-signoff-9`, -5.6 ps in `lane-signoff-4`) | `lane-signoff-10` |
| Lane hold slack, SS and FF, fresh and aged | 0 ps | pass, +8.9 ps (-25.3 ps in `lane-signoff-2`, on the bank read data with a 0 ps budget minimum) | `lane-signoff-10` |
| Lane data transition | at most 90 ps | pass, none over (2 after `clean-rebuild-3`'s fifth ECO round, mended by its sixth; 32 in `lane-signoff-4`) | `lane-signoff-10`; `signoff --only electrical,slack` on the fifth round |
| Lane DRC (kit deck) and LVS | clean | pass (LVS traced to cell pins: the kit has no LVS deck) | `lane-signoff-10` |
| Lane detailed routing | no violations | 0: first routing 31 min on 11 threads (24.3 GB); the second ECO round's 9 violations cleared by `route_fix.tcl` | `lane-final-4` |
| Lane cells | 26,000 planned | 72,482 in `clean-rebuild-3`'s lane (cell mix count: taps, fill and decap left out); 73,197 in `lane-final-7` | `make cell-mix` on `clean-rebuild-3` (flow of 2896e0c) |
| SLVT share | at most 28% | lane 13.46%, top 10.04%, block 12.91% | `make cell-mix` on `clean-rebuild-3` (flow of 2896e0c) |
| Hold buffers | under 10% of cell area | lane 6.95%, top 7.22%, block 6.99% | `make cell-mix` on `clean-rebuild-3` (flow of 2896e0c) |
| Lane utilization | 53% at start | 53.0% at the frozen outline (RTL c09af75), 62.3% routed in `clean-rebuild-3` | `ppk_floorplan.py` (3322dc5), `make cell-mix` on `clean-rebuild-3` (flow of 2896e0c) |
| Clock trunks above the leaf buffers off M1 to M4 | none | FAIL: 582 trunk nets with lateral runs on M1 to M4, most over their own cells (603 in `top-final-6`) | `make clock-layers` on `clean-rebuild-3` (flow of 2896e0c) |
| Block cells without lanes | 14,000 planned | 44,244 placed, 56,033 routed after five ECO rounds (cell mix count: taps, fill and decap left out) | `clean-rebuild-3` (flow of 2896e0c), `make cell-mix` |
| Scan chain length | about 1,000 flops | lane 859 to 860 (`lane-final-6`), block 994 to 995 (its own five `clk_core` chains, `top-final-5`) | chain reports, `make scan-shift` |
| Block setup after the tree | 0 ps | -39.8 ps, hold -3.6 ps, 2,569 hold buffers (`top-final-6`: -24.3 ps, +8.0 ps, 2,101) | `clean-rebuild-3` (flow of 32d3371), placement parasitics, clocks propagated |
| Block detailed routing | no violations | 0 (43.5 min on 10 threads, 22.9 GB); 0 after each of five ECO rounds, whose route fixes had nothing to route round | `clean-rebuild-3` (flow of 2896e0c) |
| Insertion delay, `clk_core` | at most 595 ps | 552.3 ps at SS, flat (to `g_codeword_skid[3].g_relay.u_relay.ready`); 549.8 ps in `top-final-6` | `make clock-insertion` on `clean-rebuild-3` (flow of 2896e0c) |
| Block sign-off | SIGNOFF PASS | not run as a whole on the present layout. `top-signoff-8`, `--only timing,layout,decks` on `clean-rebuild-3` after its fifth ECO round, passes all 16 of its checks that apply, drc among them (setup +11.6 ps, hold +1.3 ps). The last SIGNOFF PASS, 29 passed, is `top-signoff-6` on `top-final-5` against the views of `lane-final-6` (both lost) | `top-signoff-8` on `clean-rebuild-3` (flow of 2896e0c); `top-signoff-6` (397fa53, flow of 10b67b3) |
| Block flat timing | 0 ps in every mode | pass: setup +2.66 ps at SS `func_eol`, hold +5.13 ps at FF `func_eol` and `shift_eol`, +22.56 ps at SS (-6.76 ps setup after the fourth ECO round; -20.1 ps setup and -127.2 ps hold in `top-final-5`) | `make flat-timing` on `clean-rebuild-3` (flow of 2896e0c) |
| Skew, `clk_core`, flat | at most 100 ps | FAIL: 148.1 ps at SS (late 552.3 ps at `g_codeword_skid[3].g_relay.u_relay.ready` against early 371.9 ps at `g_codeword_skid[0].u_skid.spare[88]`), 115.3 ps at FF; 161.1 ps after the fourth ECO round, 163.0 ps in `top-final-6`, 155.5 ps in `top-final-4` | `make clock-insertion` on `clean-rebuild-3` (flow of 2896e0c) |
| Block IR drop | the block's 1.5% share | pass: 1.266% | `top-signoff-6` |
| Plain channels | at most 12 um | 12.0 um at most: six channels of 5.9 to 12.0 um beside the lanes and outer banks, north channel 7.8 um | `make check-floorplan-top` on `top-final-5`'s placement (10b67b3) |
| Block global routing, RTL c09af75 | no overflow | no overflow; setup -41.4 ps at bank 1's enable, hold -1.2 ps, 653 hold buffers | `clean-rebuild-3` (flow of 32d3371) |

Figures from `runs/` name their run; the runs and their records are in
[runs/README.rst](runs/README.rst).

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL of both
levels at full size; the self-checking testbench with all runs passing and the
mutant bars met at both levels; line and branch coverage in CI; the four-state
reset check; the scan shift simulation of every chain; the project's own sign-off
scripts (flat timing, insertion and skew, cell mix, clock layers), each shown failing
on a bad input; constraints for all four modes with early sign-off passing; the ORFS flow
of both levels through detailed routing and GDS, with the block's own clock root,
lane branches and column trunk, SRAMs clocked from the register tree and the block
padded to the lanes' insertion; the lane of RTL c09af75, built from a clean clone,
passing `signoff` (`lane-signoff-10`) with the fabric budget split between lane and block,
and flat timing passing on the block built against it (`clean-rebuild-3`); `clk_ring` at one depth to every lane;
the request channels and the ring node's status check, each with a bench run that fails
on the RTL before them (design review rows 34 and 35); the outer banks' channels at 12 um,
with the floorplan check's upper bound on every plain channel and its bad twin (row 36).

The RTL was frozen at 427fdcc with the lane and block outlines fixed (*Area and
outline* in the specification). It has changed since for the unpack latency miss
that `make latency` found (bd4d6d9, lane), for block misses, each with its report line
in the design review (rows 25 to 27 and 33): the core reset to the far lanes (95fc87f),
the block's four 1,108-flop chains (95fc87f, a sixth scan chain port),
`u_lane0/tx_ready` after the tree (61c0fc8) and the relay slices of lanes 0 and 3
(a021beb), and for the request channels and the ring node (c09af75, rows 34 and 35). The
lane keeps its frozen outline; the block's outline follows its floorplan (723.2 by
238.7 um in `top-place-10`).

Open (the misses of the project's own sign-off scripts also stand in `signoff/pending` under
the key `handoff`, which `signoff run` leaves to the project):
- The block has had no whole sign-off run on its present layout (`clean-rebuild-3` after
  its fifth ECO round): only `signoff --only timing,layout,decks` ran on it. Its function and
  netlist checks (gate simulation, equivalence, structure, crossings) and the `levels` and
  `record` checks wait on `make signoff`, which runs the lane's sign-off and then the block's
  whole run. `top-signoff-7`, on the lost `top-final-6`, stopped in its drc check when its
  machine was shut down.
- `make signoff` has not been run through from a clean checkout. `clean-rebuild-3`
  (`runs/clean_rebuild_3.rst`) took the lane through six ECO rounds to its finish and views,
  and the lane passed `signoff` there (`lane-signoff-10`); its fifth round had left two
  transition misses, which the sixth mended by sizing drivers only. The block's flow against
  that lane's views followed (above); its stages are in that record. Each lane ECO round routes every signal net again
  (38 to 44 minutes; routing only the changed nets stops with DRT-1231 in the lane), so the
  whole target takes over ten hours here. The block's third and fourth ECO rounds were judged on `top-final-6`'s own databases
  (`make top-lane-pins`, `runs/top_final_6.rst`): they name cells by lane, bank and register
  pins, not by generated names, but a rebuild that places or routes differently would need
  them judged again on its own database. `top-final-6` started from `top-final-5`'s
  placement and ran on 6 threads to global routing and 10 after it, and `lane-final-7` is
  `lane-final-6` (10 threads) with a fifth ECO round on 8, so one `make signoff` at a single
  thread count is not expected to repeat their databases exactly.
- The flat skew of `clk_core` is 148.1 ps at SS against 100 ps (115.3 ps at FF) in
  `clean-rebuild-3` after the block's fifth ECO round (161.1 ps after its fourth, 163.0 ps in
  `top-final-6`, 155.5 ps in `top-final-4`). Both ends are block registers: the latest sit on
  the register tree's leaves near the east end of the bus strip, behind three buffers that
  the tree builder's net repair laid over 160 um (552.3 ps after the fifth round sized them
  up), and the earliest behind `g_codeword_skid[0].u_skid`'s clock gates near the tree's
  root (371.9 ps). 100 ps takes the register tree built again with
  roots along the strip, as `clk_ring` has: one root serves sinks spread over 455 um. The
  lane's own tree spreads its late arrivals over 50.7 ps, and its earliest and latest flops
  lie 122.6 to 123.8 ps apart with the derates.
- The clock-layer check fails at both levels: 582 trunk nets have lateral runs on M1 to M4,
  most over the nets' own cells (pin access below MIN_CLK_ROUTING_LAYER, which the router
  does not constrain). The block's `clk_ring` distribution has 70 trunk nets. The count was
  603 in `top-final-6` and 592 in `top-final-5` (`make clock-layers` on `clean-rebuild-3`
  after the block's fifth ECO round).
- Lane mutant 101 survives: it changes byte 12 of `bf_up_data` only in beats whose
  `bf_up_bytes` marks that byte invalid, which the interface leaves undefined, so no legal
  test kills it. It is proven only in part. `make mutant-proofs` shows that the deliver
  side (merge window, beat FIFO and sector checker) gives the same `bf_up` outputs in
  every valid byte with and without it, provided that the window puts accumulator byte 12
  into a valid byte only when the word before loaded it
  (`tests/mutants/window_lane12.sv`). The merge aligner is proven to keep this rule for
  full beats (`tests/mutants/merge_lane12.sby`, task `full_beats`), but not for closing
  beats: task `proof` did not end in 25 minutes with PDR, nor in a later run of 3 hours (ABC's PDR at frame 65 when stopped by its time limit, on 95481db), and k-induction to depth 24 (Yosys-SMTBMC with Yices) gave an induction step counterexample, which decides nothing. For a closing beat the rule
  holds through the aligner's byte count of a sector's last beat (`tail` against the lanes
  of the last word), which no proof covers yet. Mutants 14 and 17 are proven unobservable
  (`make mutant-proofs`): 14 under the interface's 20 ns core reset, 17 with `scan_en` at
  0. Block mutant 97 (lane 2's sector checker) is caught by the `reuse` phase of
  `header_errors`, in which a tag whose request marked last was answered `NOT_FOUND` is
  used again by the next read. Block mutant 98 (lane 3's pack aligner) survives in `signoff`
  and is proven unobservable (`make mutant-proofs`, proof `pack_offset`). At a close of a
  codeword at word 254 it also writes the open offset into the slot after the write slot,
  which is never marked last at that time, and the pack buffer reads an offset only with
  `word_last`. The proof holds with `scan_en` at 0 and with the chunk rule that
  `tests/mutants/pack_chunk.sby` proves for the ingress (a flush chunk carries its 8-byte
  pad header behind the tail, and no chunk is longer than 28 bytes).
- The reference model and the RTL disagree on a sector that arrives after its read's
  last request was answered `NOT_FOUND`: the RTL drops the sector, the model waits for a
  request. A host that follows the interface does not produce this case, and no test
  covers it.
- `flow/eco/top_round3_be5bf6d.mk` keeps the settings of a block ECO round that the present
  layout no longer needs, and it runs only at be5bf6d. `flow/eco/top_rounds_3_4_6e5e265.mk`
  keeps `top-final-5`'s third and fourth rounds, which delayed the lane clocks, and they run
  only at 6e5e265.
- The two levels' detailed routing cannot run side by side here (21 to 25 GB each of
  47 GB), and an ECO's routing takes as long as a first routing.
- The lane is 2.3 times its planned cell count as placed (2.9 after routing) and the
  block's own logic 2.5 times; the specification carries the measured sizes.

## Using it

You need the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, OpenSTA, Python 3 with pytest, and the ASAP7 platform of the flow.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 21 minutes on 15 cores): model tests, four-state check, coverage, unpack latency, `signoff` lock, design, bench and mutants at both levels, and the lane placed through the flow with its floorplan and early checks |
| `make lane-place`, `make top-place` | synthesize and place a level |
| `make lane-abstract` | write the lane's LEF and Liberty views for the top, one corner a session (the three corners side by side), each pin's setup and hold checks moved by what the derates take from them and written as tables over the input transition; written again only when the lane's database or the view scripts change |
| `make xcheck` | four-state reset check in Icarus |
| `make coverage` | line and branch coverage of both levels, report in `build/coverage/report.txt` |
| `make latency` | unpack latency of every beat in all bench runs, with a probe beside the bench, logs in `build/latency/` |
| `make scan-shift` | scan shift simulation of every chain of the routed lane and block, against their chain reports |
| `make scan-shift-bad` | the scan shift check on a lane copy with two chains crossed, which must fail |
| `make mutant-proofs` | equivalence proofs of the lane's surviving mutants 14 and 17, of mutant 101's deliver side and full beats, and of block mutant 98 in the pack cluster, with eleven cases that must fail (8 minutes on 2 jobs) |
| `make check-floorplan-top`, `make check-floorplan-top-bad` | the block's floorplan check on its placed database (banks, six channels at most 12 um, north channel, chains), and the same check on a copy with one channel widened to 20 um, which must fail |
| `make handoff` | the project's own sign-off scripts on the routed levels: flat timing, `clk_core` insertion and skew, cell mix and clock layers (each has a `-bad` twin) |
| `make lane-eco`, `make top-eco` | timing ECO on a routed level: parasitics extracted in a session of their own, setup by sizing, hold buffers, transition by larger drivers or buffers (on clock nets the driver first, then SLVT tree buffers); the lane's rounds route every signal net again, the block's only the changed nets, and a round that changes nothing is not routed; the block's later rounds level lanes 0 and 3's clock pins to lanes 1 and 2, delay banks 1 and 7's clocks and put hold buffers at six lane pins, named by those pins |
| `make top-lane-pins` | setup and hold at every lane pin and at the outer banks' pins of a routed block stage, as sign-off times them (each corner and mode a session), as routed and with a round's clock-buffer changes made in memory |
| `make lane-final`, `make top-final` | take a level to GDS, through the ECO |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the scan shift simulation, the project's own sign-off scripts and the block floorplan check; after a stop it carries on from the last stage built (`NUM_CORES` fixed, since runs repeat exactly only at one thread count) |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).
