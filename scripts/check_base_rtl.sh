#!/usr/bin/env bash
# The base's RTL (rtl/ with the files of base/rtl in their place) is release 1.1's, file by file.
# Usage, from the project's root: scripts/check_base_rtl.sh [BASE_DIR]   (default base)
set -uo pipefail

base=${1:-base}
release=17ebeb3

if ! git cat-file -e "$release^{commit}" 2>/dev/null; then
    echo "ERROR release commit $release is not in this clone's history"
    exit 2
fi
released=$(git ls-tree --name-only "$release" rtl/) || { echo "ERROR cannot list rtl/ at $release"; exit 2; }
current=$(ls rtl/*.sv) || { echo "ERROR cannot list rtl/"; exit 2; }
if [ "$(echo "$released" | sort)" != "$(echo "$current" | sort)" ]; then
    echo "MISS rtl/ holds other files than release $release"
    diff <(echo "$released" | sort) <(echo "$current" | sort)
    exit 1
fi

misses=0
for file in $released; do
    copy=$file
    [ -e "$base/$file" ] && copy=$base/$file
    if ! git show "$release:$file" | cmp -s - "$copy"; then
        echo "MISS $copy differs from $file of release $release"
        misses=$((misses + 1))
    fi
done
for copy in "$base"/rtl/*; do
    [ -e "rtl/${copy##*/}" ] || { echo "MISS $copy has no file in rtl/"; misses=$((misses + 1)); }
done
if [ $misses -ne 0 ]; then
    echo "FAIL $misses files of the base differ from release $release"
    exit 1
fi
echo "PASS the base's $(echo "$released" | wc -w) RTL files are release $release's"
