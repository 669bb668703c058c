#!/bin/sh
# The floorplan check must fail, and say why, on a placed database whose recorded
# starting cell area puts the starting utilization two points over the target.
set -eu
database=${1:-build/kolwezi_dpd/3_place.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

DATABASE=$database GROWN=$work/grown.odb openroad -no_init -exit tests/cases/grow_start_area.tcl > "$work/grow.log" 2>&1 || {
    cat "$work/grow.log"
    echo "FAIL: could not make the bad database"
    exit 1
}
grep "starting cell area set to" "$work/grow.log"

status=0
DATABASE=$work/grown.odb openroad -no_init -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1 || status=$?
cat "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q "MISS  starting utilization" "$work/check.log"; then
    echo "FAIL: the check gave exit status $status on a starting utilization two points over, not a starting-utilization miss"
    exit 1
fi
echo "PASS: the starting utilization off by two points was caught"
