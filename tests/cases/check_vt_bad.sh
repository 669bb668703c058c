#!/bin/sh
# The threshold-voltage check must fail on a missing database, and on one with every RVT cell swapped to SLVT.
set -eu
database=${1:-build/kolwezi_dpd/3_place.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

status=0
DATABASE=$work/missing.odb openroad -no_init -exit scripts/check_vt.tcl > "$work/missing.log" 2>&1 || status=$?
grep "ERROR" "$work/missing.log" || true
if [ "$status" -ne 2 ]; then
    echo "FAIL: the check gave exit status $status on a missing database, not 2"
    exit 1
fi

DATABASE=$database SWAPPED=$work/swapped.odb openroad -no_init -exit tests/cases/swap_to_slvt.tcl > "$work/swap.log" 2>&1 || {
    tail -5 "$work/swap.log"
    echo "FAIL: could not make the bad database"
    exit 1
}
grep "swapped" "$work/swap.log"

status=0
DATABASE=$work/swapped.odb openroad -no_init -exit scripts/check_vt.tcl > "$work/check.log" 2>&1 || status=$?
grep -E "^(SLVT|FAIL|PASS|ERROR)" "$work/check.log" || true
if [ "$status" -ne 1 ] || ! grep -q "^FAIL  SLVT" "$work/check.log"; then
    echo "FAIL: the check gave exit status $status on an all-SLVT database, not an SLVT miss"
    exit 1
fi
echo "PASS: the SLVT excess was caught"
