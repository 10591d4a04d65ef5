#!/usr/bin/env bash
# The reset check's comparison passes equal beats by phase, and fails the release 1.2 RTL's beats
# against its netlists', a file that stops after two phases, and a missing file.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/reset_beats
status=0
expect() {
    local want=$1 must=$2 rtl=$3 netlist=$4 line
    line=$(scripts/reset_sim compare "$rtl" "$netlist" | tail -n 1)
    echo "$line"
    case $line in
        *"$must"*" $want") ;;
        *) echo "  wanted $want with '$must'"; status=1 ;;
    esac
}
expect PASS "233 313 169 168" $cases/release_1_2_netlists.txt $cases/release_1_2_netlists.txt
expect FAIL "power-up reset 1 on the RTL and 233 on the netlists" $cases/release_1_2_rtl.txt $cases/release_1_2_netlists.txt
expect FAIL "holds 2 of 4 phases" $cases/two_phases.txt $cases/release_1_2_netlists.txt
expect FAIL "cannot read" $cases/release_1_2_rtl.txt $cases/no_such_file.txt
exit $status
