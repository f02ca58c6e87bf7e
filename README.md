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

*The block after placement (run `top-place-4`): lanes 0 to 3 in a row, the eight
banks in the central column, supply nets hidden.*

![Placed lane](doc/figures/ppk_lane_placed.png)

*One lane after placement (run `lane-place-3`): the pack SRAM pair west, the
unpack pair east, fabric pins on the east edge.*

The design is not signed off. The RTL is frozen at commit 427fdcc. Both levels
are placed and have their clock trees. The lane has been routed globally without
overflow, with setup met at global-route parasitics. The block's global routing
overflowed over the lanes (`top-route-1`), and the block has been placed again
with plain channels (`top-place-5`). Neither level has a GDS or a full
`signoff run` yet. The figures below come from the runs and commits named
beside them.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Pack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench,mutants` (066d13b) |
| Unpack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench,mutants` (066d13b) |
| Bench runs | all pass | 11 of 11 | `signoff --only lock,design,bench,mutants` at both levels (066d13b) |
| Mutants, `serin_ppk` | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff --only lock,design,bench,mutants` (066d13b) |
| Mutants, `ppk_lane` | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only lock,design,bench,mutants` (066d13b) |
| Unpack latency, read request to lane port | at most 10 cycles | 11 cycles, 4 beats in `header_errors` and `reads` | `make latency` (066d13b) |
| Line and branch coverage, each level | at least 90% of each | lane 98.7% and 99.2%, top 99.2% and 97.3% | `make coverage` (87bbc54) |
| Control outputs known after reset | none unknown | none of 34,159 samples | `make xcheck` (189f541) |
| Scan chains shift with their reported length and parity | all 53 | 53 of 53 (placed netlists) | `make scan-shift` on the `flow-ci` lane and `top-place-3` (9e10518) |
| Early sign-off (lock, sdc, constrained, exceptions) | pass | pass at both levels | `make early` (c0fa2da) |
| Lane cells | 26,000 planned | 59,334 placed, 71,494 after the tree and repair (taps left out) | `lane-place-3`, `lane-route-1` (427fdcc) |
| Block cells without lanes | 14,000 planned | 38,360 placed | `top-place-4` (427fdcc) |
| Scan chain length | about 1,000 flops | 859 (lane), about 1,110 (block's own) | `lane-place-3`, `top-place-4` (427fdcc) |
| Placed setup slack, SS `func_eol` | 0 ps after routing | lane +2.0 ps, block -42.7 ps | `lane-place-3`, `top-place-4` (427fdcc) |
| Setup slack after the tree and repair | 0 ps | lane +0.1 ps at global-route parasitics (hold -4.4 ps), block -184.4 ps at placement parasitics | `lane-route-1`, `top-route-1` (427fdcc) |
| Global routing overflow | none | lane 0, block 44,527 | `lane-route-1`, `top-route-1` (427fdcc) |
| Insertion delay, `clk_core` | at most 595 ps | lane pins 203 ps, block registers 506 ps and banks 497 to 518 ps after padding, lanes' view 217 to 306 ps inside (placement parasitics, not flat) | `top-route-1` (427fdcc) |
| SLVT share | at most 28% | 9.3% (lane, 6,638 of 71,494 cells) | `make cell-mix` on `lane-route-1`'s `5_1_grt` (427fdcc) |
| Hold buffers | under 10% of cell area | 7.5% (lane, 9,718 buffers, 716 of 9,594 um2) | `make cell-mix` on `lane-route-1`'s `5_1_grt` (427fdcc) |
| Lane utilization | 53% at start | 52.7% at floorplan, 61.8% after the tree and repair | `lane-place-3`, `make cell-mix` (427fdcc) |
| Routed timing, skew, IR drop, DRC, LVS, flat timing, clock layers | the specification's | not run | |

Figures from `runs/` name their run; the runs and their records are in
[runs/README.rst](runs/README.rst).

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL of both
levels at full size, frozen at 427fdcc, with the lane and block outlines fixed
(*Area and outline* in the specification); the self-checking testbench with all
runs passing and the mutant bars met at both levels; line and branch coverage in
CI; the four-state reset check; the scan shift simulation of every chain; the
hand-off checks (flat timing, insertion and skew, cell mix, clock layers), each
shown failing on a bad input; constraints for all four modes with early sign-off
passing; the ORFS flow of both levels through the clock tree, with the block's
own clock root, lane branches and column trunk, SRAMs clocked from the register
tree and the block padded to the lanes' insertion.

Open:
- The block's global routing overflows (44,527 in `top-route-1`), 12,107 of its
  13,004 congested tiles over the lanes, whose abstracts block M1 to M6. Bus
  repeaters placed in the channels beside lanes 2 and 3 pull lane 3's buses
  across lane 2 instead of along the strip. Soft blockages now keep the channels
  plain (`top-place-5`), but global routing of that placement (`top-route-2`)
  again needed extra iterations, and its setup after the tree fell to -418.2 ps.
  The block has no detailed routing, GDS or sign-off run.
- The lanes' bank address misses at the block by up to 184 ps after the tree
  (lane 3 to `u_bank6`, 212 ps of wire against the 110 ps in its 200 ps budget).
- The lane's detailed routing was in its third pass (18,159 markers after the
  first, 2,344 after the second) when this pass ended. Its GDS, the hand-off views from the routed lane,
  the scan shift and hand-off checks on routed netlists, and the full
  `signoff run` of each level were not reached, so `signoff/pending` has no rows
  yet. `make signoff` stops at the block's global routing.
- The unpack path now takes 9 cycles to the lane port. `make latency` finds four
  beats at 11 cycles, one over the 10-cycle limit, each the second of two beats
  from one word that waits two cycles in the beat FIFO. Its two runs are listed in
  `tb/pending`. A prototype that lets the window take the registered read data
  directly (8 cycles, worst 10) passes the bench and mutants but has not been
  placed, so it is not merged.
- The lane's clock ports are driven by a BUFx2, as the specification's port model
  says, across the wire to the tree's root (157 ps of transition at placement
  parasitics). The flow now buffers each clock port at its pin; the lane routed
  in `lane-route-1` was built before that change.
- The lane is 2.3 times its planned cell count and the block's own logic 2.7
  times; the specification carries the measured sizes.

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
| `make lane-final`, `make top-final` | take a level to GDS |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the scan shift and hand-off checks |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).
