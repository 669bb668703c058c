#!/bin/sh
# The views check must fail, and say why, on a LEF abstract that obstructs M5 over the whole block, signal pins
# included, and the LVTN implant, as release 1.1's abstract did.
# The other views are those that scripts/check_views.tcl reads by default or from LIBERTY_SS, LIBERTY_TT, LIBERTY_FF and NETLIST.
set -eu
lef=${1:-build/handoff/kolwezi_dpd.lef}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed -e '/^  OBS$/a\
    LAYER LVTN ;\
      RECT  0 0 261.36 130.68 ;\
    LAYER M5 ;\
      RECT  0 0 261.36 130.68 ;' "$lef" > "$work/covered.lef"
if cmp -s "$lef" "$work/covered.lef"; then
    echo "FAIL: $lef has no obstruction section to add to"
    exit 1
fi

status=0
LEF=$work/covered.lef openroad -no_init -exit scripts/check_views.tcl > "$work/check.log" 2>&1 || status=$?
grep -E "^(MISS|FAIL|PASS|ERROR)" "$work/check.log" || true
if [ "$status" -ne 1 ] || [ "$(grep -c '^MISS' "$work/check.log")" -ne 2 ] \
        || ! grep -q "^MISS  LEF obstructs layers that are no routing layers (LVTN)$" "$work/check.log" \
        || ! grep -q "^MISS  LEF: 232 signal pins under an obstruction of their layer" "$work/check.log"; then
    echo "FAIL: the check gave exit status $status on the covered pins, not the two obstruction misses"
    exit 1
fi
echo "PASS: the obstruction over the pins was caught"
