#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, logging to build/ci
step() {
    local name=$1
    shift
    echo "ci: start $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "ci: pass $name"
        passed=$((passed + 1))
    else
        echo "ci: FAIL $name (log: build/ci/$name.log)"
        tail -n 40 "build/ci/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Run the placed-lane flow beside the function checks
( step_log=build/ci/flow-ci.log
  if make --no-print-directory flow-ci > "$step_log" 2>&1; then echo pass > build/ci/flow-ci.status
  else echo fail > build/ci/flow-ci.status; fi ) &
flow=$!

step model-tests make --no-print-directory model-tests
step xcheck make --no-print-directory xcheck
step xcheck-bad make --no-print-directory xcheck-bad
step function-lane make --no-print-directory function-lane
step function-top make --no-print-directory function-top
step coverage make --no-print-directory coverage
step coverage-bad make --no-print-directory coverage-bad
step latency make --no-print-directory latency

echo "ci: waiting for flow-ci"
wait "$flow"
if [ "$(cat build/ci/flow-ci.status 2>/dev/null)" = pass ]; then
    echo "ci: pass flow-ci"
    passed=$((passed + 1))
else
    echo "ci: FAIL flow-ci (log: build/ci/flow-ci.log)"
    tail -n 60 build/ci/flow-ci.log
    failed=$((failed + 1))
    failures+=(flow-ci)
fi

# Print the verdicts of the sign-off runs
for report in build/ci/*.log; do
    grep -h "^SIGNOFF " "$report" || true
done
[ "$failed" -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
