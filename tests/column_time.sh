#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
shift
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(planes_one_lane)

fail() {
    echo "COLUMN TIME FAIL $*"
    exit 1
}

# TOOLS AND FILES
for tool in verilator python3 timeout make; do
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
sources+=("$root/tests/column_time_monitor.sv" "$root/sim/fakeram7_128x64.sv" "$root/sim/fakeram_256x128.sv"
          "$models_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for file in "${sources[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
done

# OUT keeps the build and the log, otherwise they go with the script.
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

# RUN
# The testbench reads its case from tests/cases, so it runs from the root. Every case runs, and
# the script fails if any of them does.
cd "$root"
failed=()
for test in "${tests[@]}"; do
    log="$work/run_$test.log"
    (timeout 120 "$work/obj/bench" "+test=$test" +column_time_report +period_ns=0.943 > "$log" 2>&1) 2> /dev/null
    status=$?
    grep -E '^(COLUMN |BENCH )' "$log" | sed "s/^/$test: /"
    verdict=$(grep -m 1 -E '^COLUMN TIME (PASS|FAIL) ' "$log")
    if [ $status -eq 124 ]; then
        echo "COLUMN TIME FAIL $test: run time-out after 120 s"
    elif [ $status -ne 0 ]; then
        echo "COLUMN TIME FAIL $test: run exit $status"
    elif ! grep -qx 'BENCH PASS' "$log"; then
        # Every beat must also be right, or the column times mean nothing.
        echo "COLUMN TIME FAIL $test: the testbench did not pass"
    elif [ -z "$verdict" ]; then
        echo "COLUMN TIME FAIL $test: no verdict from the monitor"
    fi
    case "$verdict" in
        "COLUMN TIME PASS "*) [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && continue ;;
    esac
    failed+=("$test")
done

# RESULT
if [ ${#failed[@]} -gt 0 ]; then
    echo "COLUMN TIME FAIL in ${failed[*]}"
    exit 1
fi
echo "COLUMN TIME PASS ${tests[*]}"
