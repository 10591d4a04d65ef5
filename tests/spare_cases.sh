#!/usr/bin/env bash
# The spare check passes a small lane with two clusters as inserted, and fails it with a spare input
# on a signal, a spare resized, a spare moved, a DEF line it cannot read and a missing DEF.
set -uo pipefail
cd "$(dirname "$0")/.."
check=scripts/check_spares
cases=tests/cases
status=0
expect() {
    local want=$1 netlist=$2 def=$3 must=$4
    local output
    output=$("$check" kano_lane "$cases/spares_record.txt" "$cases/$netlist" "$cases/$def" 2>&1)
    local code=$?
    local last
    last=$(tail -n 1 <<< "$output")
    local got=pass
    [ $code -eq 0 ] || got=fail
    echo "$got (want $want): $netlist $def: $last"
    if [ "$got" != "$want" ] || ! grep -qF -- "$must" <<< "$output"; then
        echo "  wanted $want with '$must'"
        status=1
    fi
}
expect pass spares_good.v spares_good.def "placed as inserted, every input tied, every output open PASS"
expect fail spares_untied.v spares_good.def "spare_0_0_nand2_0/B is on in_valid"
expect fail spares_good.v spares_resized.def "spare_0_0_nand2_0 is a NAND2x2_ASAP7_75t_R in the DEF"
expect fail spares_good.v spares_moved.def "spare_0_1_buf_0 stands at (45.900, 15.120) um"
expect fail spares_good.v spares_unparsed.def "spares_unparsed.def:16: cannot read the place of spare_0_1_buf_0"
expect fail spares_good.v no_such_file.def "cannot read the DEF"
exit $status
