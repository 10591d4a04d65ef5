#!/usr/bin/env bash
set -uo pipefail

fail() {
    echo "REFILL COPIES FAIL $*"
    exit 1
}

[ $# -eq 1 ] || fail "usage: refill_copies.sh NETLIST"
netlist=$1
[ -f "$netlist" ] && [ -r "$netlist" ] || fail "cannot read $netlist"
grep -qE '^[[:space:]]*module[[:space:]]' "$netlist" || fail "no module in $netlist"

# INSTANCES
# A flat netlist names each bit's flip-flop after its register, for example
# \u_count_decoder.refill_offset[12]$_DFF_P_. Any other cell under such a name is an error,
# because the count would then miss a copy that synthesis rebuilt from gates.
pattern='^[[:space:]]*[A-Za-z0-9_]+[[:space:]]+\\u_count_decoder\.refill_(offset|enable)\['
instances=$(grep -E "$pattern" "$netlist" | awk '{ print $1, $2 }')

errors=0
declare -A bits=([offset]="" [enable]="")
declare -A width=([offset]=56 [enable]=8)
while read -r cell name; do
    [ -n "$cell" ] || continue
    register=$(echo "$name" | sed -nE 's/^\\u_count_decoder\.refill_(offset|enable)\[([0-9]+)\].*/\1/p')
    index=$(echo "$name" | sed -nE 's/^\\u_count_decoder\.refill_(offset|enable)\[([0-9]+)\].*/\2/p')
    if [ -z "$register" ] || [ -z "$index" ]; then
        echo "unparsed instance: $cell $name"
        errors=$((errors + 1))
    elif ! [[ $cell =~ ^(DFF|SDF|ASYNC_DFF) ]]; then
        echo "not a flip-flop: $cell $name"
        errors=$((errors + 1))
    elif [ "$index" -ge "${width[$register]}" ]; then
        echo "bit out of range: $cell $name"
        errors=$((errors + 1))
    else
        bits[$register]+="$index "
    fi
done <<< "$instances"

# COUNTS
# The flip-flops and the distinct bits must both match, so that a bit held twice cannot stand in for a lost one.
offset_count=$(echo "${bits[offset]}" | tr ' ' '\n' | grep -c . )
offset_distinct=$(echo "${bits[offset]}" | tr ' ' '\n' | grep . | sort -un | wc -l)
enable_count=$(echo "${bits[enable]}" | tr ' ' '\n' | grep -c . )
enable_distinct=$(echo "${bits[enable]}" | tr ' ' '\n' | grep . | sort -un | wc -l)

result="refill_offset $offset_count flip-flops for $offset_distinct of 56 bits, refill_enable $enable_count for $enable_distinct of 8, in $netlist"
if [ $errors -ne 0 ]; then
    fail "$errors instances not counted, $result"
fi
if [ "$offset_count" -ne 56 ] || [ "$offset_distinct" -ne 56 ] \
    || [ "$enable_count" -ne 8 ] || [ "$enable_distinct" -ne 8 ]; then
    fail "$result"
fi
echo "REFILL COPIES PASS $result"
