#!/usr/bin/env bash
# Reset check on a copy of the RTL with one reset removed
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
source_dir=$repo/rtl
work_dir=$repo/build/xcheck/bad

while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) source_dir=$2; shift 2 ;;
        --build) work_dir=$2; shift 2 ;;
        *) echo "usage: $0 [--rtl DIR] [--build DIR]"; exit 1 ;;
    esac
done

fail() {
    echo "xcheck bad: $*"
    echo "XCHECK BAD FAIL"
    exit 1
}

# Copy the RTL
rm -rf "$work_dir"
mkdir -p "$work_dir/rtl" || fail "cannot create $work_dir"
cp "$source_dir"/*.sv "$work_dir/rtl/" || fail "cannot copy $source_dir"

# Drop the reset of the request queue counts, which makes bf<i>_ur_ready unknown
queue=$work_dir/rtl/ppk_request_queue.sv
sed -E -i "/^[[:space:]]*count\[port\][[:space:]]*<= '0;/d" "$queue"
removed=$(diff "$source_dir/ppk_request_queue.sv" "$queue" | grep -c "^<")
[ "$removed" -eq 1 ] || fail "expected to remove one line from ppk_request_queue.sv, removed $removed"
echo "xcheck bad: removed the reset of count[port] in ppk_request_queue.sv"

# Expect the check to build, run and find the unknown ready
"$here/run.sh" --rtl "$work_dir/rtl" --build "$work_dir/sim" --cycles 200
status=$?
[ $status -ne 0 ] || fail "the check passed on the bad copy"
grep -q "^xcheck: done," "$work_dir/sim/run.log" 2>/dev/null || fail "the check did not run to the end"
grep -q "^xcheck: unknown output bf0_ur_ready$" "$work_dir/sim/run.log" || fail "bf0_ur_ready was not reported"
echo "xcheck bad: the check failed on bf<i>_ur_ready as expected"
echo "XCHECK BAD PASS"
