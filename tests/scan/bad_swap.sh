#!/usr/bin/env bash
# Scan shift check on a lane netlist with two scan inputs swapped
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
netlist=""
report=""
work_dir=$repo/build/scan/bad

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist=$2; shift 2 ;;
        --report) report=$2; shift 2 ;;
        --build) work_dir=$2; shift 2 ;;
        *) echo "usage: $0 --netlist LANE_NETLIST --report LANE_SCAN_CHAINS [--build DIR]"; exit 1 ;;
    esac
done

fail() {
    echo "scan bad: $*"
    echo "SCAN BAD FAIL"
    exit 1
}

[ -f "$netlist" ] || fail "missing lane netlist '$netlist'"
[ -f "$report" ] || fail "missing lane chain report '$report'"
rm -rf "$work_dir"
mkdir -p "$work_dir" || fail "cannot create $work_dir"

# Swap the SI pins of a flop in chain 3 and a flop in chain 7
python3 "$here/swap_scan_inputs.py" --netlist "$netlist" --report "$report" \
    --out "$work_dir/ppk_lane_swapped.v" | tee "$work_dir/swap.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "cannot write the swapped netlist"
mapfile -t expected < <(sed -n 's/^expect: //p' "$work_dir/swap.log")
[ ${#expected[@]} -eq 2 ] || fail "the swap did not say what to expect"

# Expect the check to run, fail on both chains and pass the other ten
"$here/run.sh" --netlist "$work_dir/ppk_lane_swapped.v" --report "$report" --build "$work_dir/sim"
status=$?
[ $status -ne 0 ] || fail "the check passed on the swapped netlist"
judge_log=$work_dir/sim/judge.log
[ -f "$judge_log" ] || fail "the check did not reach the judge"
for line in "${expected[@]}"; do
    chain=$(echo "$line" | sed -n 's/^chain \([0-9]*\) .*/\1/p')
    source=$(echo "$line" | sed -n 's/.*\(scan_in\[[0-9]*\] after [0-9]* cycles\)$/\1/p')
    grep "^scan: FAIL chain $chain (" "$judge_log" | grep -qF ": follows $source," \
        || fail "chain $chain was not reported to follow $source"
    echo "scan bad: chain $chain follows $source, as expected"
done
failed=$(grep -c "^scan: FAIL" "$judge_log")
[ "$failed" -eq 2 ] || fail "$failed chains failed instead of 2"
echo "SCAN BAD PASS"
