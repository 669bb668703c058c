#!/bin/sh
# The u_dpd unit bench must fail on RTL whose clip flag tests the upper end one step low.
set -eu
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sources="dpd.sv dpd_basis.sv dpd_tap.sv dpd_coefficients.sv dpd_multiplier.sv dpd_basis_multiplier.sv"
for file in $sources; do
    cp "rtl/$file" "$work/"
done
sed -i "s/assign clipped = rounded > 22'sd32767/assign clipped = rounded > 22'sd32766/" "$work/dpd.sv"
if cmp -s rtl/dpd.sv "$work/dpd.sv"; then
    echo "FAIL: could not move the clip threshold"
    exit 1
fi

iverilog -g2012 -P tb_dpd.MEMORY_TAPS=2 -s tb_dpd -o "$work/tb.vvp" $(for file in $sources; do echo "$work/$file"; done) \
    tests/unit/dpd/tb_dpd.sv > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo "FAIL: the bench did not build"; exit 1; }
vvp -n "$work/tb.vvp" > "$work/run.log" 2>&1 || true
grep -E "^(cycle|dpd|BENCH)" "$work/run.log" | head -5
if ! grep -q "^BENCH FAIL" "$work/run.log" || ! grep -q "out_clipped" "$work/run.log"; then
    echo "FAIL: the bench did not catch the moved clip threshold"
    exit 1
fi
echo "PASS: the moved clip threshold was caught"
