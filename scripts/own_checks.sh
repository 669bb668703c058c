#!/usr/bin/env bash
# The project's own sign-off checks, for the targets that signoff does not measure, on the final database.
# Usage, from the project's root: scripts/own_checks.sh
#   DATABASE (build/kolwezi_dpd/6_final.odb), START (build/kolwezi_dpd/2_floorplan.odb),
#   SPEF (build/kolwezi_dpd/6_final.spef, if it exists), CHAINS (build/kolwezi_dpd/scan_chains.txt) and LOGS
#   (build/kolwezi_dpd/own_checks) override the inputs and the log folder.
set -uo pipefail

build=build/kolwezi_dpd
database=${DATABASE:-$build/6_final.odb}
start=${START:-$build/2_floorplan.odb}
spef=${SPEF:-$build/6_final.spef}
chains=${CHAINS:-$build/scan_chains.txt}
logs=${LOGS:-$build/own_checks}
mkdir -p "$logs"

# Without the flow's SPEF the clock tree check estimates parasitics, and says so.
if [ ! -r "$spef" ]; then
    spef=""
fi

results=()
failed=0
run() {
    name=$1
    shift
    "$@" > "$logs/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        results+=("$(printf "%-12s PASS" "$name")")
    else
        results+=("$(printf "%-12s FAIL (exit %d, %s)" "$name" "$status" "$logs/$name.log")")
        failed=1
    fi
    grep -E "^(MISS|FAIL|PASS|ERROR)" "$logs/$name.log" | sed "s/^/$name: /"
}

run floorplan env DATABASE="$database" openroad -no_init -exit scripts/check_floorplan.tcl
run fanout env DATABASE="$database" openroad -no_init -exit scripts/check_fanout.tcl
run vt env DATABASE="$database" openroad -no_init -exit scripts/check_vt.tcl
run clock_tree env START="$start" DATABASE="$database" SPEF="$spef" openroad -no_init -exit scripts/check_clock_tree.tcl
run reset_x scripts/sim_reset_x.sh
run scan_shift scripts/sim_scan_shift.sh "$database" "$chains"
run views openroad -no_init -exit scripts/check_views.tcl
for mode in func shift; do
    for corner in ss tt ff; do
        run "sdc_${mode}_$corner" env SDC="build/handoff/kolwezi_dpd_${mode}_$corner.sdc" \
            sta -no_init -exit scripts/check_handoff_sdc.tcl
    done
done

echo
printf '%s\n' "${results[@]}"
if [ $failed -ne 0 ]; then
    echo "OWN CHECKS FAIL"
    exit 1
fi
echo "OWN CHECKS PASS"
