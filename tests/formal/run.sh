#!/bin/sh
# Equivalence proofs of mutants 91, 106, 96 and 110, and the same proofs on a bad input.
# Usage, from the project's root: tests/formal/run.sh OUT [good|bad]
# good: every task must PASS. bad: every task, run on the neighbouring mutant
# or with BAD defined in its harness, must FAIL.
set -eu
out=$1
mode=${2:-good}
jobs=${FORMAL_JOBS:-4}

case $mode in
good) suffix= expect=PASS ;;
bad) suffix=_bad expect=FAIL ;;
*) echo "ERROR unknown set $mode (good or bad)"; exit 2 ;;
esac

for tool in sby yosys yosys-abc z3; do
    if ! command -v $tool >/dev/null; then
        echo "ERROR $tool not found"
        exit 2
    fi
done

rm -rf "$out/$mode"
mkdir -p "$out/$mode"
KOLWEZI_ROOT=$(pwd)
FORMAL_MUTANTS=$(cd "$out/$mode" && pwd)/mutants
export KOLWEZI_ROOT FORMAL_MUTANTS
tests/formal/make_mutants.sh "$FORMAL_MUTANTS" "$mode"

# one line per task: sby file, task
{
    for task in stream stage basis; do echo "tests/formal/mutant_91/mutant_91.sby 91_$task $task$suffix"; done
    for task in input front loads; do echo "tests/formal/mutant_106/mutant_106.sby 106_$task $task$suffix"; done
    for task in hold products squares detector; do echo "tests/formal/mutant_110/mutant_110.sby 110_$task $task$suffix"; done
    echo "tests/formal/mutant_96/mutant_96.sby 96_generator generator$suffix"
} > "$out/$mode/tasks.txt"

# sby's own exit code is not read: its status file gives the verdict
xargs -P "$jobs" -L 1 sh -c 'sby -f -d "$0/$2" "$1" "$3" > "$0/$2.log" 2>&1 || true' "$out/$mode" \
    < "$out/$mode/tasks.txt"

while read -r file name task; do
    status=$(cut -d ' ' -f 1 "$out/$mode/$name/status" 2>/dev/null || echo MISSING)
    seconds=$(cut -d ' ' -f 3 "$out/$mode/$name/status" 2>/dev/null || echo -)
    if [ "$status" = "$expect" ]; then
        verdict=ok
    else
        verdict=WRONG
        failed=$((failed + 1))
    fi
    echo "$name $task $status ${seconds}s $verdict"
done < "$out/$mode/tasks.txt" | tee "$out/$mode/summary.txt"

wrong=$(grep -c ' WRONG$' "$out/$mode/summary.txt" || true)
count=$(wc -l < "$out/$mode/tasks.txt")
if [ "$wrong" -ne 0 ] || [ "$(wc -l < "$out/$mode/summary.txt")" -ne "$count" ]; then
    echo "FORMAL FAIL ($mode): $wrong of $count tasks did not give $expect"
    exit 1
fi
echo "FORMAL PASS ($mode): $count of $count tasks gave $expect"
