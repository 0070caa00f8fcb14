#!/bin/bash
# Withdrawn macro check
#
# Usage: check_withdrawn_macro.sh --names
#        check_withdrawn_macro.sh FILE...
# The first form prints the withdrawn macro names for the flow set-up.

withdrawn="RM_IHPSG13_1P_512x64_c2_bm_bist"

if [ "$1" = "--names" ]; then
    echo "$withdrawn"
    exit 0
fi

if [ $# -eq 0 ]; then
    echo "check_withdrawn_macro: FAIL no netlist given" >&2
    exit 2
fi

status=0
for file in "$@"; do
    if [ ! -s "$file" ]; then
        echo "check_withdrawn_macro: FAIL $file is missing or empty"
        status=1
        continue
    fi

    # Read compressed netlists too; a read error fails the check
    case "$file" in
        *.gz) text=$(gzip -dc "$file") || { echo "check_withdrawn_macro: FAIL $file cannot be read"; status=1; continue; } ;;
        *) text=$(cat "$file") || { echo "check_withdrawn_macro: FAIL $file cannot be read"; status=1; continue; } ;;
    esac

    hits=$(printf '%s\n' "$text" | grep -c -F "$withdrawn")
    if [ "$hits" -ne 0 ]; then
        echo "check_withdrawn_macro: FAIL $file names $withdrawn on $hits lines"
        status=1
    else
        echo "check_withdrawn_macro: ok $file"
    fi
done
exit $status
