#!/bin/sh
# The trial top's count must fail, and say why, on its routed database with the wire of clk removed.
set -eu
routed=${1:-build/trial_top/trial_top.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

ROUTED=$routed NET=clk OPEN=$work/open.odb openroad -no_init -exit tests/cases/cut_wire.tcl > "$work/cut.log" 2>&1 || {
    cat "$work/cut.log"
    echo "FAIL: could not make the bad database"
    exit 1
}

status=0
ROUTED=$work/open.odb OUT=$work openroad -no_init -exit tests/trial_top/trial_top.tcl > "$work/trial.log" 2>&1 || status=$?
grep -E "^(trial|MISS|FAIL|PASS|ERROR)" "$work/trial.log" || true
if [ "$status" -ne 1 ] || [ "$(grep -c '^MISS' "$work/trial.log")" -ne 1 ] \
        || ! grep -q "^MISS  1 nets not connected (clk)$" "$work/trial.log"; then
    echo "FAIL: the trial gave exit status $status on the removed wire, not the single open-net miss"
    exit 1
fi
echo "PASS: the removed wire was caught"
