#!/usr/bin/env bash
# Build the top-level testbench on the RTL with Verilator and run every run (or those named)
set -euo pipefail
cd "$(dirname "$0")/.."

runs=(workload reset_core reset_ahb reset_both registers windows phase peaks bypass converge conflicts update)
if [ $# -gt 0 ]; then
    runs=("$@")
fi

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -O1 \
    --x-initial unique --x-assign unique -j 4 \
    --top-module kolwezi_dpd_tb -o kolwezi_dpd_tb --Mdir "$build/obj" \
    tb/kolwezi_dpd_tb.sv rtl/*.sv tb/models/*.sv > "$build/build.log" 2>&1 || {
    grep -E "^%Error" "$build/build.log" | head -20
    echo "bench build failed, see $build/build.log"
    exit 1
}

failed=0
for run in "${runs[@]}"; do
    log="$build/$run.log"
    "$build/obj/kolwezi_dpd_tb" "+test=$run" +period_ns=1.0 > "$log" 2>&1 || true
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
    cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
    printf '%-12s %-10s %6s s  %s\n' "$run" "${verdict:-no verdict}" "${cpu:-?}" "$log"
    grep -E "^FIGURE " "$log" || true
    if [ "$verdict" != "BENCH PASS" ]; then
        failed=1
        grep -E "^ERROR" "$log" | head -5 || true
    fi
done
exit $failed
