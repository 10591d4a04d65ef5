#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}

fail() {
    echo "SKID STAGE FAIL $*"
    exit 1
}

# TOOLS AND FILES
for tool in verilator make timeout; do
    command -v $tool >/dev/null || fail "no $tool"
done
models_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sources=("$root/tests/skid_stage_tb.sv" "$rtl/top/skid_stage.sv" "$rtl/common/clock_gate.sv"
         "$models_dir"/asap7sc7p5t_SEQ_RVT_TT_*.v)
for file in "${sources[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BUILD
# Lint warnings of the RTL and the cell models are kept in the log and do not stop the build.
timeout 300 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
    --top-module skid_stage_tb -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -E '%Error|error:' "$work/build.log" | head -n 20
    [ $status -eq 124 ] && fail "build time-out after 300 s"
    fail "build error in $rtl"
fi

# RUN
(timeout 60 "$work/obj/Vskid_stage_tb" > "$work/run.log" 2>&1) 2> /dev/null
status=$?
grep -v '^SKID STAGE' "$work/run.log"
verdict=$(grep -m 1 -E '^SKID STAGE (PASS|FAIL) ' "$work/run.log")
[ $status -eq 124 ] && fail "time-out after 60 s"
[ -n "$verdict" ] || fail "no verdict (exit $status)"
echo "$verdict"
case "$verdict" in
    "SKID STAGE PASS "*) [ $status -eq 0 ] || fail "exit $status after a pass" ;;
    *) exit 1 ;;
esac
