#!/bin/sh
# The hand-off SDC check must fail, and say why, on a hand-off SDC whose input delays of tx_in_tdata are left out.
set -eu
sdc=${1:-build/handoff/kolwezi_dpd_func_ss.sdc}
netlist=${2:-build/handoff/kolwezi_dpd.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed -e '/^set_input_delay .*tx_in_tdata\[/d' "$sdc" > "$work/kolwezi_dpd_func_ss.sdc"
if cmp -s "$sdc" "$work/kolwezi_dpd_func_ss.sdc"; then
    echo "FAIL: $sdc has no input delays of tx_in_tdata to leave out"
    exit 1
fi

status=0
SDC=$work/kolwezi_dpd_func_ss.sdc NETLIST=$netlist sta -no_init -exit scripts/check_handoff_sdc.tcl > "$work/check.log" 2>&1 || status=$?
grep -E "^(MISS|FAIL|PASS|ERROR)" "$work/check.log" || true
expected="^MISS  32 inputs without a delay start unconstrained paths (tx_in_tdata\["
if [ "$status" -ne 1 ] || [ "$(grep -c '^MISS' "$work/check.log")" -ne 1 ] || ! grep -q "$expected" "$work/check.log"; then
    echo "FAIL: the check gave exit status $status on the dropped input delays, not the single unconstrained-input miss"
    exit 1
fi
echo "PASS: the dropped input delays were caught"
