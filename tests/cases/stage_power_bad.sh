#!/bin/sh
# scripts/stage_power.py must refuse a table with a wrong header, a short line or no rows
set -u
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_dpd.a_reg\tSDFHx1_ASAP7_75t_L\t1e-6\t1e-7\t1e-9\t1.101e-6\n' > "$dir/good.tsv"
printf 'instance\tcell\tpower\nu_dpd.a_reg\tSDFHx1_ASAP7_75t_L\t1e-6\n' > "$dir/header.tsv"
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_dpd.a_reg\tSDFHx1_ASAP7_75t_L\t1e-6\n' > "$dir/short.tsv"
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > "$dir/empty.tsv"
status=0
python3 scripts/stage_power.py "$dir/good.tsv" 12.0 > /dev/null || { echo "FAIL: a good table was refused"; status=1; }
for case in header short empty; do
    if python3 scripts/stage_power.py "$dir/$case.tsv" 12.0 > "$dir/$case.log" 2>&1; then
        echo "FAIL: the $case table was accepted"
        status=1
    else
        echo "PASS: the $case table was refused ($(tail -1 "$dir/$case.log"))"
    fi
done
exit $status
