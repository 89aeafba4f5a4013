#!/bin/bash
# Usage: listed_floorplan.sh LEVEL LOG PENDING STATUS
# Passes when the floorplan and scan check of LEVEL met every target, or when each target that it
# missed stands word for word, as "LEVEL: MESSAGE", in a floorplan_check row of the pending list. A
# log without the check's verdict line fails.
set -euo pipefail

level=$1
log=$2
pending=$3
status=$4

[ -f "$log" ] || { echo "$level: no floorplan check log at $log"; exit 1; }
[ -f "$pending" ] || { echo "$level: no pending list at $pending"; exit 1; }

if [ "$status" = 0 ] && grep -qx "$level: floorplan and scan targets met" "$log"; then
    exit 0
fi
if ! grep -q "^$level: [0-9][0-9]* floorplan or scan targets missed$" "$log"; then
    echo "$level: the floorplan check ended without its verdict (exit $status)"
    exit 1
fi

misses=$(sed -n 's/^FAIL //p' "$log")
[ -n "$misses" ] || { echo "$level: the check missed targets but names none"; exit 1; }
unlisted=0
while IFS= read -r miss; do
    if grep "^floorplan_check[[:space:]]" "$pending" | grep -qF "$level: $miss"; then
        echo "$level: listed as pending: $miss"
    else
        echo "$level: a missed target that the pending list does not name: $miss"
        unlisted=1
    fi
done <<< "$misses"
exit $unlisted
