#!/bin/sh
set -u

if [ $# -eq 0 ]; then
    echo "check_memory_release: no netlist given" >&2
    exit 1
fi

status=0
for netlist in "$@"; do
    if [ ! -s "$netlist" ]; then
        echo "check_memory_release: $netlist is missing or empty" >&2
        status=1
        continue
    fi
    # A cell of any 256x128 shape, at the start of an instantiation
    found=$(grep -nE '^[[:space:]]*\\?[A-Za-z0-9_]*256x128[A-Za-z0-9_]*[[:space:]]' "$netlist" | head -5)
    if [ -n "$found" ]; then
        echo "check_memory_release: $netlist instantiates a 256x128 memory:" >&2
        echo "$found" >&2
        status=1
    else
        macros=$(grep -cE '^[[:space:]]*fakeram[A-Za-z0-9_]*[[:space:]]' "$netlist")
        echo "check_memory_release: $netlist has no 256x128 instance ($macros memory instances)"
    fi
done
exit $status
