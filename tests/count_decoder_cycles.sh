#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}

fail() {
    echo "COUNT DECODER FAIL $*"
    exit 1
}

# TOOLS AND FILES
for tool in verilator make timeout; do
    command -v $tool >/dev/null || fail "no $tool"
done
decoder=$rtl/lane/lane_count_decoder.sv
sources=("$root/tests/count_decoder_tb.sv" "$decoder" "$rtl/lane/lane_word_fetch.sv")
[ -r "$decoder" ] || fail "cannot read $decoder"

# A decoder with a clock gate needs the wrapper and the kit's cell model behind it.
flags=()
if grep -qw clock_gate "$decoder"; then
    models_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    sources+=("$rtl/common/clock_gate.sv" "$models_dir"/asap7sc7p5t_SEQ_RVT_TT_*.v)
    flags+=(-Wno-SPECIFYIGN)
fi
# Decoders from release 1.3 on keep a copy of the refill select for each 16 bits of the window.
if grep -qw refill_offset "$decoder" && grep -qw refill_enable "$decoder"; then
    flags+=(-DREFILL_COPIES)
fi

for file in "${sources[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BUILD
# Lint warnings of the RTL are kept in the log and do not stop the build.
timeout 300 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal "${flags[@]}" \
    --top-module count_decoder_tb -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -E '%Error|error:' "$work/build.log" | head -n 20
    [ $status -eq 124 ] && fail "build time-out after 300 s"
    fail "build error in $rtl"
fi

# RUN
# The arbiter lands a word three cycles after its grant. Four is the budget of the read.
result=0
for delay in 4 3; do
    (timeout 60 "$work/obj/Vcount_decoder_tb" "+land_delay=$delay" > "$work/run.log" 2>&1) 2> /dev/null
    status=$?
    grep -v '^COUNT DECODER' "$work/run.log"
    verdict=$(grep -m 1 -E '^COUNT DECODER (PASS|FAIL) ' "$work/run.log")
    if [ $status -eq 124 ]; then
        echo "COUNT DECODER FAIL time-out after 60 s at land_delay $delay"
        result=1
    elif [ -z "$verdict" ]; then
        echo "COUNT DECODER FAIL no verdict at land_delay $delay (exit $status)"
        result=1
    else
        echo "$verdict"
        case "$verdict" in
            "COUNT DECODER PASS "*) [ $status -eq 0 ] || { echo "COUNT DECODER FAIL exit $status after a pass"; result=1; } ;;
            *) result=1 ;;
        esac
    fi
done
exit $result
