#!/bin/sh
# The views check must fail, and say why, on a LEF abstract in which tx_out_tdata[0] and tx_out_tdata[16] have swapped names.
# The other views are those that scripts/check_views.tcl reads by default or from LIBERTY_SS, LIBERTY_TT, LIBERTY_FF and NETLIST.
set -eu
lef=${1:-build/handoff/kolwezi_dpd.lef}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed -e 's/tx_out_tdata\[0\]/SWAPPED/g' -e 's/tx_out_tdata\[16\]/tx_out_tdata[0]/g' -e 's/SWAPPED/tx_out_tdata[16]/g' \
    "$lef" > "$work/swapped.lef"
if cmp -s "$lef" "$work/swapped.lef"; then
    echo "FAIL: $lef has no pins tx_out_tdata[0] and tx_out_tdata[16] to swap"
    exit 1
fi

status=0
LEF=$work/swapped.lef openroad -no_init -exit scripts/check_views.tcl > "$work/check.log" 2>&1 || status=$?
grep -E "^(MISS|FAIL|PASS|ERROR)" "$work/check.log" || true
expected="^MISS  LEF pin order differs from the plan at 2 positions, first at position [0-9]*: tx_out_tdata\[16\] where tx_out_tdata\[0\] is planned$"
if [ "$status" -ne 1 ] || [ "$(grep -c '^MISS' "$work/check.log")" -ne 1 ] || ! grep -q "$expected" "$work/check.log"; then
    echo "FAIL: the check gave exit status $status on the swapped pins, not the single pin-order miss"
    exit 1
fi
echo "PASS: the swapped pins were caught"
