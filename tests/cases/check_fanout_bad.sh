#!/bin/sh
# The fanout check must fail on a missing database, and on a predistorter flop that drives 25 more sinks.
set -eu
database=${1:-build/kolwezi_dpd/3_place.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

status=0
DATABASE=$work/missing.odb openroad -no_init -exit scripts/check_fanout.tcl > "$work/missing.log" 2>&1 || status=$?
grep "ERROR" "$work/missing.log" || true
if [ "$status" -ne 2 ]; then
    echo "FAIL: the check gave exit status $status on a missing database, not 2"
    exit 1
fi

DATABASE=$database OVERLOADED=$work/overloaded.odb openroad -no_init -exit tests/cases/overload_flop.tcl > "$work/overload.log" 2>&1 || {
    tail -5 "$work/overload.log"
    echo "FAIL: could not make the bad database"
    exit 1
}

status=0
DATABASE=$work/overloaded.odb openroad -no_init -exit scripts/check_fanout.tcl > "$work/check.log" 2>&1 || status=$?
grep -E "^(MISS|FAIL|PASS|ERROR)" "$work/check.log" || true
if [ "$status" -ne 1 ] || ! grep -q "^MISS  u_dpd\." "$work/check.log"; then
    echo "FAIL: the check gave exit status $status on an overloaded flop, not a fanout miss"
    exit 1
fi
echo "PASS: the overloaded flop was caught"
