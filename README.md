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

*The block after placement (run `top-final-2`): lanes 0 to 3 in a row, the banks of
lanes 0 and 3 beside them, those of lanes 1 and 2 in the central column, supply
nets hidden.*

The design is not signed off. The lane with the unpack latency fix (RTL of
bd4d6d9) has been routed to GDS (`lane-final-3`, zero routing violations) and has
had a full `signoff run` (`lane-signoff-2`): its open checks are setup (-15.1 ps),
hold at the bank read data inputs (-25.3 ps at FF), 89 transition misses and one
clock pin's transition at the typical corner. The first three are what the timing
ECO stage is meant to repair; that stage's routing stopped on
the lane with DRT-1231 and has not yet completed. The block of commit 95fc87f
(outer banks beside their lanes, a core reset stage for each lane, six scan chains
of its own) has been routed in detail without violations and taken to GDS
(`top-final-2`). Its first `signoff run`, still running at this commit, fails
lvs (16 shorts, since the block was routed against the unrouted lane's abstract),
macros, electrical and slack (-543.5 ps). Its timing after the tree missed by
116 ps, and commit 61c0fc8 (flipped banks, a ready flop for the lane) brings
that to -10.1 ps at the same stage (`top-place-7`), which has not been routed. The
figures below come from the runs and commits named beside them.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Pack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench` (61c0fc8) |
| Unpack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench` (61c0fc8) |
| Bench runs | all pass | 15 of 15 items at each level | `lane-signoff-2`; block `--only lock,design,bench` (61c0fc8) |
| Mutants, `ppk_lane` | 26 of 30, 14 of 20 | pass, with survivors 15, 18 and 101 as in `lane-signoff-1` | `lane-signoff-2` |
| Mutants, `serin_ppk` | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff --only lock,design,bench,mutants` (066d13b) |
| Unpack latency, read request to lane port | at most 10 cycles | 10 cycles at most (8 without waits); was 11 at 427fdcc | `make latency` in `.ci/run` on a clean clone of a417a74 |
| Line and branch coverage, each level | at least 90% of each | lane 98.7% and 99.2%, top 99.2% and 97.3% | `make coverage` (87bbc54) |
| Control outputs known after reset | none unknown | none unknown | `make xcheck` (61c0fc8) |
| Scan chains shift with their reported length and parity | every chain | lane 12 of 12 on the routed netlist of `lane-final-3` (74 flops on `clk_ring`, 842 to 843 on `clk_core`); block 54 of 54 through its pins on the routed netlists of `top-final-2` and `lane-final-3` | `make scan-shift` (fefde54) |
| Early sign-off (lock, sdc, constrained, exceptions) | pass | pass at both levels | `make early` (c0fa2da) |
| Lane sign-off | SIGNOFF PASS | FAIL: 20 passed; clocks (one pin at TT), slack and electrical in `signoff/pending`; gatesim, power, ir, parasitics and record failed only on stale pending rows, since removed | `lane-signoff-2` (61c0fc8, lane RTL bd4d6d9) |
| Lane setup slack, SS `func_eol` | 0 ps | -15.1 ps, 14 endpoints inside the merge | `lane-signoff-2` |
| Lane hold slack, SS and FF, fresh and aged | 0 ps | -25.3 ps at FF `func_eol`, 180 endpoints, on the bank read data inputs | `lane-signoff-2` |
| Lane data transition | at most 90 ps | 89 pins over at SS, worst 148.2 ps | `lane-signoff-2` |
| Lane DRC (kit deck) and LVS | clean | pass (LVS traced to cell pins: the kit has no LVS deck) | `lane-signoff-2` |
| Lane detailed routing | no violations | 0 after 9 iterations (1 h 30 min, 24.2 GB) | `lane-final-3` |
| Lane cells | 26,000 planned | 74,629 routed (taps, fill and decap left out); 71,494 in `lane-final-1` | `lane-final-3`; `make cell-mix` on `lane-final-1` |
| SLVT share | at most 28% | lane 11.75%, block 11.61% | `make cell-mix` on `lane-final-3`, `top-final-2` |
| Hold buffers | under 10% of cell area | lane 6.94%, top 9.11%, block 7.22% | `make cell-mix` on `lane-final-3`, `top-final-2` |
| Lane utilization | 53% at start | 52.7% at floorplan, 61.7% routed | `lane-place-3`, `make cell-mix` on `lane-final-3` |
| Clock trunks above the leaf buffers off M1 to M4 | none | 497 trunk nets with runs on M2 to M4, 272 of them the lane's (600 um, 440 um of it over the nets' own cells) | `make clock-layers` on `lane-final-3`, `top-final-2` |
| Block cells without lanes | 14,000 planned | 35,198 placed, 42,877 after the tree | `top-final-2` (95fc87f) |
| Scan chain length | about 1,000 flops | lane 842 to 843 (`lane-final-3`), block 886 to 887 (its own five `clk_core` chains, `top-final-2`) | chain reports |
| Block setup after the tree | 0 ps | -10.1 ps (`top-place-7`, 61c0fc8); -116.3 ps in `top-final-2` (95fc87f) | placement parasitics, clocks propagated |
| Block detailed routing | no violations | 0 after 6 iterations (1 h 10 min, 21.1 GB) | `top-final-2` (95fc87f) |
| Insertion delay, `clk_core` | at most 595 ps | block registers 480.6 ps, banks 480.5 to 516.6 ps, lane pins 190 ps plus 317.6 ps inside (the tree's estimate, not flat) | `top-final-2` |
| Block sign-off | SIGNOFF PASS | first run in progress: lock, size, placement, design, grid, equiv, power, parasitics, corners, rtl, coverage, routing, bench, gatesim, exceptions, constrained and sdc pass; structure and crossings fail (since listed), macros and lvs fail on the lane's stale abstract (16 shorts), electrical on the SRAM clock buffers (519.8 ps), slack -543.5 ps setup at SS, ir 1.60%, clocks (port skew 133.4 ps) | `top-final-2` (95fc87f) |
| Block flat timing | 0 ps in every mode | setup -612.5 ps (SS `func_eol`), hold -136.2 ps (FF) | `make handoff` on `top-final-2` and `lane-final-3` |
| Insertion and skew, `clk_core`, flat | at most 595 ps and 100 ps | 736.9 ps and 410.4 ps at SS (column trunk loaded by the outer banks' clock buffers) | `make handoff` on `top-final-2` |
| Block IR drop | the block's 1.5% share | 1.60% on VDD at `u_lane1` | `top-final-2` sign-off run |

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
(`lane-final-3`, `lane-signoff-2`).

The RTL was frozen at 427fdcc with the lane and block outlines fixed (*Area and
outline* in the specification). It has changed since for the unpack latency miss
that `make latency` found (bd4d6d9, lane), and for three block misses, each with
its report line in the design review (rows 25 to 27): the core reset to the far
lanes (95fc87f), the block's four 1,108-flop chains (95fc87f, a sixth scan chain
port) and `u_lane0/tx_ready` after the tree (61c0fc8, a second ready flop in the
codeword slice). The block's outline changed with its floorplan (718.0 by 237.6
um).

Open:
- Lane sign-off (`lane-signoff-2`, rows in `signoff/pending`): setup -15.1 ps
  (14 endpoints inside the merge), hold -25.3 ps at FF on the bank read data
  inputs (180 endpoints), 89 transition misses, and one clock pin at 101.2 ps
  against the 60 ps clock transition limit at TT (not yet diagnosed). The timing ECO stage found the
  same figures on the routed lane and repaired them in place (2,474 new or resized
  cells), but its detailed routing stopped in the third iteration with DRT-1231 on
  a pin of a cell that it had not changed. `flow/scripts/eco.tcl` now routes every
  signal net again from its guide when that happens; that path has not been run.
- The block's sign-off (`top-final-2`, 95fc87f, routed and at GDS without the
  ECO). Its placement and routing read lane views written from the lane's global
  routing, whose abstract left the lane's upper layers open, and the routed lane's
  GDS then shorted 16 of the block's nets (lvs, macros). The banks beside lanes 0
  and 3 take their clocks from buffers that `sram_clocks.tcl` hangs on the column
  trunk; their nets cross lane 1 or 2, `lane_crossings.tcl` moves the buffers into
  the strip, and their inputs reach 519.8 ps of transition. Setup misses by 543.5
  ps at `u_lane0/tx_ready`. The block must be built again against the routed
  lane's views, with the outer banks clocked from the lanes' branches in the north
  channel. On this block, flat timing misses by 612.5 ps (setup) and 136.2 ps
  (hold), and the flat insertion is 736.9 ps with 410.4 ps of skew, since the
  column trunk carries the detours to those clock buffers. Its 54 chains shift
  through its pins (`make scan-shift`).
- The block of 61c0fc8 (`top-place-7`: -10.1 ps after the tree, 2,525 hold
  buffers) has not been routed. Its lanes' `bf_ur_port` outputs miss by up to
  10.1 ps against the block's budget at placement parasitics.
- The two levels' detailed routing cannot run side by side here (20 to 25 GB each
  of 47 GB), and the lane's ECO routing took as long and as much memory as a
  first routing.
- The clock-layer check fails at both levels (`lane-final-3`, `top-final-2`): 497
  trunk nets have runs on M2 to M4, 272 of them in the lane, where 440 of their 600
  um lie over the nets' own cells (pin access) and the rest between cells.
- Three lane mutants survive (`lane-signoff-1`, `lane-signoff-2`, and CI on a417a74). By reading
  the RTL each looks equivalent, though none is proven: 15 samples the register
  port's request fields in other cycles while the handshake holds them stable; 18
  changes the merge's held slot select only in cycles whose read data is not used;
  101 writes the window's accumulator byte 12 in words where it is not payload, and
  that byte is rewritten as payload before it is next read. No test kills them.
- `make signoff` has not yet been run through from a clean checkout.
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
| `make handoff` | flat timing, `clk_core` insertion and skew, cell mix and clock layers on the routed levels (each has a `-bad` twin) |
| `make lane-eco`, `make top-eco` | timing ECO on a routed level: parasitics extracted in a session of their own, setup by sizing, hold buffers, transition by larger drivers or buffers, only changed nets routed again |
| `make lane-final`, `make top-final` | take a level to GDS, through the ECO |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the scan shift and hand-off checks |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).
