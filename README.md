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

![Routed block](doc/figures/serin_ppk_routed.png)

*The block after detailed routing (run `top-final-3`): lanes 0 to 3 in a row, the
banks of lanes 0 and 3 beside them, those of lanes 1 and 2 in the central column,
the top's logic in the strip below the lanes, supply nets hidden.*

The lane partition `ppk_lane` is signed off: `signoff run` gives SIGNOFF PASS with 27
checks passing (`lane-signoff-6`, commit aa2a030). It was built again from synthesis on
an empty build folder (`lane-final-4`, RTL of 61c0fc8): setup repaired to +20 ps at the
clock tree and at global routing, a far register's clock tapped where its neighbours'
arrival lies, four ECO rounds and two routing passes round the router's last
violations; setup +12.9 ps, hold +6.8 ps, no transition miss. The block is not signed
off: the block of commit 61c0fc8's RTL
(`top-final-3`, flow of f8dcb8e) is at GDS against `lane-final-3`'s views; its `signoff
run` fails on setup (-134.2 ps from lane 0's `tx_data` into the codeword slices), three
hold endpoints (-1.2 ps at FF) and 226 transition misses. The block's flow now lays
such repeater chains again before global routing and repairs timing there: a trial
against early views of the new lane reached -28.9 ps at global-route parasitics, from
-156.6 ps (`top-place-8`); it has not been routed. The figures below come from the runs
and commits named beside them.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Pack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench` (61c0fc8) |
| Unpack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench` (61c0fc8) |
| Bench runs | all pass | 15 of 15 items at each level | `lane-signoff-6`; block `--only lock,design,bench` (61c0fc8) |
| Mutants, `ppk_lane` | 26 of 30, 14 of 20 | pass, survivors 15 and 18 (both proven unobservable); 101 survived in `lane-signoff-2`, neither killed nor proved | `lane-signoff-3`; `make mutant-proofs` (2a14588) |
| Mutants, `serin_ppk` | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff --only lock,design,bench,mutants` (066d13b) |
| Unpack latency, read request to lane port | at most 10 cycles | 10 cycles at most (8 without waits); was 11 at 427fdcc | `make latency` in `.ci/run` on a clean clone of a417a74 |
| Line and branch coverage, each level | at least 90% of each | lane 98.7% and 99.2%, top 99.2% and 97.3% | `make coverage` (87bbc54) |
| Control outputs known after reset | none unknown | none unknown | `make xcheck` (61c0fc8) |
| Scan chains shift with their reported length and parity | every chain | lane 12 of 12 on the routed netlist of `lane-final-4` (74 flops on `clk_ring`, 842 to 843 on `clk_core`); block 54 of 54 through its pins on the routed netlists of `top-final-2` and `lane-final-3` | `make scan-shift-lane` on `lane-final-4` (7b2e632); `make scan-shift` (fefde54) |
| Early sign-off (lock, sdc, constrained, exceptions) | pass | pass at both levels | `make early` (c0fa2da) |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed (OPEN with 26 in `lane-signoff-5`) | `lane-signoff-6` (aa2a030, RTL 61c0fc8) |
| Lane setup slack, SS `func_eol` | 0 ps | pass, +12.9 ps at the flow's extraction (-5.6 ps in `lane-signoff-4`) | `lane-signoff-6`, `lane-final-4` |
| Lane hold slack, SS and FF, fresh and aged | 0 ps | pass, +6.8 ps at the flow's extraction (-25.3 ps in `lane-signoff-2`, on the bank read data with a 0 ps budget minimum) | `lane-signoff-6`, `lane-final-4` |
| Lane data transition | at most 90 ps | pass, none over (2 in `lane-signoff-5`, 32 in `lane-signoff-4`) | `lane-signoff-6` |
| Lane DRC (kit deck) and LVS | clean | pass (LVS traced to cell pins: the kit has no LVS deck) | `lane-signoff-6` |
| Lane detailed routing | no violations | 0: first routing 31 min on 11 threads (24.3 GB); the second ECO round's 9 violations cleared by `route_fix.tcl` | `lane-final-4` |
| Lane cells | 26,000 planned | 74,559 after the fourth ECO round (taps, fill and decap left out); 76,806 in `lane-eco-3` | `lane-final-4` |
| SLVT share | at most 28% | lane 12.03% (`lane-final-4`), block 11.58% (`top-final-3`) | `cell_mix.py --lane-only` on `lane-final-4`; `make cell-mix` on `lane-final-3`, `top-final-3` |
| Hold buffers | under 10% of cell area | lane 6.59% (`lane-final-4`); top 6.68%, block 6.90% (`top-final-3`) | `cell_mix.py --lane-only` on `lane-final-4`; `make cell-mix` on `lane-final-3`, `top-final-3` |
| Lane utilization | 53% at start | 52.7% at floorplan, 61.8% routed | `lane-place-3`, `cell_mix.py --lane-only` on `lane-final-4` |
| Clock trunks above the leaf buffers off M1 to M4 | none | FAIL: the lane 285 trunk nets with runs on M2 to M4 (`clk_core` 689 um of lateral runs, 475 um of it over the nets' own cells); the block 291 on `top-final-3` | `clock_layers.py` on `lane-final-4`; `make clock-layers` on `top-final-3` |
| Block cells without lanes | 14,000 planned | 37,126 placed, 43,250 after the tree, 47,476 routed | `top-final-3` |
| Scan chain length | about 1,000 flops | lane 842 to 843 (`lane-final-3`), block 887 to 888 (its own five `clk_core` chains, `top-final-3`) | chain reports |
| Block setup after the tree | 0 ps | 0.0 ps, hold +10.6 ps, 1,526 hold buffers (`top-final-3`); -116.3 ps in `top-final-2` | placement parasitics, clocks propagated |
| Block detailed routing | no violations | 0 after 8 iterations (1 h 25 min, 21.4 GB) | `top-final-3` |
| Insertion delay, `clk_core` | at most 595 ps | 510.6 ps at SS, flat, to `u_lane3`'s flops (736.9 ps in `top-final-2`) | `make handoff` on `top-final-3` and `lane-final-3` |
| Block sign-off | SIGNOFF PASS | FAIL so far: lock, size, placement, structure, design, grid, equiv, crossings, coverage, parasitics, bench, macros, rtl, corners, power, ir, gatesim, routing, exceptions, constrained, sdc and mutants pass; slack (-134.2 ps setup at SS, -1.2 ps hold at FF), electrical (226 pins at SS) and clocks (38 ring clock pins at TT, 109.7 ps) fail; drc (about half of its windows done), lvs and levels had not ended at this commit | `top-final-3` (61c0fc8 RTL, flow f8dcb8e) |
| Block flat timing | 0 ps in every mode | setup -141.5 ps (SS `func_eol`, 1,662 endpoints), hold -1.2 ps (FF, 3 endpoints); -612.5 and -136.2 ps on `top-final-2` | `make handoff` on `top-final-3` and `lane-final-3` |
| Skew, `clk_core`, flat | at most 100 ps | 151.8 ps at SS, 116.3 ps at FF (410.4 ps on `top-final-2`) | `make handoff` on `top-final-3` |
| Block IR drop | the block's 1.5% share | pass: 1.21% on VDD, 1.15% on VSS (1.60% on `top-final-2`, M8 and M9 mesh at 20 um) | `top-final-3` sign-off run |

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
padded to the lanes' insertion; the lane with the latency fix through GDS, its
hand-off views (written one corner a session) and a full sign-off run
(`lane-final-3`, `lane-signoff-2`), its timing ECO with every net routed again to GDS and views, and a second sign-off run with hold, clocks, drc and lvs passing (`lane-eco-3`, `lane-signoff-3`); the lane rebuilt from synthesis and signed off, SIGNOFF PASS (`lane-final-4`, `lane-signoff-6`); the block against the routed lane's views
through GDS and its sign-off run (`top-final-3`), with its IR drop, crossings,
structure, macros, gate-level simulation and routing checks passing.

The RTL was frozen at 427fdcc with the lane and block outlines fixed (*Area and
outline* in the specification). It has changed since for the unpack latency miss
that `make latency` found (bd4d6d9, lane), and for three block misses, each with
its report line in the design review (rows 25 to 27): the core reset to the far
lanes (95fc87f), the block's four 1,108-flop chains (95fc87f, a sixth scan chain
port) and `u_lane0/tx_ready` after the tree (61c0fc8, a second ready flop in the
codeword slice). The block's outline changed with its floorplan (718.0 by 237.6
um).

Open:
- The lane's flat timing and insertion checks need the block's routed netlist and have
  not been run with `lane-final-4`; its scan shift (12 of 12 chains), cell mix and
  clock-layer check were run on it.
- Block sign-off (`top-final-3`, rows in `signoff/pending`): setup -134.2 ps at SS
  in `func_eol` (243 endpoints), from lane 0's and lane 3's `tx_data` into the
  codeword slices in the column, across about 230 um of small repeaters that the
  placement parasitics had timed as met; from the slices to the transmit ports
  (-60 ps) and to the banks of lanes 0 and 3 (-75 ps). Hold misses at three scan
  inputs by 1.2 ps at FF, and 226 pins miss the 90 ps transition limit at SS.
  The block's ECO (`top-eco-trials`) reached +5.2 ps setup and +5.3 ps hold
  before routing; it has not been routed. The block must be built again against
  `lane-final-4`'s views: its flow now lays long repeater chains again before
  global routing and repairs there (`top-place-8`: -28.9 ps at global-route
  parasitics, into lane 3's `tx_ready`), and its detailed routing, stopped after
  15 minutes to free memory for the lane, has not been run.
- The flat skew of `clk_core` is 151.8 ps at SS against 100 ps (`make handoff`):
  lane 3's flops arrive up to 510.6 ps and lane 1's from 351.2 ps.
- The two levels' detailed routing cannot run side by side here (21 to 25 GB each
  of 47 GB), and an ECO's routing takes as long as a first routing.
- The clock-layer check fails at both levels: 285 trunk nets of `lane-final-4` and
  291 of `top-final-3` have runs on M2 to M4. Most runs are under 0.5 um and lie
  over the nets' own cells (pin access); the flow sets MIN_CLK_ROUTING_LAYER to M5,
  and the router's pin access below it is not constrained.
- Lane mutant 101 survives: it changes byte 12 of `bf_up_data` only in beats whose
  `bf_up_bytes` marks that byte invalid, which the interface leaves undefined, so no
  legal test kills it, and its proof at the merge level did not end in 25 minutes.
  Mutants 15 and 18 are proven unobservable (`make mutant-proofs`): 15 under the
  interface's 20 ns core reset, 18 with `scan_en` at 0.
- `make signoff` has not yet been run through from a clean checkout. The lane was
  built from an empty build folder with the Makefile's targets and rules (`lane-final-4`),
  stage by stage from copies of the working tree.
- The lane is 2.3 times its planned cell count as placed (2.9 after routing) and
  the block's own logic 2.5 times; the specification carries the measured sizes.

## Using it

You need the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, OpenSTA, Python 3 with pytest, and the ASAP7 platform of the flow.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 45 minutes on 15 cores): model tests, four-state check, coverage, unpack latency, `signoff` lock, design, bench and mutants at both levels, and the lane placed through the flow with its floorplan and early checks |
| `make lane-place`, `make top-place` | synthesize and place a level |
| `make lane-abstract` | write the lane's LEF and Liberty views for the top |
| `make xcheck` | four-state reset check in Icarus |
| `make coverage` | line and branch coverage of both levels, report in `build/coverage/report.txt` |
| `make latency` | unpack latency of every beat in all bench runs, with a probe beside the bench, logs in `build/latency/` |
| `make scan-shift` | scan shift simulation of every chain of the routed lane and block, against their chain reports |
| `make scan-shift-bad` | the scan shift check on a lane copy with two chains crossed, which must fail |
| `make mutant-proofs` | equivalence proofs of the lane's surviving mutants 15 and 18, with three cases that must fail |
| `make handoff` | flat timing, `clk_core` insertion and skew, cell mix and clock layers on the routed levels (each has a `-bad` twin) |
| `make lane-eco`, `make top-eco` | timing ECO on a routed level: parasitics extracted in a session of their own, setup by sizing, hold buffers, transition by larger drivers or buffers, only changed nets routed again |
| `make lane-final`, `make top-final` | take a level to GDS, through the ECO |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the scan shift and hand-off checks |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).
