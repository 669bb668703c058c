#!/bin/sh
# The floorplan check must fail, and say why, on a placed database whose clk pin is moved east.
set -eu
database=${1:-build/kolwezi_dpd/3_place.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

DATABASE=$database MOVED=$work/moved.odb openroad -no_init -exit tests/cases/move_pin.tcl > "$work/move.log" 2>&1 || {
    cat "$work/move.log"
    echo "FAIL: could not make the bad database"
    exit 1
}

status=0
DATABASE=$work/moved.odb openroad -no_init -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1 || status=$?
cat "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q "MISS  pin order" "$work/check.log"; then
    echo "FAIL: the check gave exit status $status on a moved pin, not a pin-order miss"
    exit 1
fi
echo "PASS: the moved pin was caught"
