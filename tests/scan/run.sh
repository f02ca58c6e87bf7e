#!/usr/bin/env bash
# Scan shift simulation in Icarus
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
sram_model=$repo/tb/models/fakeram_256x128.sv

netlists=()
report=""
lane_report=""
build_dir=$repo/build/scan
seed=1
limit=1500

usage() {
    cat <<EOF
usage: $0 --netlist FILE [--netlist FILE] --report FILE [--lane-report FILE]
          [--build DIR] [--seed N] [--timeout SECONDS]

The first netlist is the one under test, and the lane's netlist follows it at the
top. --report is its scan_chains.txt, and --lane-report the lane's, whose chains
are expected on scan_in[12i+11:12i] of lane instance i.
EOF
}

fail() {
    echo "scan: $*"
    echo "SCAN FAIL"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlists+=("$2"); shift 2 ;;
        --report) report=$2; shift 2 ;;
        --lane-report) lane_report=$2; shift 2 ;;
        --build) build_dir=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --timeout) limit=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage; fail "unknown option $1" ;;
    esac
done

# Check the tools and inputs
for tool in iverilog vvp timeout python3; do
    command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[ ${#netlists[@]} -gt 0 ] || fail "no netlist given"
for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "missing netlist $netlist"
done
[ -n "$report" ] || fail "no chain report given"
[ -f "$report" ] || fail "missing chain report $report"
if [ -n "$lane_report" ]; then
    [ -f "$lane_report" ] || fail "missing lane chain report $lane_report"
fi
[ -f "$sram_model" ] || fail "missing SRAM model $sram_model"
mkdir -p "$build_dir" || fail "cannot create $build_dir"
rm -f "$build_dir"/scan_tb.sv "$build_dir"/scan_expected.txt "$build_dir"/scan.vvp "$build_dir"/scan_trace.txt \
    "$build_dir"/netlist_files.txt

# Give the flops a 10 ps output delay in a copy of the sequential models.
# The netlist is simulated without delays, and a flop at the end of a deeper clock
# tree would otherwise take its neighbour's new value on the same edge.
seq_model=asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_dir/$seq_model" ] || fail "missing cell model $cell_dir/$seq_model"
python3 "$here/seq_models.py" --cells "$cell_dir/$seq_model" --out "$build_dir/$seq_model" \
    || fail "cannot write $build_dir/$seq_model"

# Collect the cell models
cell_files=("$build_dir/$seq_model")
for cells in asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
             asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v; do
    [ -f "$cell_dir/$cells" ] || fail "missing cell model $cell_dir/$cells"
    cell_files+=("$cell_dir/$cells")
done

# Prepare the netlists and write the testbench
python3 "$repo/tests/xcheck/prepare_netlist.py" --cells "${cell_files[@]}" --netlist "${netlists[@]}" \
    --out "$build_dir" || fail "cannot prepare the netlists"
mapfile -t netlist_files < "$build_dir/netlist_files.txt"
lane_option=()
[ -n "$lane_report" ] && lane_option=(--lane-report "$lane_report")
python3 "$here/scan_bench.py" bench --netlist "${netlists[@]}" --report "$report" "${lane_option[@]}" \
    --seed "$seed" --out "$build_dir" || fail "cannot write the testbench"

# Build the simulation
echo "scan: compiling with $(iverilog -V 2>&1 | head -n 1)"
start=$SECONDS
timeout "$limit" iverilog -g2012 -o "$build_dir/scan.vvp" -s scan_tb "$build_dir/scan_tb.sv" \
    "${netlist_files[@]}" "${cell_files[@]}" "$sram_model" > "$build_dir/build.log" 2>&1
build_status=$?
grep -v -e "sorry: constant selects in always_\* processes" -e "sorry: ifnone with an edge-sensitive path" \
    "$build_dir/build.log" | tail -n 40
[ $build_status -eq 0 ] && [ -f "$build_dir/scan.vvp" ] \
    || fail "build failed with code $build_status, see $build_dir/build.log"
echo "scan: compiled in $((SECONDS - start)) s"

# Shift, from the build folder where the trace is written
start=$SECONDS
(cd "$build_dir" && timeout "$limit" vvp -n scan.vvp) 2>&1 | while IFS= read -r line; do
    case "$line" in
        "scan: cycle "*) echo "$line, $((SECONDS - start)) s" ;;
        *) echo "$line" ;;
    esac
done | tee "$build_dir/run.log"
run_status=${PIPESTATUS[0]}
[ "$run_status" -eq 0 ] || fail "simulation ended with code $run_status"
grep -q "^scan: shifted" "$build_dir/run.log" || fail "simulation ended early"
echo "scan: simulated in $((SECONDS - start)) s"

# Judge every chain
python3 "$here/scan_bench.py" judge --expected "$build_dir/scan_expected.txt" \
    --trace "$build_dir/scan_trace.txt" | tee "$build_dir/judge.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains differ from their reports"
echo "SCAN PASS"
