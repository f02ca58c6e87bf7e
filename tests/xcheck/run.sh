#!/usr/bin/env bash
# Four-state reset check of serin_ppk in Icarus
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
sram_model=$repo/tb/models/fakeram_256x128.sv

rtl_dir=$repo/rtl
build_dir=""
cycles=500
netlists=()

usage() {
    cat <<EOF
usage: $0 [--rtl DIR] [--netlist FILE]... [--build DIR] [--cycles N]

Without --netlist the RTL in DIR (default rtl/) is simulated. With --netlist the
given netlists are simulated instead (the top and, for a hierarchical netlist,
the lane), with the ASAP7 cell models read from $cell_dir.
EOF
}

fail() {
    echo "xcheck: $*"
    echo "XCHECK FAIL"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl_dir=$2; shift 2 ;;
        --netlist) netlists+=("$2"); shift 2 ;;
        --build) build_dir=$2; shift 2 ;;
        --cycles) cycles=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage; fail "unknown option $1" ;;
    esac
done

# Check the tools and models
for tool in iverilog vvp timeout python3; do
    command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[ -f "$sram_model" ] || fail "missing SRAM model $sram_model"

if [ ${#netlists[@]} -gt 0 ]; then
    mode=netlist
else
    mode=rtl
fi
build_dir=${build_dir:-$repo/build/xcheck/$mode}
mkdir -p "$build_dir" || fail "cannot create $build_dir"

# Collect the sources
sources=("$here/xcheck_tb.sv")
if [ "$mode" = netlist ]; then
    for netlist in "${netlists[@]}"; do
        [ -f "$netlist" ] || fail "missing netlist $netlist"
    done

    # Read the cell models in place. dff.v is left out because it redefines the SEQ flops.
    cell_files=()
    for cells in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                 asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                 asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v; do
        [ -f "$cell_dir/$cells" ] || fail "missing cell model $cell_dir/$cells"
        cell_files+=("$cell_dir/$cells")
    done

    rm -f "$build_dir/netlist_files.txt"
    python3 "$here/prepare_netlist.py" --cells "${cell_files[@]}" --netlist "${netlists[@]}" \
        --out "$build_dir" || fail "cannot prepare the netlists"
    mapfile -t netlist_files < "$build_dir/netlist_files.txt"
    sources+=("${netlist_files[@]}" "${cell_files[@]}")
else
    [ -d "$rtl_dir" ] || fail "missing RTL folder $rtl_dir"
    shopt -s nullglob
    rtl_files=("$rtl_dir"/*.sv)
    shopt -u nullglob
    [ ${#rtl_files[@]} -gt 0 ] || fail "no RTL in $rtl_dir"
    sources+=("${rtl_files[@]}" "$here/ICGx1_ASAP7_75t_R.sv")
fi
sources+=("$sram_model")
echo "xcheck: $mode, ${#sources[@]} source files, build in $build_dir"

# Build the simulation
echo "xcheck: compiling with $(iverilog -V 2>&1 | head -n 1)"
rm -f "$build_dir/xcheck.vvp" "$build_dir/run.log"
timeout 1800 iverilog -g2012 -o "$build_dir/xcheck.vvp" -s xcheck_tb "${sources[@]}" \
    > "$build_dir/build.log" 2>&1
build_status=$?
grep -v -e "sorry: constant selects in always_\* processes" -e "sorry: ifnone with an edge-sensitive path" \
    "$build_dir/build.log" | tail -n 40
[ $build_status -eq 0 ] && [ -f "$build_dir/xcheck.vvp" ] \
    || fail "build failed with code $build_status, see $build_dir/build.log"

# Run it
echo "xcheck: simulating"
timeout 1800 vvp -n "$build_dir/xcheck.vvp" +cycles="$cycles" 2>&1 | tee "$build_dir/run.log"
run_status=${PIPESTATUS[0]}
[ "$run_status" -eq 0 ] || fail "simulation ended with code $run_status"

# Judge the summary line
summary=$(grep "^xcheck: done," "$build_dir/run.log")
[ -n "$summary" ] || fail "simulation ended without a summary"
samples=$(echo "$summary" | sed -n 's/.* \([0-9]*\) samples.*/\1/p')
unknowns=$(echo "$summary" | sed -n 's/.* \([0-9]*\) unknown.*/\1/p')
[ -n "$samples" ] && [ "$samples" -gt 0 ] || fail "no output was sampled"
[ "$unknowns" = 0 ] || fail "$unknowns unknown samples on control outputs"
echo "XCHECK PASS"
