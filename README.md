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

*The block after detailed routing and its third ECO round (run `top-final-4`): lanes 0
to 3 in a row, the banks of lanes 0 and 3 beside them, those of lanes 1 and 2 in the
central column, the top's logic in the strip below the lanes, supply nets hidden.*

The lane partition `ppk_lane` is signed off: `signoff run` gives SIGNOFF PASS with 27
checks passing (`lane-signoff-6`, commit aa2a030). It was built again from synthesis on
an empty build folder (`lane-final-4`, RTL of 61c0fc8): setup repaired to +20 ps at the
clock tree and at global routing, a far register's clock tapped where its neighbours'
arrival lies, four ECO rounds and two routing passes round the router's last
violations; setup +12.9 ps, hold +6.8 ps, no transition miss. Built once more by the
Makefile from a clean clone on an empty machine (`clean-rebuild-2`), it came out the same
to the clock tree and through the same ECO figures, and passed again (`lane-signoff-7`:
SIGNOFF PASS, 26 checks and the lock on its own, setup +20.3 ps, hold +6.6 ps).

The block `serin_ppk` of RTL 61c0fc8 is signed off: `signoff run` gives SIGNOFF PASS with 29 checks
passing (`top-signoff-5`, commit 89640f6: setup +2.1 ps at SS, hold +4.3 ps at FF). It was
built again from synthesis against the signed-off lane's views (`top-final-4`, RTL of
61c0fc8), reached GDS with no routing violation, and was closed by three ECO rounds on the
routed database. The lane's views that it is judged against carry the `func_eol` derates
in their setup and hold checks, which OpenSTA's `write_timing_model` leaves out, and write
each check as a table over the input transition, since that command times its checks
from an ideal edge (`flow/scripts/view_derates.tcl`): an earlier PASS (`top-signoff-2`)
against views without either was not borne out by flat timing. The project's own flat
timing of the signed-off database still misses (-5.0 ps setup into lane 0 against a port
reference that counts the lanes' registers, and the hold of one scan output), as do the
flat `clk_core` skew (155.5 ps) and the clock-layer check. Since a021beb the block's RTL
adds a relay slice on lanes 0 and 3's codeword streams, which the flow places below those
lanes (design review row 33), because a rebuild from synthesis missed by 104.8 ps at their
`tx_ready`. That block has been placed (+18.0 ps), globally routed (-3.5 ps, no
overflow) and routed (0 violations) by `make signoff` from a clean clone (`clean-rebuild-2`), and it is not yet
signed off. The figures below come from the runs and commits named beside them.

## Targets and results

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Pack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench` (61c0fc8) |
| Unpack throughput, four lanes | at least 68.0 GB/s | 68.27 GB/s | bench `workload`, `signoff --only lock,design,bench` (61c0fc8) |
| Bench runs | all pass | 15 of 15 items at each level | `lane-signoff-6`; `top-signoff-5` |
| Mutants, `ppk_lane` | 26 of 30, 14 of 20 | pass, survivors 15 and 18 (both proven unobservable); 101 survived in `lane-signoff-2`, neither killed nor proved | `lane-signoff-3`; `make mutant-proofs` (2a14588) |
| Mutants, `serin_ppk` | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `top-signoff-5`; `signoff --only lock,design,bench,mutants` (066d13b) |
| Unpack latency, read request to lane port | at most 10 cycles | 10 cycles at most (8 without waits); was 11 at 427fdcc | `make latency` in `.ci/run` on a clean clone of a417a74 |
| Line and branch coverage, each level | at least 90% of each | lane 99.8% and 99.3%, top 99.2% and 97.4% | `make coverage` (a021beb) |
| Control outputs known after reset | none unknown | none unknown | `make xcheck` (61c0fc8) |
| Scan chains shift with their reported length and parity | every chain | lane 12 of 12 on the routed netlist of `lane-final-4` (74 flops on `clk_ring`, 842 to 843 on `clk_core`); block 54 of 54 through its pins on the routed netlists of `top-final-4` (third ECO round) and `lane-final-4` (the block's own chains 77 flops on `clk_ring`, 887 to 888 on `clk_core`) | `make scan-shift-lane` (7b2e632), `make scan-shift-top` (89640f6) |
| Early sign-off (lock, sdc, constrained, exceptions) | pass | pass at both levels (the lane placed, its views with derated checks as tables over the input transition, the top synthesized) | `make early` in `.ci/run` on a clean clone of 89640f6 with an empty HOME (20.4 min, 9 of 9 steps) |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed (OPEN with 26 in `lane-signoff-5`) | `lane-signoff-6` (aa2a030, RTL 61c0fc8) |
| Lane setup slack, SS `func_eol` | 0 ps | pass, +12.9 ps at the flow's extraction (-5.6 ps in `lane-signoff-4`) | `lane-signoff-6`, `lane-final-4` |
| Lane hold slack, SS and FF, fresh and aged | 0 ps | pass, +6.8 ps at the flow's extraction (-25.3 ps in `lane-signoff-2`, on the bank read data with a 0 ps budget minimum) | `lane-signoff-6`, `lane-final-4` |
| Lane data transition | at most 90 ps | pass, none over (2 in `lane-signoff-5`, 32 in `lane-signoff-4`) | `lane-signoff-6` |
| Lane DRC (kit deck) and LVS | clean | pass (LVS traced to cell pins: the kit has no LVS deck) | `lane-signoff-6` |
| Lane detailed routing | no violations | 0: first routing 31 min on 11 threads (24.3 GB); the second ECO round's 9 violations cleared by `route_fix.tcl` | `lane-final-4` |
| Lane cells | 26,000 planned | 74,559 after the fourth ECO round (taps, fill and decap left out); 76,806 in `lane-eco-3` | `lane-final-4` |
| SLVT share | at most 28% | lane 12.03%, top 10.53%, block 11.81% | `make cell-mix` on `lane-final-4` and `top-final-4`'s third ECO round (89640f6) |
| Hold buffers | under 10% of cell area | lane 6.59%, top 6.86%, block 6.62% | `make cell-mix` on `lane-final-4` and `top-final-4`'s third ECO round (89640f6) |
| Lane utilization | 53% at start | 52.7% at floorplan, 61.8% routed | `lane-place-3`, `cell_mix.py --lane-only` on `lane-final-4` |
| Clock trunks above the leaf buffers off M1 to M4 | none | FAIL: 593 trunk nets with runs on M2 to M4, 285 of them the lane's (`clk_core` 689 um of lateral runs in the lane, 475 um of it over the nets' own cells); 591 after the first ECO round | `make clock-layers` on `lane-final-4` and `top-final-4`'s third ECO round (89640f6) |
| Block cells without lanes | 14,000 planned | 36,852 placed, 47,137 after the third ECO round (taps, fill and decap left out) | `top-final-4`, `make cell-mix` |
| Scan chain length | about 1,000 flops | lane 842 to 843 (`lane-final-4`), block 887 to 888 (its own five `clk_core` chains, `top-final-4`) | chain reports, `make scan-shift` |
| Block setup after the tree | 0 ps | -13.6 ps, hold +10.0 ps, 5,062 hold buffers (`top-final-4`); -6.4 ps at global routing, 1 endpoint | placement parasitics, clocks propagated |
| Block detailed routing | no violations | 0 after 7 iterations (24 min on 13 threads, 23.3 GB); 0 after each of three ECO rounds and its route fix (the first round's routing stopped at 316, which the route fix cleared) | `top-final-4` |
| Insertion delay, `clk_core` | at most 595 ps | 548.8 ps at SS, flat (to `u_lane2`'s flops) | `make clock-insertion` on `top-final-4` (third ECO round) and `lane-final-4` |
| Block sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +2.1 ps at SS `func_eol`, hold +4.3 ps at FF `func_eol`, drc 0, clock skew 87.0 ps, port skew 72.6 ps, against lane views whose checks carry the derates and are tables over the input transition. OPEN on slack against views with derated scalar checks (`top-signoff-3`); PASS against views without derates (`top-signoff-2`, e897d2d), not borne out by flat timing | `top-signoff-5` (89640f6, RTL 61c0fc8) |
| Block flat timing | 0 ps in every mode | FAIL: setup -5.0 ps (SS `func_eol`, 29 endpoints, lane 0's `skid_response` from `bf0_up_ready`; the flat port reference, a mean over every register with the lanes', lies 10.6 ps later than the block's own); hold -63.4 ps at SS and -45.4 ps at FF at `scan_out[48]` against the mean `clk_ring` arrival of the flat design; -14.5 ps setup after the second ECO round, -34.5 ps after the first | `make flat-timing` on `top-final-4` (third ECO round) and `lane-final-4` |
| Skew, `clk_core`, flat | at most 100 ps | FAIL: 155.5 ps at SS, 104.1 ps at FF (late arrivals alone spread 93.5 ps at SS): `u_bank0`'s clock pin (385.7 ps) against lane 2's latest flops (548.8 ps); 169.6 ps after the second ECO round | `make clock-insertion` on `top-final-4` (third ECO round) |
| Block IR drop | the block's 1.5% share | pass: 1.215% | `top-signoff-5` |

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
(`lane-final-3`, `lane-signoff-2`), its timing ECO with every net routed again to GDS and views, and a second sign-off run with hold, clocks, drc and lvs passing (`lane-eco-3`, `lane-signoff-3`); the lane rebuilt from synthesis and signed off, SIGNOFF PASS (`lane-final-4`, `lane-signoff-6`); the block rebuilt from synthesis against the signed-off lane's views, through
GDS with three ECO rounds and route fixes (`top-final-4`), and signed off, SIGNOFF
PASS against lane views whose checks carry the derates and are tables over the input
transition (`top-signoff-5`); the lane's views written so (`view_derates.tcl`, in
`make lane-abstract`).

The RTL was frozen at 427fdcc with the lane and block outlines fixed (*Area and
outline* in the specification). It has changed since for the unpack latency miss
that `make latency` found (bd4d6d9, lane), and for three block misses, each with
its report line in the design review (rows 25 to 27): the core reset to the far
lanes (95fc87f), the block's four 1,108-flop chains (95fc87f, a sixth scan chain
port) and `u_lane0/tx_ready` after the tree (61c0fc8, a second ready flop in the
codeword slice), and the relay slices of lanes 0 and 3 (a021beb, row 33). The block's
outline changed with its floorplan (718.0 by 237.6 um).

Open (the hand-off checks' misses also stand in `signoff/pending` under the project's own
key `handoff`, which `signoff run` leaves to the project):
- Flat timing (`make flat-timing`) fails on the signed-off database: setup -5.0 ps at
  SS in `func_eol` into lane 0's `u_deliver.u_checker.skid_response` from
  `bf0_up_ready` (29 endpoints), where the block's sign-off through the views reads
  +2.1 ps at the lane pin (its worst path). The flat design's port budget counts from a mean `clk_core`
  arrival over every register, the lanes' included (495.4 ps at SS), the block's from
  the mean over its own registers (484.8 ps): 10.6 ps of the difference. The hold miss
  is `scan_out[48]` (-63.4 ps at SS, -45.4 ps at FF), which the flat design times
  against a mean `clk_ring` arrival that includes the lanes' ring registers (clocked
  about 300 ps after the block's own). Which reference the hand-off should use is not
  settled here; the check reads the block's SDC as written.
- The block's fabric inputs into lanes 0 and 3 are closed by clocking those lanes later
  (a weaker buffer before each lane's clock pin, +16.1 and about +12 ps at SS), with 2 to
  6 ps left on both sides; the lane takes the block's whole 420 ps budget on those pins.
  A lane budget that leaves the block room for its input buffer is a lane constraint
  change and a lane rebuild.
- The flat skew of `clk_core` is 155.5 ps at SS and 104.1 ps at FF against 100 ps,
  with the check's late and early derates: `u_bank0`'s clock pin (385.7 ps at SS)
  against lane 2's latest flops (548.8 ps); the late arrivals alone spread 93.5 ps.
  Before the third ECO round the earliest sink was lane 0's `merge_late_source[1]`,
  which `clock_sinks.tcl` taps early in the lane.
- The two levels' detailed routing cannot run side by side here (21 to 25 GB each
  of 47 GB), and an ECO's routing takes as long as a first routing.
- The clock-layer check fails at both levels: 285 trunk nets of `lane-final-4` and
  308 of `top-final-4` have runs on M2 to M4. Most runs are under 0.5 um and lie
  over the nets' own cells (pin access); the flow sets MIN_CLK_ROUTING_LAYER to M5,
  and the router's pin access below it is not constrained.
- Lane mutant 101 survives: it changes byte 12 of `bf_up_data` only in beats whose
  `bf_up_bytes` marks that byte invalid, which the interface leaves undefined, so no
  legal test kills it, and its proof at the merge level did not end in 25 minutes.
  Mutants 15 and 18 are proven unobservable (`make mutant-proofs`): 15 under the
  interface's 20 ns core reset, 18 with `scan_en` at 0.
- `make signoff` has not yet been run through from a clean checkout. In `clean-rebuild-2`
  it rebuilt and signed off the lane on an empty machine and had taken the block through
  detailed routing (0 violations; -3.0 ps setup and -17.9 ps hold at its extraction) when
  these figures were written (`runs/clean_rebuild_2.rst`). Its three ECO rounds, finish
  and sign-off runs take about three more hours on this machine. The misses left at global routing are the fabric inputs into the
  lanes (-3.5 ps setup at `u_lane0/bf_up_ready`, -6.4 ps hold at `u_lane2/bf_ur_port[1]`),
  which the ECO rounds must close on the routed database. The third round's lane clock
  buffers were chosen on `top-final-4` and have not been judged on this block.
- The lane is 2.3 times its planned cell count as placed (2.9 after routing) and
  the block's own logic 2.5 times; the specification carries the measured sizes.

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
| `make mutant-proofs` | equivalence proofs of the lane's surviving mutants 15 and 18, with three cases that must fail |
| `make handoff` | flat timing, `clk_core` insertion and skew, cell mix and clock layers on the routed levels (each has a `-bad` twin) |
| `make lane-eco`, `make top-eco` | timing ECO on a routed level: parasitics extracted in a session of their own, setup by sizing, hold buffers, transition by larger drivers or buffers, only changed nets routed again; the block's third round also sizes cells named by their lane pins (the buffers before lanes 0 and 3's clock pins, the `tx_ready` repeaters) and puts delay buffers before named pins |
| `make lane-final`, `make top-final` | take a level to GDS, through the ECO |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the scan shift and hand-off checks; after a stop it carries on from the last stage built (`NUM_CORES` fixed, since runs repeat exactly only at one thread count) |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), integration notes (`integration.rst`) and the design review
(`design_review.rst`).
