#!/bin/sh
# The clock tree check must fail on a missing database, on a placed database with no tree,
# and on a built tree in which one port register is clocked through ten more buffers.
# Usage: tests/cases/check_clock_tree_bad.sh [PLACED_DATABASE] [TREE_DATABASE]
set -eu
placed=${1:-build/kolwezi_dpd/3_place.odb}
tree=${2:-build/kolwezi_dpd/4_cts.odb}
start=${START:-build/kolwezi_dpd/2_floorplan.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

expect() {
    expected=$1
    pattern=$2
    shift 2
    status=0
    env "$@" openroad -no_init -exit scripts/check_clock_tree.tcl > "$work/check.log" 2>&1 || status=$?
    grep -E "^(MISS|FAIL|PASS|ERROR)" "$work/check.log" || true
    if [ "$status" -ne "$expected" ] || ! grep -q "$pattern" "$work/check.log"; then
        echo "FAIL: the check gave exit status $status, not $expected with '$pattern'"
        exit 1
    fi
}

expect 2 "no readable database in START" START=$work/missing.odb DATABASE=$placed
expect 2 "no built clock tree" START=$start DATABASE=$placed

DATABASE=$tree DELAYED=$work/delayed.odb openroad -no_init -exit tests/cases/delay_port_register.tcl > "$work/delay.log" 2>&1 || {
    tail -5 "$work/delay.log"
    echo "FAIL: could not make the bad database from $tree"
    exit 1
}
expect 1 "MISS.*port register u_output.tx_out_tvalid_reg" START=$start DATABASE=$work/delayed.odb
echo "PASS: the missing tree and the late port register were caught"
