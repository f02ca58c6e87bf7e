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

*The block after placement (run `top-place-3`): lanes 0 to 3 in a row, the eight
banks in the central column, supply nets hidden.*

The design is not signed off. It has been placed at both levels; clock tree,
routing and the full sign-off run are still to come. The figures below come
from the commits named beside them.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Pack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only design,bench` (8b066df) |
| Unpack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only design,bench` (8b066df) |
| Bench runs | all pass | 11 of 11 | `signoff --only lock,design,bench,mutants` at both levels (066d13b) |
| Mutants, `serin_ppk` | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff --only lock,design,bench,mutants` (066d13b) |
| Mutants, `ppk_lane` | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only lock,design,bench,mutants` (066d13b) |
| Unpack latency, read request to lane port | at most 10 cycles | 11 cycles, 4 beats in `header_errors` and `reads` | `make latency` (066d13b) |
| Line and branch coverage, each level | at least 90% of each | lane 98.7% and 99.2%, top 99.2% and 97.3% | `make coverage` (87bbc54) |
| Control outputs known after reset | none unknown | none of 34,159 samples | `make xcheck` (189f541) |
| Scan chains shift with their reported length and parity | all 53 | 53 of 53 (placed netlists) | `make scan-shift` on the `flow-ci` lane and `top-place-3` (9e10518) |
| Early sign-off (lock, sdc, constrained, exceptions) | pass | pass at both levels | `make early` (94975c7) |
| Lane cells | 26,000 planned | 59,443 placed | `lane-place-2` (c7eefc9) |
| Scan chain length | about 1,000 flops | 820 at most (lane) | `lane-place-2` (c7eefc9) |
| Placed setup slack, lane, SS `func_eol` | -47 ps or better during RTL work | +0.4 ps | `lane-place-2` (c7eefc9) |
| Placed setup slack, top, SS `func_eol` | -47 ps or better during RTL work | -261.9 ps | `top-place-3` (c7eefc9 RTL, scan order of the next commit) |
| SLVT share | at most 28% | 9.2% (lane) | `lane-place-2` (c7eefc9) |
| Setup and hold after the tree, transition, insertion delay, skew, hold buffers, IR drop, DRC, LVS | the specification's | not run | |

Figures from `runs/` name their run; the runs and their records are in
[runs/README.rst](runs/README.rst).

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL of both
levels at full size, the self-checking testbench with all runs passing and the
mutant bars met at both levels, the four-state reset check, constraints for all
four modes with early sign-off passing, the ORFS flow of both levels through
placement with scan stitched, the floorplan check, and placed lane timing.

Open:
- The block misses placed timing (-261.9 ps in `top-place-3`), worst on the bank
  read data to lanes 0 and 3 (up to 262 ps). The RTL now registers that data at
  the lane's input, with a three-cycle walker loop in top slots and a 700 ps lane
  input budget, but neither level has been placed with it yet. `tx_ready` to the
  lanes is combinational after the outbound grant logic (-148 ps).
- The unpack path now takes 9 cycles to the lane port. `make latency` finds four
  beats at 11 cycles, one over the 10-cycle limit, each the second of two beats
  from one word that waits two cycles in the beat FIFO. Its two runs are listed in
  `tb/pending`.
- The lane is 2.3 times its planned cell count; the specification carries the
  measured size.
- Clock tree, routing, GDS, hand-off views, the scan shift simulation of the
  routed netlists, flat timing, and the full `signoff run` of each level.

## Using it

You need the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, OpenSTA, Python 3 with pytest, and the ASAP7 platform of the flow.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 30 minutes on 15 cores): model tests, four-state check, coverage, unpack latency, `signoff` lock, design, bench and mutants at both levels, and the lane placed through the flow with its floorplan and early checks |
| `make lane-place`, `make top-place` | synthesize and place a level |
| `make lane-abstract` | write the lane's LEF and Liberty views for the top |
| `make xcheck` | four-state reset check in Icarus |
| `make coverage` | line and branch coverage of both levels, report in `build/coverage/report.txt` |
| `make latency` | unpack latency of every beat in all bench runs, with a probe beside the bench, logs in `build/latency/` |
| `make scan-shift` | scan shift simulation of every chain of the routed lane and block, against their chain reports |
| `make scan-shift-bad` | the scan shift check on a lane copy with two chains crossed, which must fail |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).
