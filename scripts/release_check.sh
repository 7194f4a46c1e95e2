#!/bin/bash
# ============================================================================
# release_check.sh : rebuilt views against a release's manifest
# ============================================================================
# Usage: scripts/release_check.sh MANIFEST VIEW...
# Each view's checksum must equal the manifest's, and a GDS view's digest
# without its date fields (scripts/gds_digest.py) the manifest's digest.

set -uo pipefail

manifest=$1
shift
failed=0

for view in "$@"; do
    name=$(basename "$view")
    if [[ ! -f $view ]]; then
        echo "FAIL $name: not built"
        failed=$((failed + 1))
        continue
    fi
    if [[ $name == *.gds ]]; then
        expected=$(awk -v name="$name" '$1 == name && NF == 2 { print $2 }' "$manifest")
        actual=$(python3 scripts/gds_digest.py "$view") || actual="no digest"
        what="digest without dates"
    else
        expected=$(awk -v name="$name" '$1 == name && NF == 4 { print $3 }' "$manifest")
        actual=$(sha256sum "$view" | cut -d' ' -f1)
        what="sha256"
    fi
    if [[ -z $expected ]]; then
        echo "FAIL $name: not in $manifest"
        failed=$((failed + 1))
    elif [[ $expected != "$actual" ]]; then
        echo "FAIL $name: $what $actual, manifest $expected"
        failed=$((failed + 1))
    else
        echo "PASS $name: $what equal"
    fi
done

echo "release check: $# views, $failed differ from $manifest"
[[ $failed -eq 0 ]]
