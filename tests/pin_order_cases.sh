#!/usr/bin/env bash
# The pin order check passes the lane's placed database against its file, and fails it with one pin
# moved by a track, against a file with an unparsed line, and against a missing file.
#   tests/pin_order_cases.sh build/kano_lane/placed.odb
set -uo pipefail
cd "$(dirname "$0")/.."
good=${1:?database of a placed lane}
work=$(mktemp -d)
status=0
GOOD=$good BAD=$work/moved.odb openroad -no_init -no_splash -exit tests/cases/move_lane_pin.tcl > "$work/move.log" 2>&1 \
    || { echo "could not move the pin"; cat "$work/move.log"; exit 1; }
expect() {
    local want=$1 db=$2 pins=$3 must=$4
    LEVEL=kano_lane DB=$db START=$good PIN_ORDER=$pins SETTINGS=flow/kano_lane/config.mk \
        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1
    local line
    line=$(grep -E '^(PASS|FAIL)  pin_order' "$work/check.log")
    if [ -z "$line" ]; then
        echo "no pin_order line (want $want): $db $pins"
        status=1
        return
    fi
    echo "$line"
    case $line in
        "$want"*"$must"*) ;;
        *) echo "  wanted $want with '$must'"; status=1 ;;
    esac
}
expect PASS "$good" constraints/kano_lane.pins "0 differ"
expect FAIL "$work/moved.odb" constraints/kano_lane.pins "in_valid has offset"
expect FAIL "$good" tests/cases/pins_unparsed.pins "line 3 is not a pin"
expect FAIL "$good" tests/cases/no_such_file.pins "cannot read"
rm -rf "$work"
exit $status
