#!/usr/bin/env bash
# Rebuilds both levels from their sources to GDS and signs them off, lane first.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-8}
out=build/release
mkdir -p "$out"
rm -f "$out"/*.result

# STEP RUNNER
# Every step runs even when an earlier one misses, so that one pass shows every open item. A layout
# step that fails stops the steps that need its result.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "pass $name $((SECONDS - start)) s" | tee "$out/$name.result"
        return 0
    fi
    echo "FAIL $name $((SECONDS - start)) s" | tee "$out/$name.result"
    tail -n 5 "$out/$name.log"
    return 1
}

# LANE
# The lane's sign-off runs beside the top's layout, which needs only the lane's views, on half the
# threads. The top's sign-off waits for it, because its levels check reads the lane's verdict.
if step lane_layout make NUM_CORES="$threads" lane-eco && step lane_views make NUM_CORES="$threads" lane-views; then
    step lane_signoff signoff run signoff/kano_lane.toml -j $((threads / 2)) &
    lane_signoff=$!

    # TOP
    if step top_layout make NUM_CORES="$threads" top-eco; then
        wait $lane_signoff
        step top_signoff signoff run signoff/kano_ed.toml -j "$threads"

        # VIEWS
        # The views check compares each level's views with its sign-off run.
        step views make NUM_CORES="$threads" views && step views_check make views-check
    fi
    wait
fi

# OWN CHECKS
step own_checks make NUM_CORES="$threads" own-checks
step floorplan_lane make NUM_CORES="$threads" lane-check-floorplan LANE_CHECK_DB=build/kano_lane/final.odb
step floorplan_top make NUM_CORES="$threads" top-check-floorplan TOP_CHECK_DB=build/kano_ed/final.odb
step no_256x64 scripts/check_no_256x64.sh build/kano_lane/synth.v build/kano_ed/synth.v \
    build/signoff/kano_lane/layout/final.v build/signoff/kano_ed/layout/final.v

# Each step leaves a result. A step that an earlier failure stopped leaves none, and that failure is named.
failed=$(grep -l '^FAIL' "$out"/*.result 2>/dev/null | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')
echo "steps failed: ${failed:-none}"
[ -z "$failed" ]
