#!/bin/bash
# Usage: listed_failures.sh LEVEL LOG PENDING
# Reads the verdict line of a sign-off run's log and passes only if every check that it names as
# failed has a row LEVEL:CHECK in the pending list. A log without a verdict line, or a verdict that
# the script does not know, fails.
set -euo pipefail

level=$1
log=$2
pending=$3

[ -f "$log" ] || { echo "$level: no log at $log"; exit 1; }
[ -f "$pending" ] || { echo "$level: no pending list at $pending"; exit 1; }
verdict=$(grep '^SIGNOFF ' "$log" | tail -n 1 || true)
[ -n "$verdict" ] || { echo "$level: the run printed no verdict"; exit 1; }

case "$verdict" in
    "SIGNOFF "*" $level "*) ;;
    *) echo "$level: the verdict is not this level's: $verdict"; exit 1 ;;
esac
case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*|"SIGNOFF FAIL"*) ;;
    *) echo "$level: unknown verdict: $verdict"; exit 1 ;;
esac

# The failed checks stand between "failed: " and the next ";" (or the end of the line).
failed=$(sed -n 's/.*; failed: \([^;]*\).*/\1/p' <<< "$verdict" | tr -d ' ' | tr ',' ' ')
if [[ "$verdict" == "SIGNOFF FAIL"* && -z "$failed" ]]; then
    echo "$level: a FAIL verdict that names no failed check: $verdict"
    exit 1
fi

unlisted=""
for check in $failed; do
    grep -q "^$level:$check[[:space:]]" "$pending" || unlisted="$unlisted $check"
done
if [ -n "$unlisted" ]; then
    echo "$level: failed checks that the pending list does not name:$unlisted"
    exit 1
fi
echo "$level: ${verdict%% (*}; failed checks all listed as pending:${failed:- none}"
