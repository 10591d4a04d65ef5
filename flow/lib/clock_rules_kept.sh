#!/usr/bin/env bash
# Fails when a wire of a clock net that carried its rule before the ECO is written without it:
# clock_rules_kept.sh BASE_DEF ECO_DEF
set -uo pipefail
base=${1:-}
eco=${2:-}
for def in "$base" "$eco"; do
    if [ -z "$def" ] || [ ! -f "$def" ]; then
        echo "clock_rules_kept: no DEF ${def:-given}" >&2
        exit 1
    fi
done

# A wire is one routing statement of a net (ROUTED or NEW) without its TAPER or TAPERRULE mark, so
# that the same wire matches in both files. The ECO renames a net that has an instance's name to
# NAME_net.
awk '
function wire(line) {
    sub(/^[[:space:]]*(\+ ROUTED|NEW)[[:space:]]+/, "", line)
    sub(/[[:space:]]*;[[:space:]]*$/, "", line)
    gsub(/ TAPERRULE [^ ]+/, "", line)
    gsub(/ TAPER/, "", line)
    gsub(/[[:space:]]+/, " ", line)
    return line
}
FNR == 1 { file++ ; in_nets = 0 ; nets_seen[file] = 0 }
/^NETS / { in_nets = 1 ; nets_seen[file] = 1 ; next }
/^END NETS/ { in_nets = 0 ; next }
!in_nets { next }
/^    - / {
    net = $2
    ruled = 0
    plain = net
    if (file == 2 && !(net in base_nets) && sub(/_net$/, "", plain) && (plain in base_nets)) { net = plain }
}
/\+ NONDEFAULTRULE / {
    ruled = 1
    if (file == 1) { base_nets[net] = 1 } else { eco_nets[net] = 1 }
}
ruled && /^[[:space:]]*(\+ ROUTED|NEW) / {
    key = net SUBSEP wire($0)
    marked = ($0 !~ / TAPER/)
    if (file == 1) {
        if (marked) { base_marked[key] = 1 ; total++ }
    } else if (key in base_marked) {
        if (marked) { kept++ } else { lost++ ; if (lost <= 5) print "clock_rules_kept: lost the rule: " net " " wire($0) > "/dev/stderr" }
        seen[key] = 1
    }
}
END {
    if (!nets_seen[1] || !nets_seen[2]) { print "clock_rules_kept: a DEF without a NETS section" > "/dev/stderr" ; exit 1 }
    if (total == 0) { print "clock_rules_kept: no wire of the first DEF carries a rule" > "/dev/stderr" ; exit 1 }
    for (name in base_nets) {
        if (!(name in eco_nets)) { print "clock_rules_kept: clock net " name " has no rule in the second DEF" > "/dev/stderr" ; exit 1 }
    }
    gone = total - kept - lost
    printf "clock_rules_kept: %d of %d ruled clock wires keep their rule, %d lost it, %d no longer exist\n", kept, total, lost, gone
    if (lost > 0) { exit 1 }
}
' "$base" "$eco"
