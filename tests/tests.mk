# Serin-PPK tests and continuous integration

SIGNOFF_JOBS ?= 6
CHECKS ?= lock,design,bench,mutants
CI_OUT = $(CURDIR)/build/ci

.PHONY: ci function model-tests xcheck xcheck-bad function-lane function-top coverage coverage-bad
.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-bad

# Run every step, the placed-lane flow beside the function checks
ci:
	tests/run_ci.sh

function: model-tests xcheck xcheck-bad coverage coverage-bad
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
