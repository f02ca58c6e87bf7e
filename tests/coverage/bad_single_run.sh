#!/usr/bin/env bash
# Coverage check on the workload run alone
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out_dir=$repo/build/coverage/bad
log=$out_dir/check.log

fail() {
    echo "coverage bad: $*"
    echo "COVERAGE BAD FAIL"
    exit 1
}

# Merge one run, which leaves both levels under the bar
mkdir -p "$out_dir" || fail "cannot create $out_dir"
echo "coverage bad: merging test=workload alone"
python3 "$here/run.py" --only test=workload --out "$out_dir" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Expect a verdict of FAIL on the figures, not an error
[ "$status" -eq 1 ] || fail "expected exit status 1 (under the bar), got $status"
grep -q "^COVERAGE FAIL$" "$log" || fail "the check did not end in COVERAGE FAIL"
for level in ppk_lane serin_ppk; do
    grep -q "^coverage: under the bar: $level " "$log" || fail "$level was not reported under the bar"
done
echo "coverage bad: both levels fell under the bar as expected"
echo "COVERAGE BAD PASS"
