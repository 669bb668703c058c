#!/bin/bash
# Predistorter and stream-port unit tests: ./tests/unit/dpd/run.sh [icarus|verilator]
set -u
cd "$(dirname "$0")/../../.."

simulator=${1:-icarus}
work=build/unit_dpd/$simulator
mkdir -p "$work"

dpd_sources="rtl/dpd.sv rtl/dpd_basis.sv rtl/dpd_tap.sv rtl/dpd_coefficients.sv rtl/dpd_multiplier.sv rtl/dpd_basis_multiplier.sv"
failed=0

run() {
    local name=$1 top=$2 taps=$3
    shift 3
    local log=$work/$name.log
    if [ "$simulator" = verilator ]; then
        local parameter=""
        [ -n "$taps" ] && parameter="-GMEMORY_TAPS=$taps"
        verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $parameter \
            --top-module "$top" -Mdir "$work/$name" -o sim "$@" >"$log" 2>&1 &&
            "$work/$name/sim" >>"$log" 2>&1
    else
        local parameter=""
        [ -n "$taps" ] && parameter="-P $top.MEMORY_TAPS=$taps"
        iverilog -g2012 $parameter -s "$top" -o "$work/$name.vvp" "$@" >"$log" 2>&1 &&
            vvp -n "$work/$name.vvp" >>"$log" 2>&1
    fi
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "PASS $name: $(grep -E '^(dpd|stream|pulse)' "$log" | tail -n 1)"
    else
        echo "FAIL $name (see $log)"
        failed=1
    fi
}

run dpd_m2 tb_dpd 2 $dpd_sources tests/unit/dpd/tb_dpd.sv
run dpd_m3 tb_dpd 3 $dpd_sources tests/unit/dpd/tb_dpd.sv
run dpd_m4 tb_dpd 4 $dpd_sources tests/unit/dpd/tb_dpd.sv
run stream tb_stream "" rtl/input_stage.sv rtl/output_stage.sv tests/unit/dpd/tb_stream.sv
run pulse tb_pulse "" rtl/pulse_store.sv tests/unit/dpd/tb_pulse.sv

exit $failed
