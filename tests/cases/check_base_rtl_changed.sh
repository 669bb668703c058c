#!/usr/bin/env bash
# Bad input for scripts/check_base_rtl.sh: a base copy with one changed line must fail.
set -uo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r base "$work/base"
sed -i '0,/logic/s/logic/logic /' "$work/base/rtl/dpd.sv"
scripts/check_base_rtl.sh "$work/base"
status=$?
if [ $status -ne 1 ]; then
    echo "FAIL the check passed or could not run (exit $status) on a changed base file"
    exit 1
fi
echo "PASS the check caught the changed base file"
