#!/bin/sh
# The reset simulation must fail on RTL whose AHB slave lost the reset of hreadyout, and on RTL it cannot read.
set -eu
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

status=0
scripts/sim_reset_x.sh "$work/missing" > "$work/missing.log" 2>&1 || status=$?
cat "$work/missing.log"
if [ "$status" -ne 2 ]; then
    echo "FAIL: the simulation gave exit status $status on missing RTL, not 2"
    exit 1
fi

cp rtl/*.sv "$work/"
sed -i "0,/^            hreadyout <= 1'b1;/{/^            hreadyout <= 1'b1;/d}" "$work/ahb_slave.sv"
if cmp -s rtl/ahb_slave.sv "$work/ahb_slave.sv"; then
    echo "FAIL: could not remove the reset of hreadyout"
    exit 1
fi

status=0
scripts/sim_reset_x.sh "$work" > "$work/check.log" 2>&1 || status=$?
cat "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q "hreadyout x" "$work/check.log"; then
    echo "FAIL: the simulation gave exit status $status on a lost hreadyout reset, not an X on hreadyout"
    exit 1
fi
echo "PASS: the lost reset was caught"
