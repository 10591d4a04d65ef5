#!/usr/bin/env bash
# Runs the ECO step (eco.tcl) through ORFS: eco_run.sh LOG TRIES MAKE-COMMAND...
# Detailed routing in an ECO can stop with DRT-1231 on a pin whose net kept its old wires, when a
# new neighbour took its only access point. The pin's net then loses its wires as well, through
# ECO_REROUTE_PINS, and the step runs again, at most TRIES times.
set -uo pipefail
log=$1
tries=$2
shift 2
pins=${ECO_REROUTE_PINS:-}
for try in $(seq 1 "$tries"); do
    echo "eco_run: try $try, extra pins: ${pins:-none}"
    if ECO_REROUTE_PINS="$pins" "$@" > "$log" 2>&1; then
        echo "eco_run: try $try passed"
        exit 0
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then
        echo "eco_run: try $try failed without DRT-1231, see $log" >&2
        tail -n 5 "$log" >&2
        exit 1
    fi
    # A glob pattern: backslashes go, and each bracket and dollar sign matches any one character, so
    # that the name passes through make unchanged.
    pattern=$(printf '%s' "$pin" | tr -d '\\' | tr '[]$' '???')
    echo "eco_run: try $try stopped with DRT-1231 on $pin"
    cp "$log" "$log.try$try"
    pins="$pins $pattern"
done
echo "eco_run: DRT-1231 after $tries tries, see $log" >&2
exit 1
