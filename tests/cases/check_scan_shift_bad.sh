#!/bin/sh
# The scan shift simulation must fail on a missing netlist, and on chain 2 when one of its flops is left out.
# Usage: tests/cases/check_scan_shift_bad.sh [STITCHED_DATABASE] [CHAINS]
set -eu
database=${1:-build/kolwezi_dpd/6_final.odb}
chains=${2:-build/kolwezi_dpd/scan_chains.txt}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

status=0
scripts/sim_scan_shift.sh "$work/missing.odb" "$chains" > "$work/missing.log" 2>&1 || status=$?
cat "$work/missing.log"
if [ "$status" -ne 2 ] || ! grep -q "no stitched netlist" "$work/missing.log"; then
    echo "FAIL: the simulation gave exit status $status on a missing netlist, not 2"
    exit 1
fi

DATABASE=$database BROKEN=$work/broken.odb openroad -no_init -exit tests/cases/skip_scan_flop.tcl > "$work/skip.log" 2>&1 || {
    tail -5 "$work/skip.log"
    echo "FAIL: could not make the bad database from $database"
    exit 1
}
grep "left out" "$work/skip.log"

status=0
scripts/sim_scan_shift.sh "$work/broken.odb" "$chains" > "$work/check.log" 2>&1 || status=$?
cat "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q "SCAN_SHIFT FAIL chain 2:" "$work/check.log" || [ "$(grep -c "SCAN_SHIFT FAIL" "$work/check.log")" -ne 1 ]; then
    echo "FAIL: the simulation gave exit status $status on a short chain 2, not a miss on chain 2 alone"
    exit 1
fi
echo "PASS: the short chain was caught"
