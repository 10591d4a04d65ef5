#!/usr/bin/env bash
# The clock rule check passes a DEF whose clock wires keep their rule, or were routed again, and fails
# one where a kept wire lost its rule, one without nets and a missing one.
set -uo pipefail
cd "$(dirname "$0")/.."
check=flow/lib/clock_rules_kept.sh
base=tests/cases/clock_rules_base.def
status=0
expect() {
    local want=$1
    shift
    if "$check" "$@" >/dev/null 2>&1; then got=pass; else got=fail; fi
    echo "$got (want $want): ${*:-no DEF}"
    [ "$got" = "$want" ] || status=1
}
expect pass "$base" "$base"
expect pass "$base" tests/cases/clock_rules_rerouted.def
expect fail "$base" tests/cases/clock_rules_lost.def
expect fail "$base" tests/cases/clock_rules_no_nets.def
expect fail tests/cases/clock_rules_no_nets.def "$base"
expect fail "$base" tests/cases/no_such_file.def
expect fail
exit $status
