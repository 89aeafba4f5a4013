#!/bin/bash
# Usage: slack_gate.sh LEVEL FIGURES PENDING
# Holds the flow's four functional slack figures after the routed ECO to the pending list. A
# negative figure needs a row LEVEL:slack:ITEM whose reason gives the flow's figure as
# "flow -X ps", and passes only if it is no more than TOLERANCE_PS worse than that figure. A
# missing or unread figure, a row without a flow figure and a row that names no item all fail.
set -euo pipefail

level=$1
figures=$2
pending=$3
tolerance_ps=${TOLERANCE_PS:-3}

[ -s "$figures" ] || { echo "$level: no flow figures at $figures"; exit 1; }
[ -f "$pending" ] || { echo "$level: no pending list at $pending"; exit 1; }

if grep -q "^$level:slack[[:space:]]" "$pending"; then
    echo "$level: a slack row names no item (mode, corner, setup or hold)"
    exit 1
fi

failed=0
for pair in slow_wns_ps:setup/func/SS fast_wns_ps:setup/func/FF \
            slow_hold_wns_ps:hold/func/SS fast_hold_wns_ps:hold/func/FF; do
    figure_name=${pair%%:*}
    item=${pair#*:}
    value=$(awk -v name="$figure_name" '$1 == name { print $2 }' "$figures")
    if ! [[ "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        echo "$level: $figure_name is missing or unread in $figures"
        failed=1
        continue
    fi

    row=$(grep "^$level:slack:$item[[:space:]]" "$pending" || true)
    if [ -z "$row" ]; then
        if awk -v v="$value" 'BEGIN { exit !(v < 0) }'; then
            echo "$level: $item misses by $value ps in the flow, and no pending row lists it"
            failed=1
        else
            echo "$level: $item $value ps"
        fi
        continue
    fi

    listed=$(sed -n 's/.*flow \(-\?[0-9][0-9.]*\) ps.*/\1/p' <<< "$row" | head -n 1)
    if [ -z "$listed" ]; then
        echo "$level: the row for $item gives no flow figure (flow -X ps)"
        failed=1
    elif awk -v v="$value" -v l="$listed" -v t="$tolerance_ps" 'BEGIN { exit !(v < l - t) }'; then
        echo "$level: $item reads $value ps in the flow, worse than its row's $listed ps by more than $tolerance_ps ps"
        failed=1
    else
        echo "$level: $item $value ps, listed at $listed ps"
    fi
done
exit $failed
