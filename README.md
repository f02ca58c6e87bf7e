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

The design is not signed off. The lane has been routed to GDS once
(`lane-final-1`, RTL of 427fdcc) and has had one full `signoff run`
(`lane-signoff-1`): 19 checks passed, among them drc, lvs, equiv, rtl, bench,
coverage, mutants, clocks and sdc, and the misses stand in `signoff/pending` with
their figures. Those figures predate the unpack latency fix (bd4d6d9). The runs
begun at commit 2d17547 (global-routing settings of 999f1d5 and 724c973) started
from an empty build folder: the lane with the fix (`lane-final-2`) reached
detailed routing, and the block (`top-final-1`) routed globally without overflow
at the first attempt; neither reached GDS, and no sign-off run was made of them.
Their records say where each stopped and why. The figures below come from the
runs and commits named beside them.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Pack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench,mutants` (066d13b) |
| Unpack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench,mutants` (066d13b) |
| Bench runs | all pass | 15 of 15 items | `lane-signoff-1` (427fdcc) |
| Mutants, `ppk_lane` | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors in `lane-signoff-1`) | `lane-signoff-1` (427fdcc) |
| Mutants, `serin_ppk` | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff --only lock,design,bench,mutants` (066d13b) |
| Unpack latency, read request to lane port | at most 10 cycles | 10 cycles at most (8 without waits); was 11 at 427fdcc | `make latency` in `.ci/run` on a clean clone of a417a74 |
| Line and branch coverage, each level | at least 90% of each | lane 98.7% and 99.2%, top 99.2% and 97.3% | `make coverage` (87bbc54) |
| Control outputs known after reset | none unknown | none of 34,159 samples | `make xcheck` (189f541) |
| Scan chains shift with their reported length and parity | every chain | lane 12 of 12 on the routed netlist; block 53 of 53 on placed netlists | `make scan-shift-lane` on `lane-final-1`; `top-place-3` (9e10518) |
| Early sign-off (lock, sdc, constrained, exceptions) | pass | pass at both levels | `make early` (c0fa2da) |
| Lane sign-off | SIGNOFF PASS | FAIL: gatesim, structure, crossings, power, ir, parasitics, slack, electrical, record | `lane-signoff-1` (427fdcc) |
| Lane setup slack, SS `func_eol` | 0 ps | registers met in every mode; output `bank1_ce` -7.2 ps | `lane-signoff-1` |
| Lane hold slack, SS and FF, fresh and aged | 0 ps | -16.2 ps at FF, 133 endpoints, all on bank read data inputs | `lane-signoff-1` |
| Lane data transition | at most 90 ps | 102 pins over at SS, worst 151.3 ps (`tx_data[59]`) | `lane-signoff-1` |
| Lane DRC (kit deck) and LVS | clean | pass (LVS traced to cell pins: the kit has no LVS deck) | `lane-signoff-1` |
| Lane detailed routing | no violations | 0 after 7 iterations | `lane-final-1` |
| Lane cells | 26,000 planned | 71,494 after the tree and repair (taps, fill and decap left out) | `make cell-mix` on `lane-final-1` |
| SLVT share | at most 28% | 9.28% (lane, 6,638 of 71,494 cells) | `make cell-mix` on `lane-final-1` |
| Hold buffers | under 10% of cell area | 7.46% (lane, 716.1 of 9,593.9 um2) | `make cell-mix` on `lane-final-1` |
| Lane utilization | 53% at start | 52.7% at floorplan, 61.8% routed | `lane-place-3`, `lane-final-1` |
| Lane setup and hold at global routing, with the latency fix | 0 ps | setup -1.6 ps, 40 hold and 44 transition misses at global-route parasitics (-30.6 ps, 249 and 287 with the tree of `lane-final-2`) | `lane-route-2` (9c33251) |
| Clock trunks above the leaf buffers off M1 to M4 | none | lane: 287 trunk nets with runs on M2 to M4 (604 um, 439 um of it pin access at the nets' own cells) | `clock_layers.py` on `lane-final-1` |
| Block cells without lanes | 14,000 planned | 40,322 placed | `top-final-1` (2d17547) |
| Scan chain length | about 1,000 flops | 859 (lane), 1,107 to 1,108 (block's own) | `lane-place-3`, `top-place-6` |
| Block setup after the tree | 0 ps | -508.6 ps at placement parasitics, the lanes' bank addresses to far banks | `top-final-1` (2d17547) |
| Block global routing overflow | none | 0, at the first attempt | `top-final-1` (2d17547) |
| Insertion delay, `clk_core` | at most 595 ps | block registers 598.7 ps, banks 607 to 628 ps, lane pins 199 ps plus 406 ps inside (placement parasitics, not flat); was 480 and 498 to 518 ps in `top-route-3` | `top-final-1`, lane view of `lane-final-2` at its tree |
| Block routed timing, skew, IR drop, DRC, LVS, flat timing | the specification's | not run | |

Figures from `runs/` name their run; the runs and their records are in
[runs/README.rst](runs/README.rst).

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL of both
levels at full size, frozen at 427fdcc with the lane and block outlines fixed
(*Area and outline* in the specification), and changed since only for the unpack
latency miss that `make latency` found; the self-checking testbench with all runs
passing and the mutant bars met at both levels; line and branch coverage in CI;
the four-state reset check; the scan shift simulation of every chain; the
hand-off checks (flat timing, insertion and skew, cell mix, clock layers), each
shown failing on a bad input; constraints for all four modes with early sign-off
passing; the ORFS flow of both levels through global routing, with the block's
own clock root, lane branches and column trunk, SRAMs clocked from the register
tree and the block padded to the lanes' insertion; the lane of 427fdcc through detailed
routing, GDS, its hand-off views (written one corner a session) and a full
sign-off run (`lane-final-1`, `lane-signoff-1`).

Open:
- Lane sign-off (`lane-signoff-1`, rows in `signoff/pending`): hold at the bank
  read data inputs (-16.2 ps), `bank1_ce` output setup (-7.2 ps), 102 transition
  misses, the scan output buffers' bracketed names that broke the parasitics,
  power and IR checks (the flow now names them without brackets), gate-level
  runs that failed before reset reached the registers (the bench now waits for
  reset; a replay of the synthesized netlist's 44 runs passes), and no recorded
  run. These stand for the lane of 427fdcc; the lane with the latency fix has had
  no sign-off run.
- The lane with the latency fix (`lane-final-2`) has not reached GDS. Its tree,
  built with the `clk_core` pin buffer ahead of it, took 34 delay buffers and an
  insertion of 406 ps (279.5 ps in `lane-final-1`), and its hold repair 11,850
  buffers, whose crowd at the east-edge read data pins made global routing
  overflow twice before the M4 to M6 adjustments of 0.10. The flow now adds the
  pin buffer after the tree (commit 9c33251); its clock tree stage on the same
  placed lane took 11 delay buffers and 8,924 hold buffers, left -35.8 ps setup
  and +3.1 ps hold, and gave a view insertion of 317.6 ps at the slow corner.
  Routed globally (`lane-route-2`), it left -1.6 ps setup, 40 hold and 44
  transition misses at global-route parasitics; it has not yet been routed in
  detail.
- The timing ECO stage (`flow/scripts/eco.tcl`, `make lane-eco`, `make top-eco`)
  has been run only on a small example design of the flow (`eco-trial`: 67
  transition misses to 0, routed clean; no hold repair was needed there); it has
  not yet run on either level.
- The block's detailed routing, GDS and sign-off run, and with them the flat
  timing, insertion and skew checks at the block, and the clock-layer check there.
  In `top-final-1` the block's detailed router (24 to 26 GB) was killed for memory
  beside the lane's (23 GB): the two levels' detailed routing must run one at a
  time on a 47 GB machine.
- The block's insertion delay: against the lane view of `lane-final-2` (406 ps),
  the block's registers (598.7 ps) and banks (607 to 628 ps) are over the 595 ps
  limit (`top-final-1`, placement parasitics). The block has not yet been built
  against the view of the new tree (317.6 ps).
- The lanes' bank address and enable miss at the block by up to 509 ps after the
  tree (`top-final-1`): the address is the walker's add result, combinational to
  the lane's pin (`ppk_slot_memory.sv`), and the wire to the far banks takes over
  200 ps of the 200 ps output budget. The core reset to the farthest lane
  (`u_lane3/rst_core`, -369 ps at placement) misses too.
- The clock-layer check fails on the routed lane of `lane-final-1`: 287 trunk nets
  have runs on M2 to M4, 439 of their 604 um at the nets' own cells (pin access),
  the rest between cells.
- The block's four own scan chains hold 1,107 and 1,108 flops, over the floorplan
  check's 1,100.
- Three lane mutants survive (`lane-signoff-1`, and again in CI on a417a74). By
  reading the RTL each looks equivalent, though none is proven: 15 samples the
  register port's request fields in other cycles while the handshake holds them
  stable; 18 changes the merge's held slot select only in cycles whose read data
  is not used; 101 writes the window's accumulator byte 12 in words where it is not
  payload, and that byte is rewritten as payload before it is next read. No test
  kills them.
- `make signoff` has not yet been run through from a clean checkout: each level's
  detailed routing alone takes two hours or more here.
- The lane is 2.3 times its planned cell count as placed (2.7 after the tree and
  repair) and the block's own logic 2.9 times; the specification carries the
  measured sizes.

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
