#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# STEP RUNNER
run_step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "pass $name $((SECONDS - start)) s" > "$out/$name.result"
    else
        echo "FAIL $name $((SECONDS - start)) s" > "$out/$name.result"
    fi
}

signoff_step() {
    local log=$1
    shift
    signoff "$@" > "$log" 2>&1
    local code=$?
    cat "$log"
    [ $code -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' || return 1
}

# PLATFORM
# Both flows read the same platform copy, so it is made before they start.
run_step platform make platform

# FUNCTION
run_step lock signoff lock &
run_step model python3 -m model.selftest &
run_step ingress_reset scripts/ingress_reset_sim &
run_step known_miss_oversize scripts/known_miss_bench oversize oversize_column &
run_step route_clean tests/route_clean_cases.sh &
run_step reset_compare tests/reset_compare_cases.sh &
run_step spare_cases tests/spare_cases.sh &
run_step clock_rules tests/clock_rules_cases.sh &
run_step count_decoder tests/count_decoder_cycles.sh &
run_step skid_stage tests/skid_stage.sh &
run_step bit_reader tests/bit_reader_early.sh &
# The builds of the whole testbench run one after another, to keep the machine's load down.
(
    run_step column_time env JOBS=2 tests/column_time.sh "" planes_one_lane planes_packet_starts \
        grants_eight_groups grants_four_groups grants_count_words grants_random workload geometry \
        grants_header_slack padding_words padding_all_words padding_short_packets padding_geometry padding_four_groups
    run_step rate_planes env JOBS=2 tests/rate_check.sh
) &
run_step function_lane signoff_step "$out/function_lane.signoff" run signoff/kano_lane.toml \
    --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_lane &
run_step function_top signoff_step "$out/function_top.signoff" run signoff/kano_ed.toml \
    --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_top &

# LAYOUT
(
    run_step lane_gpl make lane-gpl
    run_step no_256x64 make check-no-256x64
    run_step refill_copies tests/refill_copies.sh build/kano_lane/synth.v
    run_step floorplan_lane make lane-check-floorplan
    run_step pin_order tests/pin_order_cases.sh build/kano_lane/placed.odb
    run_step early_lane signoff_step "$out/early_lane.signoff" run signoff/kano_lane.toml \
        --early build/kano_lane/placed.odb -j 2 --out build/ci/early_lane
) &
(
    run_step top_synth make top-synth-rtl
    run_step no_256x64_top scripts/check_no_256x64.sh build/kano_ed_rtl/synth.v
    run_step early_top signoff_step "$out/early_top.signoff" run signoff/kano_ed.toml \
        --early build/kano_ed_rtl/synth.v -j 2 --out build/ci/early_top
) &
wait

# SUMMARY
for result in "$out"/*.result; do
    cat "$result"
    if grep -q '^pass' "$result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        name=$(basename "$result" .result)
        echo "---- tail of $name"
        tail -n 30 "$out/$name.log"
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
