#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus: no control output is X after each reset.
# Usage, from the project's root: scripts/sim_reset_x.sh [RTL_DIR]   (default rtl)
set -uo pipefail

rtl_dir=${1:-rtl}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# sources: the design's files from design.json, read from RTL_DIR
if ! files=$(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"); then
    echo "ERROR cannot read the file list of design.json"
    exit 2
fi
sources=()
for file in $files; do
    source=$rtl_dir/${file#rtl/}
    if [ ! -r "$source" ]; then
        echo "ERROR cannot read $source"
        exit 2
    fi
    sources+=("$source")
done

# The SRAM macros and the clock gate cell come from the simulation models.
if ! iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb tests/reset_x/reset_x_tb.sv "${sources[@]}" tb/models/*.sv \
    > "$work/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$work/compile.log"
    echo "ERROR the testbench does not compile"
    exit 2
fi

# rst_n alone then hresetn, hresetn alone then rst_n, and both together
failed=0
for order in core_first ahb_first both; do
    vvp -n "$work/reset_x.vvp" +order=$order > "$work/$order.log" 2>&1
    result=$(grep "^RESET_X " "$work/$order.log" | tail -1)
    if [[ $result == "RESET_X PASS"* ]]; then
        echo "$result"
    else
        grep -v "^RESET_X " "$work/$order.log" | grep -v "\$finish called"
        echo "${result:-RESET_X FAIL $order: the simulation ended without a verdict}"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
