#!/bin/sh
# The bypass run must fail on RTL in which a CLIP_COUNT write drops the sample counted in its
# own cycle, and on RTL in which a STATUS clear beats output_clipped set in the same cycle.
set -eu
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

bad_run() {
    name=$1
    expression=$2
    caught=$3
    mkdir -p "$work/$name"
    cp rtl/*.sv "$work/$name/"
    sed -i "$expression" "$work/$name/control_regs.sv"
    if cmp -s rtl/control_regs.sv "$work/$name/control_regs.sv"; then
        echo "FAIL: $name: the change did not apply"
        exit 1
    fi
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -O1 \
        --x-initial unique --x-assign unique -j "${BENCH_JOBS:-4}" \
        --top-module kolwezi_dpd_tb -o bench --Mdir "$work/$name/obj" \
        tb/kolwezi_dpd_tb.sv "$work/$name"/*.sv tb/models/*.sv > "$work/$name/build.log" 2>&1 || {
        grep -E "^%Error" "$work/$name/build.log" | head -5
        echo "FAIL: $name: the bench did not build"
        exit 1
    }
    "$work/$name/obj/bench" +test=bypass +period_ns=1.0 > "$work/$name/run.log" 2>&1 || true
    grep -E "^(ERROR|BENCH)" "$work/$name/run.log" | head -4
    if ! grep -q "^BENCH FAIL" "$work/$name/run.log" || ! grep -q "$caught" "$work/$name/run.log"; then
        echo "FAIL: $name was not caught"
        exit 1
    fi
    rm -rf "$work/$name/obj"
}

bad_run clear_wins "s/clip_count <= {15'd0, output_clipped};/clip_count <= 16'd0;/" \
    "write to 030 0 cycles from the counted sample"
bad_run status_clear_wins "s/sticky <= (sticky \& ~write_data_q\[14:8\]) | sticky_set;/sticky <= (sticky | sticky_set) \& ~write_data_q[14:8];/" \
    "write to 010 0 cycles from the counted sample"
echo "PASS: both same-cycle rules were caught"
