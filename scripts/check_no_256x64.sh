#!/bin/sh
set -u

if [ $# -eq 0 ]; then
    echo "check_no_256x64: no netlist given" >&2
    exit 2
fi

instance='^[[:space:]]*\\?fakeram_256x64[[:space:]]*(#|\\|[A-Za-z_])'
component='^[[:space:]]*-[[:space:]]+[^[:space:]]+[[:space:]]+fakeram_256x64([[:space:]]|$)'

status=0
for netlist in "$@"; do
    if [ ! -f "$netlist" ] || [ ! -r "$netlist" ]; then
        echo "check_no_256x64: cannot read $netlist" >&2
        status=1
        continue
    fi

    # A Verilog instance starts with the cell name, and a DEF component gives it after the instance name.
    hits=$(grep -nE "$instance|$component" "$netlist")
    if [ -n "$hits" ]; then
        echo "check_no_256x64: fakeram_256x64 instance in $netlist" >&2
        echo "$hits" >&2
        status=1
    else
        echo "check_no_256x64: $netlist clean"
    fi
done

exit $status
