# Serin-PPK tests and continuous integration

SIGNOFF_JOBS ?= 6
CHECKS ?= lock,design,bench,mutants
CI_OUT = $(CURDIR)/build/ci

.PHONY: ci function model-tests xcheck xcheck-bad function-lane function-top coverage coverage-bad latency
.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-bad
.PHONY: mutant-proofs

# Run every step, the placed-lane flow beside the function checks
ci:
	tests/run_ci.sh

function: model-tests xcheck xcheck-bad coverage coverage-bad latency
	$(MAKE) --no-print-directory function-lane
	$(MAKE) --no-print-directory function-top

model-tests:
	python3 -m pytest -v tests/model

# Set XCHECK_NETLIST to the top and lane netlists to check gates instead of the RTL
XCHECK_NETLIST ?=

xcheck:
	tests/xcheck/run.sh $(foreach netlist,$(XCHECK_NETLIST),--netlist $(netlist))

# Expect the check to fail on a copy of the RTL without the request queue count reset
xcheck-bad:
	tests/xcheck/bad_reset.sh

# Shift through every chain of the lane and of the top, routed netlists by default
SCAN_LANE_NETLIST ?= build/flow/ppk_lane/results/asap7/ppk_lane/base/6_final.v
SCAN_LANE_REPORT ?= build/flow/ppk_lane/reports/asap7/ppk_lane/base/scan_chains.txt
SCAN_TOP_NETLIST ?= build/flow/serin_ppk/results/asap7/serin_ppk/base/6_final.v
SCAN_TOP_REPORT ?= build/flow/serin_ppk/reports/asap7/serin_ppk/base/scan_chains.txt

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	tests/scan/run.sh --netlist $(SCAN_LANE_NETLIST) --report $(SCAN_LANE_REPORT) --build build/scan/ppk_lane

scan-shift-top:
	tests/scan/run.sh --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) \
	  --report $(SCAN_TOP_REPORT) --lane-report $(SCAN_LANE_REPORT) --build build/scan/serin_ppk

# Expect the check to fail on a copy of the lane netlist with two chains crossed
scan-shift-bad:
	tests/scan/bad_swap.sh --netlist $(SCAN_LANE_NETLIST) --report $(SCAN_LANE_REPORT) --build build/scan/bad

function-lane:
	signoff run signoff/ppk_lane.toml --only $(CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ppk_lane

function-top:
	signoff run signoff/serin_ppk.toml --only $(CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/serin_ppk

# Hold both levels to 90% of lines and branches over every bench run
COVERAGE_JOBS ?= 2

coverage:
	tests/coverage/run.py --jobs $(COVERAGE_JOBS)

# Expect the check to fail with the workload run merged alone
coverage-bad:
	tests/coverage/bad_single_run.sh

# Hold every unpack beat without back-pressure to 10 cycles, with the probe beside the bench
LATENCY_JOBS ?= 2

latency:
	tests/latency/run.py --jobs $(LATENCY_JOBS)

# Prove the lane's surviving mutants unobservable, and expect the cases beside them to fail
MUTANT_JOBS ?= 2

mutant-proofs:
	tests/mutants/run.py --jobs $(MUTANT_JOBS)

# ---------------------------------------------------------------------------
# Hand-off checks on the routed levels
# ---------------------------------------------------------------------------

.PHONY: handoff flat-timing flat-timing-bad clock-insertion clock-insertion-bad
.PHONY: cell-mix cell-mix-bad clock-layers clock-layers-bad

HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_JOBS ?= 2
HANDOFF_STAGE ?= 6_final
LANE_FINAL ?= $(LANE_RESULTS)/$(HANDOFF_STAGE)
TOP_FINAL ?= $(TOP_RESULTS)/$(HANDOFF_STAGE)
# Set FLAT_OPTIONS to time another pair of designs (see tests/handoff/flat_timing.py --help)
FLAT_OPTIONS ?=
FLAT_INPUTS = --top-netlist $(TOP_FINAL).v --top-spef $(TOP_FINAL).spef \
  --lane-netlist $(LANE_FINAL).v --lane-spef $(LANE_FINAL).spef --jobs $(HANDOFF_JOBS) $(FLAT_OPTIONS)

handoff: flat-timing clock-insertion cell-mix clock-layers

flat-timing:
	mkdir -p $(HANDOFF)
	python3 tests/handoff/flat_timing.py $(FLAT_INPUTS) --out $(HANDOFF)/flat_timing | tee $(HANDOFF)/flat_timing.log

# Expect negative setup slack with clk_core at 400 ps
flat-timing-bad:
	mkdir -p $(HANDOFF)
	if python3 tests/handoff/flat_timing.py $(FLAT_INPUTS) --out $(HANDOFF)/flat_timing_bad --modes func \
	  --core-period 400 > $(HANDOFF)/flat_timing_bad.log; then \
	  cat $(HANDOFF)/flat_timing_bad.log; echo "flat timing passed at 400 ps"; exit 1; fi
	cat $(HANDOFF)/flat_timing_bad.log
	grep -q "^fail: func slow setup: WNS -" $(HANDOFF)/flat_timing_bad.log
	grep -q "^FLAT FAIL" $(HANDOFF)/flat_timing_bad.log

clock-insertion:
	mkdir -p $(HANDOFF)
	python3 tests/handoff/clock_insertion.py $(FLAT_INPUTS) --out $(HANDOFF)/clock_insertion | tee $(HANDOFF)/clock_insertion.log

# Expect the insertion delay to break a 100 ps limit
clock-insertion-bad:
	mkdir -p $(HANDOFF)
	if python3 tests/handoff/clock_insertion.py $(FLAT_INPUTS) --out $(HANDOFF)/clock_insertion_bad \
	  --insertion-max 100 > $(HANDOFF)/clock_insertion_bad.log; then \
	  cat $(HANDOFF)/clock_insertion_bad.log; echo "clock insertion passed a 100 ps limit"; exit 1; fi
	cat $(HANDOFF)/clock_insertion_bad.log
	grep -q "^FAIL insertion at slow" $(HANDOFF)/clock_insertion_bad.log

cell-mix:
	mkdir -p $(HANDOFF)
	$(OPENROAD) -threads 1 -python -exit tests/handoff/cell_mix.py -- --lane-db $(LANE_FINAL).odb --top-db $(TOP_FINAL).odb \
	  | tee $(HANDOFF)/cell_mix.log

# Expect a lane copy with 35% SLVT cells to fail
cell-mix-bad:
	mkdir -p $(HANDOFF)/bad
	$(OPENROAD) -threads 1 -python -exit tests/handoff/doctor_db.py -- --db $(LANE_FINAL).odb \
	  --out $(HANDOFF)/bad/lane_slvt.odb --slvt-share 35
	if $(OPENROAD) -threads 1 -python -exit tests/handoff/cell_mix.py -- --lane-db $(HANDOFF)/bad/lane_slvt.odb --lane-only \
	  > $(HANDOFF)/cell_mix_bad.log; then \
	  cat $(HANDOFF)/cell_mix_bad.log; echo "cell mix passed 35% SLVT"; exit 1; fi
	cat $(HANDOFF)/cell_mix_bad.log
	grep -q "^FAIL lane SLVT share" $(HANDOFF)/cell_mix_bad.log
	rm -f $(HANDOFF)/bad/lane_slvt.odb

clock-layers:
	mkdir -p $(HANDOFF)
	$(OPENROAD) -threads 1 -python -exit tests/handoff/clock_layers.py -- --db $(LANE_FINAL).odb --db $(TOP_FINAL).odb \
	  | tee $(HANDOFF)/clock_layers.log

# Expect a lane copy with its first clk_core trunk net on M3 to fail on that net
clock-layers-bad:
	mkdir -p $(HANDOFF)/bad
	$(OPENROAD) -threads 1 -python -exit tests/handoff/doctor_db.py -- --db $(LANE_FINAL).odb \
	  --out $(HANDOFF)/bad/lane_m3.odb --trunk-to-m3 clk_core | tee $(HANDOFF)/clock_layers_bad.log
	if $(OPENROAD) -threads 1 -python -exit tests/handoff/clock_layers.py -- --db $(HANDOFF)/bad/lane_m3.odb \
	  >> $(HANDOFF)/clock_layers_bad.log; then \
	  cat $(HANDOFF)/clock_layers_bad.log; echo "clock layers passed a trunk net on M3"; exit 1; fi
	cat $(HANDOFF)/clock_layers_bad.log
	net=$$(sed -n 's/^doctor: rewrote trunk net \(.*\) of clk_core onto M3.*/\1/p' $(HANDOFF)/clock_layers_bad.log); \
	  grep -F "clk_core trunk net $$net: " $(HANDOFF)/clock_layers_bad.log | grep -q " on M3$$"
	rm -f $(HANDOFF)/bad/lane_m3.odb
