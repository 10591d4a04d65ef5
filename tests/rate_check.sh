#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
bar=22.65
tests=(order_planes15 order_planes12 order_planes10)

fail() {
    echo "RATE CHECK FAIL $*"
    exit 1
}

# TOOLS AND FILES
for tool in verilator python3 timeout make awk; do
    command -v $tool >/dev/null || fail "no $tool"
done
for test in "${tests[@]}"; do
    [ -d "$root/tests/cases/$test" ] || fail "no case folder tests/cases/$test"
done
models_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
listed=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$root/designs/kano_ed.json") ||
    fail "cannot read designs/kano_ed.json"
sources=()
while read -r file; do
    case "$file" in
        rtl/*) sources+=("$rtl/${file#rtl/}") ;;
        *) sources+=("$root/$file") ;;
    esac
done <<< "$listed"
sources+=("$root/sim/fakeram7_128x64.sv" "$root/sim/fakeram_256x128.sv"
          "$models_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for file in "${sources[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
done

# OUT keeps the build and the logs, otherwise they go with the script.
if [ -n "${OUT:-}" ]; then
    work=$OUT
    rm -rf "$work"
    mkdir -p "$work"
else
    work=$(mktemp -d)
    trap 'rm -rf "$work"' EXIT
fi

# BUILD
timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j "${JOBS:-4}" --top-module kano_ed_tb --Mdir "$work/obj" -o bench "${sources[@]}" > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "build time-out after 900 s"
[ $status -eq 0 ] || fail "build error in $rtl: $(grep -m 1 '%Error' "$work/build.log")"

# RUNS
# The testbench reads its case from tests/cases, so it runs from the root.
cd "$root"
result=0
for test in "${tests[@]}"; do
    log=$work/$test.log
    (timeout 120 "$work/obj/bench" "+test=$test" +period_ns=0.943 > "$log" 2>&1) 2> /dev/null
    status=$?
    figure=$(sed -nE 's/^FIGURE coefficients_per_cycle ([0-9.]+)$/\1/p' "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
        echo "$test: time-out after 120 s"
        result=1
    elif ! grep -qx 'BENCH PASS' "$log"; then
        echo "$test: $(grep -m 1 '^BENCH FAIL' "$log" || echo "no verdict, exit $status")"
        result=1
    elif [ -z "$figure" ]; then
        echo "$test: no coefficients_per_cycle figure"
        result=1
    elif awk -v figure="$figure" -v bar="$bar" 'BEGIN { exit !(figure < bar) }'; then
        echo "$test: $figure coefficients per cycle, below $bar"
        result=1
    else
        echo "$test: $figure coefficients per cycle"
    fi
done

if [ $result -eq 0 ]; then
    echo "RATE CHECK PASS"
else
    echo "RATE CHECK FAIL"
fi
exit $result
