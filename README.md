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

The RTL now gives each lane one request channel for each read port (`bf<i>_ur_valid[j]` and
its LBA, tag, index and last; c09af75), so that a request held for one port's full queue no
longer blocks the other ports' requests, and its ring nodes take only frames with the status
clear as requests. The bank channels beside lanes 0 and 3 were 20 um, over the 12 um that the
floorplan allows; each outer bank pair now stands between two 12 um channels (b9468ec).
The lane of this RTL is signed off; the block is not yet:

- The lane at its frozen outline (`lane-final-6`, RTL c09af75, flow of bbc6a75): placement
  +4.7 ps, global routing +13.5 ps without overflow, detailed routing 0 violations, and after
  three ECO rounds setup +21.6 ps, hold +8.9 ps, no transition miss and no routing violation
  at the flow's extraction (the fourth round had nothing to change). Each round now routes
  every signal net again: routed only where they changed, the second and third rounds
  stopped on scan pins without access (DRT-1231). `lane-signoff-8` on its database:
  SIGNOFF PASS, 27 passed, setup +21.6 ps, hold +8.9 ps (commit 4c8b719). The block's flow
  against this lane's views had started and not ended when these figures were written.
- The block was placed and globally routed against views of that lane's clock tree
  (`top-place-10`): no overflow, setup +8.5 ps, hold -6.3 ps at `bf1_pk_valid` into lane 1.
  With one 12 um channel beside each outer bank pair it overflowed by 747 units.

The last signed-off databases are of earlier RTL, with the single request channel, the old
ring node and 20 um bank channels: the lane of 61c0fc8 (`lane-signoff-6` and, rebuilt from a
clean clone, `lane-signoff-7`: SIGNOFF PASS, setup +20.3 ps, hold +6.6 ps) and the block of
61c0fc8 (`top-signoff-5`: SIGNOFF PASS with 29 checks, setup +2.1 ps at SS, hold +4.3 ps at
FF). The figures below come from the runs and commits named beside them.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Pack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench` (61c0fc8) |
| Unpack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench` (61c0fc8) |
| Bench runs | all pass | 16 of 16 items at each level (12 runs, with `cross_ports` and the ring frames of `registers`) | `signoff --only lock,design,bench,mutants` at both levels (bf072d6, RTL c09af75) |
| Mutants, `ppk_lane` | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; survivors 14 and 17 (both proven unobservable), 101 neither killed nor proved | `signoff --only ...,mutants` (bf072d6); `make mutant-proofs` (b9468ec) |
| Mutants, `serin_ppk` | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (survivors 97 and 98, the same two on be5bf6d) | `signoff --only ...,mutants` (bf072d6) |
| Unpack latency, read request to lane port | at most 10 cycles | 10 cycles at most (`cross_ports` 9); was 11 at 427fdcc | `make latency` (bf072d6) |
| Line and branch coverage, each level | at least 90% of each | lane 99.8% and 99.3%, top 99.2% and 97.4%; the request queue 100% | `make coverage` (bf072d6) |
| Control outputs known after reset | none unknown | none unknown (34,159 samples) | `make xcheck` (bf072d6) |
| Scan chains shift with their reported length and parity | every chain | lane 12 of 12 on the routed netlist of `lane-final-4` (74 flops on `clk_ring`, 842 to 843 on `clk_core`); block 54 of 54 through its pins on the routed netlists of `top-final-4` (third ECO round) and `lane-final-4` (the block's own chains 77 flops on `clk_ring`, 887 to 888 on `clk_core`) | `make scan-shift-lane` (7b2e632), `make scan-shift-top` (89640f6) |
| Early sign-off (lock, sdc, constrained, exceptions) | pass | pass at both levels (the lane placed, its views with derated checks as tables over the input transition, the top synthesized) | `make early` in `.ci/run` on a clean clone of 89640f6 with an empty HOME (20.4 min, 9 of 9 steps) |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed, setup +21.6 ps, hold +8.9 ps, for RTL c09af75 | `lane-signoff-8` on `lane-final-6` (4c8b719, RTL c09af75) |
| Lane setup slack, SS `func_eol` | 0 ps | pass, +21.6 ps (RTL c09af75; +12.9 ps in `lane-signoff-6`, -5.6 ps in `lane-signoff-4`) | `lane-signoff-8` |
| Lane hold slack, SS and FF, fresh and aged | 0 ps | pass, +8.9 ps (RTL c09af75; -25.3 ps in `lane-signoff-2`, on the bank read data with a 0 ps budget minimum) | `lane-signoff-8` |
| Lane data transition | at most 90 ps | pass, none over (2 in `lane-signoff-5`, 32 in `lane-signoff-4`) | `lane-signoff-8` |
| Lane DRC (kit deck) and LVS | clean | pass (LVS traced to cell pins: the kit has no LVS deck) | `lane-signoff-8` |
| Lane detailed routing | no violations | 0: first routing 31 min on 11 threads (24.3 GB); the second ECO round's 9 violations cleared by `route_fix.tcl` | `lane-final-4` |
| Lane cells | 26,000 planned | 74,559 after the fourth ECO round (taps, fill and decap left out); 76,806 in `lane-eco-3` | `lane-final-4` |
| SLVT share | at most 28% | lane 12.03%, top 10.53%, block 11.81% | `make cell-mix` on `lane-final-4` and `top-final-4`'s third ECO round (89640f6) |
| Hold buffers | under 10% of cell area | lane 6.59%, top 6.86%, block 6.62% | `make cell-mix` on `lane-final-4` and `top-final-4`'s third ECO round (89640f6) |
| Lane utilization | 53% at start | 53.0% at the frozen outline (RTL c09af75); 52.7% at floorplan and 61.8% routed in `lane-final-4` | `ppk_floorplan.py` (3322dc5), `cell_mix.py --lane-only` on `lane-final-4` |
| Clock trunks above the leaf buffers off M1 to M4 | none | FAIL: 593 trunk nets with runs on M2 to M4, 285 of them the lane's (`clk_core` 689 um of lateral runs in the lane, 475 um of it over the nets' own cells); 591 after the first ECO round | `make clock-layers` on `lane-final-4` and `top-final-4`'s third ECO round (89640f6) |
| Block cells without lanes | 14,000 planned | 36,852 placed, 47,137 after the third ECO round (taps, fill and decap left out) | `top-final-4`, `make cell-mix` |
| Scan chain length | about 1,000 flops | lane 842 to 843 (`lane-final-4`), block 887 to 888 (its own five `clk_core` chains, `top-final-4`) | chain reports, `make scan-shift` |
| Block setup after the tree | 0 ps | -13.6 ps, hold +10.0 ps, 5,062 hold buffers (`top-final-4`); -6.4 ps at global routing, 1 endpoint | placement parasitics, clocks propagated |
| Block detailed routing | no violations | 0 after 7 iterations (24 min on 13 threads, 23.3 GB); 0 after each of three ECO rounds and its route fix (the first round's routing stopped at 316, which the route fix cleared) | `top-final-4` |
| Insertion delay, `clk_core` | at most 595 ps | 548.8 ps at SS, flat (to `u_lane2`'s flops) | `make clock-insertion` on `top-final-4` (third ECO round) and `lane-final-4` |
| Block sign-off | SIGNOFF PASS | not yet for RTL c09af75; SIGNOFF PASS, 29 checks, for RTL 61c0fc8: setup +2.1 ps at SS `func_eol`, hold +4.3 ps at FF `func_eol`, drc 0, clock skew 87.0 ps, port skew 72.6 ps, against lane views whose checks carry the derates and are tables over the input transition | `top-signoff-5` (89640f6, RTL 61c0fc8) |
| Block flat timing | 0 ps in every mode | FAIL: setup -5.0 ps (SS `func_eol`, 29 endpoints, lane 0's `skid_response` from `bf0_up_ready`; the flat port reference, a mean over every register with the lanes', lies 10.6 ps later than the block's own); hold -63.4 ps at SS and -45.4 ps at FF at `scan_out[48]` against the mean `clk_ring` arrival of the flat design; -14.5 ps setup after the second ECO round, -34.5 ps after the first | `make flat-timing` on `top-final-4` (third ECO round) and `lane-final-4` |
| Skew, `clk_core`, flat | at most 100 ps | FAIL: 155.5 ps at SS, 104.1 ps at FF (late arrivals alone spread 93.5 ps at SS): `u_bank0`'s clock pin (385.7 ps) against lane 2's latest flops (548.8 ps); 169.6 ps after the second ECO round | `make clock-insertion` on `top-final-4` (third ECO round) |
| Block IR drop | the block's 1.5% share | pass: 1.215% | `top-signoff-5` |
| Plain channels | at most 12 um | 12.0 um at most: six channels of 5.9 to 12.0 um beside the lanes and outer banks, north channel 7.8 um; the bank channels were 20 um through `top-final-4` | `make check-floorplan-top` on `top-place-10` (b9468ec) |
| Block global routing, RTL c09af75 | no overflow | no overflow; setup +8.5 ps, hold -6.3 ps (`bf1_pk_valid` into lane 1), 801 hold buffers, against views of the lane's tree | `top-place-10` |

Figures from `runs/` name their run; the runs and their records are in
[runs/README.rst](runs/README.rst).

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL of both
levels at full size; the self-checking testbench with all runs passing and the
mutant bars met at both levels; line and branch coverage in CI; the four-state
reset check; the scan shift simulation of every chain; the hand-off checks (flat
timing, insertion and skew, cell mix, clock layers), each shown failing on a bad
input; constraints for all four modes with early sign-off passing; the ORFS flow
of both levels through detailed routing and GDS, with the block's own clock root,
lane branches and column trunk, SRAMs clocked from the register tree and the block
padded to the lanes' insertion; the lane and the block of RTL 61c0fc8 signed off
(`lane-signoff-6`, `lane-signoff-7`, `top-signoff-5`) and the lane of RTL c09af75 (`lane-signoff-8`); the request channels and the ring
node's status check, each with a bench run that fails on the RTL before them (design
review rows 34 and 35); the outer banks' channels at 12 um, with the floorplan check's
upper bound on every plain channel and its bad twin (row 36).

The RTL was frozen at 427fdcc with the lane and block outlines fixed (*Area and
outline* in the specification). It has changed since for the unpack latency miss
that `make latency` found (bd4d6d9, lane), for block misses, each with its report line
in the design review (rows 25 to 27 and 33): the core reset to the far lanes (95fc87f),
the block's four 1,108-flop chains (95fc87f, a sixth scan chain port),
`u_lane0/tx_ready` after the tree (61c0fc8) and the relay slices of lanes 0 and 3
(a021beb), and for the request channels and the ring node (c09af75, rows 34 and 35). The
lane keeps its frozen outline; the block's outline follows its floorplan (723.2 by
238.7 um in `top-place-10`).

Open (the hand-off checks' misses also stand in `signoff/pending` under the project's own
key `handoff`, which `signoff run` leaves to the project):
- The block of RTL c09af75 is not signed off, and `make signoff` has not been run through
  from a clean checkout. Left to run when these figures were written: the block's flow
  against the views of `lane-final-6` with its ECO rounds (about four hours here), its
  sign-off run and the hand-off checks. The block's ECO rounds were tuned on `top-final-4`: the
  third round's buffers before lanes 0 and 3's clock pins have not been judged on the new
  floorplan, and its delay buffers before `bf_ur_port` went with that pin
  (`flow/eco/top_round3_be5bf6d.mk` keeps them; they run at be5bf6d).
- The block's fabric inputs into the lanes are its tightest paths: -6.3 ps hold at
  `bf1_pk_valid` into lane 1 at global routing of `top-place-10`, and in `top-signoff-5`
  2 to 6 ps left on both sides after the lane clock buffers. The lane takes the block's
  whole 420 ps budget on its `bf` pins (design review row 32); a lane budget that leaves
  the block room for its input buffer is a lane constraint change and a lane rebuild.
- Flat timing (`make flat-timing`) fails on `top-final-4`: setup -5.0 ps at SS in
  `func_eol` into lane 0's `u_deliver.u_checker.skid_response` from `bf0_up_ready`, where
  the block's sign-off through the views reads +2.1 ps at the lane pin. The flat
  design's port budget counts from a mean `clk_core` arrival over every register, the
  lanes' included (495.4 ps at SS), the block's from the mean over its own registers
  (484.8 ps). The hold miss is `scan_out[48]` (-63.4 ps at SS, -45.4 ps at FF), timed
  against a mean `clk_ring` arrival that includes the lanes' ring registers. Which
  reference the hand-off should use is not settled here.
- The flat skew of `clk_core` on `top-final-4` is 155.5 ps at SS and 104.1 ps at FF
  against 100 ps: `u_bank0`'s clock pin (385.7 ps at SS) against lane 2's latest flops
  (548.8 ps); the late arrivals alone spread 93.5 ps.
- The clock-layer check fails at both levels: 285 trunk nets of `lane-final-4` and 308 of
  `top-final-4` have runs on M2 to M4, most under 0.5 um over the nets' own cells (pin
  access below MIN_CLK_ROUTING_LAYER, which the router does not constrain).
- Lane mutant 101 survives: it changes byte 12 of `bf_up_data` only in beats whose
  `bf_up_bytes` marks that byte invalid, which the interface leaves undefined, so no legal
  test kills it, and its proof at the merge level did not end in 25 minutes. Mutants 14
  and 17 are proven unobservable (`make mutant-proofs`): 14 under the interface's 20 ns
  core reset, 17 with `scan_en` at 0. Block mutants 97 (sector checker) and 98 (pack
  aligner) survive inside the bar; no test was added for them, and they have not been
  proven unobservable.
- The reference model and the RTL disagree on a sector that arrives after its read's
  last request was answered `NOT_FOUND`: the RTL drops the sector, the model waits for a
  request. A host that follows the interface does not produce this case, and no test
  covers it.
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
| `make mutant-proofs` | equivalence proofs of the lane's surviving mutants 14 and 17, with three cases that must fail |
| `make check-floorplan-top`, `make check-floorplan-top-bad` | the block's floorplan check on its placed database (banks, six channels at most 12 um, north channel, chains), and the same check on a copy with one channel widened to 20 um, which must fail |
| `make handoff` | flat timing, `clk_core` insertion and skew, cell mix and clock layers on the routed levels (each has a `-bad` twin) |
| `make lane-eco`, `make top-eco` | timing ECO on a routed level: parasitics extracted in a session of their own, setup by sizing, hold buffers, transition by larger drivers or buffers; the lane's rounds route every signal net again, the block's only the changed nets, and a round that changes nothing is not routed; the block's third round also sizes the buffers before lanes 0 and 3's clock pins, named by those pins |
| `make lane-final`, `make top-final` | take a level to GDS, through the ECO |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the scan shift, hand-off and block floorplan checks; after a stop it carries on from the last stage built (`NUM_CORES` fixed, since runs repeat exactly only at one thread count) |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).
