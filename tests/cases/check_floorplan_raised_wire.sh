#!/bin/sh
# The floorplan check must fail, and say why, on a routed database with one signal wire on M8.
set -eu
database=${1:-build/kolwezi_dpd/6_final.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

DATABASE=$database RAISED=$work/raised.odb openroad -no_init -exit tests/cases/raise_wire.tcl > "$work/raise.log" 2>&1 || {
    cat "$work/raise.log"
    echo "FAIL: could not make the bad database"
    exit 1
}

status=0
DATABASE=$work/raised.odb openroad -no_init -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1 || status=$?
cat "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q "MISS  1 wires or vias lie above M7" "$work/check.log"; then
    echo "FAIL: the check gave exit status $status on a wire on M8, not a miss for one wire above M7"
    exit 1
fi
echo "PASS: the raised wire was caught"
