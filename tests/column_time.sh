#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
test=${2:-planes_one_lane}

fail() {
    echo "COLUMN TIME FAIL $*"
    exit 1
}

# TOOLS AND FILES
for tool in verilator python3 timeout make; do
    command -v $tool >/dev/null || fail "no $tool"
done
[ -d "$root/tests/cases/$test" ] || fail "no case folder tests/cases/$test"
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
# The testbench reads its case from tests/cases, so it runs from the root.
cd "$root"
(timeout 120 "$work/obj/bench" "+test=$test" +column_time_report +period_ns=0.943 > "$work/run.log" 2>&1) 2> /dev/null
status=$?
grep -E '^(COLUMN |BENCH )' "$work/run.log"
[ $status -eq 124 ] && fail "run time-out after 120 s"
[ $status -eq 0 ] || fail "run exit $status"

# RESULT
# Every beat must also be right, or the column times mean nothing.
grep -qx 'BENCH PASS' "$work/run.log" || fail "the testbench did not pass"
verdict=$(grep -m 1 -E '^COLUMN TIME (PASS|FAIL) ' "$work/run.log")
[ -n "$verdict" ] || fail "no verdict from the monitor"
case "$verdict" in
    "COLUMN TIME PASS "*) ;;
    *) exit 1 ;;
esac
