#!/bin/sh
# The peaks run must fail on RTL with mutant 1, 10 or 17 of sign-off's seed-7 draw, each on its
# own instance only, and with the error that the test is meant to give.
# Usage, from the project's root: tests/cases/peaks_mutants_bad.sh
set -eu
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# mutant NUMBER FILE INSTANCE SED_EXPRESSION EXPECTED_ERROR
mutant() {
    copy=$work/$1
    mkdir -p "$copy/tests"
    cp -r rtl tb "$copy/"
    cp -r tests/cases "$copy/tests/"

    # The mutated line reads mutant_on, which is 1 in the named instance alone, because
    # the other stage's copy of the module must behave as before.
    sed -i -e "0,/^);\$/s//);\n    logic mutant_on;\n    initial mutant_on = \$sformatf(\"%m\") == \"kolwezi_dpd_tb.dut.$3\";/" \
        -e "$4" "$copy/rtl/$2"
    if [ "$(diff "rtl/$2" "$copy/rtl/$2" | grep -c '^[<>]')" -ne 4 ]; then
        echo "ERROR mutant $1 did not apply to rtl/$2"
        exit 2
    fi

    (cd "$copy" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -O1 \
        --x-initial unique --x-assign unique -j 3 \
        --top-module kolwezi_dpd_tb -o kolwezi_dpd_tb --Mdir obj \
        tb/kolwezi_dpd_tb.sv rtl/*.sv tb/models/*.sv > build.log 2>&1) || {
        grep -E "^%Error" "$copy/build.log" | head -20
        echo "ERROR mutant $1: the bench did not build"
        exit 2
    }
    (cd "$copy" && obj/kolwezi_dpd_tb +test=peaks +period_ns=1.0 > peaks.log 2>&1) || true
    grep -E "^ERROR|^BENCH" "$copy/peaks.log" | head -3
    if grep -q "^BENCH PASS" "$copy/peaks.log" || ! grep -q "^BENCH FAIL" "$copy/peaks.log" \
        || ! grep -Eq "$5" "$copy/peaks.log"; then
        echo "FAIL: mutant $1 ($3, rtl/$2) was not caught as expected"
        failed=1
    else
        echo "PASS: mutant $1 ($3, rtl/$2) was caught"
    fi
}

failed=0
mutant 1 cfr_peak_detector.sv u_cfr1.u_detector \
    "s/^        power <= 32'(square_i) + 32'(square_q);\$/        power <= 32'(mutant_on ? (square_i | 31'h80) : square_i) + 32'(square_q);/" \
    "read [0-9a-f]+ from 148, expected"
mutant 10 cfr_peak_scaler.sv u_cfr0.u_scaler \
    "s/^            if (power\[2\*pair +: 2\] != 2'b00) begin\$/            if ((mutant_on ? power \& ~32'h200 : power) >> (2*pair) \& 32'h3) begin/" \
    "tx_out_tdata [0-9a-f]+ for input slot"
mutant 17 cfr_registers.sv u_cfr0.u_registers \
    "s/write_enable && bus_address == PEAK_COUNT_WORD/write_enable \&\& (mutant_on ? {1'b0, bus_address[2:0]} : bus_address) == PEAK_COUNT_WORD/" \
    "after writes to unlisted addresses read [0-9]+: read 00000000 from 108"
exit $failed
