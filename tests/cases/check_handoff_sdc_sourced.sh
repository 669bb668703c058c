#!/bin/sh
# The hand-off SDC check must fail, and say why, on an SDC that still sources sign-off's sdc.tcl, as constraints/func.sdc does.
set -eu
netlist=${1:-build/handoff/kolwezi_dpd.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cp constraints/func.sdc "$work/kolwezi_dpd_func_ss.sdc"
status=0
SDC=$work/kolwezi_dpd_func_ss.sdc NETLIST=$netlist sta -no_init -exit scripts/check_handoff_sdc.tcl > "$work/check.log" 2>&1 || status=$?
grep -E "^(MISS|FAIL|PASS|ERROR)" "$work/check.log" || true
expected="^MISS  reading stopped: .*source /opt/signoff/sdc.tcl would read another file"
if [ "$status" -ne 1 ] || [ "$(grep -c '^MISS' "$work/check.log")" -ne 1 ] || ! grep -q "$expected" "$work/check.log"; then
    echo "FAIL: the check gave exit status $status on an SDC that sources sdc.tcl, not the single reading miss"
    exit 1
fi
echo "PASS: the SDC that sources sdc.tcl was caught"
