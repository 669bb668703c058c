#!/bin/sh
# The power table must fail on an instance table cut short, and the power script on a missing database.
# Usage: tests/cases/power_table_truncated.sh POWER_FOLDER SIGNOFF_DIR
set -eu
folder=${1:-build/kolwezi_dpd/power_table}
signoff=${2:-build/signoff/kolwezi_dpd}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in registers_quiet.tsv clock_sinks.tsv clock_roots.tsv; do
    ln -s "$(realpath "$folder/$file")" "$work/$file"
done
head -n 100000 "$folder/instances.tsv" > "$work/instances.tsv"
status=0
python3 scripts/power_table.py "$work" "$signoff" signoff/kolwezi_dpd.limits.toml "$work/table.rst" "$work/table.csv" \
    > "$work/table.log" 2>&1 || status=$?
cat "$work/table.log"
if [ "$status" -ne 1 ] || ! grep -q "^FAIL  this run.s instances against the sign-off instances" "$work/table.log"; then
    echo "FAIL: the table gave exit status $status on a truncated instance table, not a reconciliation failure"
    exit 1
fi

status=0
DATABASE=$work/missing.odb MACRO_LIBERTY=none SPEF=none ACTIVITY=none PORTS_SDC=none OUTPUT=$work/out \
    openroad -no_splash -exit scripts/power_table.tcl > "$work/missing.log" 2>&1 || status=$?
grep "ERROR" "$work/missing.log" || true
if [ "$status" -ne 1 ] || ! grep -q "cannot read $work/missing.odb" "$work/missing.log"; then
    echo "FAIL: the power script gave exit status $status on a missing database, not 1"
    exit 1
fi
echo "PASS: the truncated instance table and the missing database were caught"
