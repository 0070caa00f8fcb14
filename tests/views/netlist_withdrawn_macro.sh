#!/bin/bash
# Netlist with the withdrawn SRAM
set -e

good_file=$1
bad_file=$2
history=${3:?usage: netlist_withdrawn_macro.sh GOOD BAD HISTORY_MASTER}
withdrawn=RM_IHPSG13_1P_512x64_c2_bm_bist

# Swap the master of the first history bank for the withdrawn macro
if ! grep -q "^ *$history " "$good_file"; then
    echo "fault: no $history in $good_file"
    exit 1
fi
sed "0,/^\( *\)$history /s//\1$withdrawn /" "$good_file" > "$bad_file"
echo "fault: $bad_file instantiates $withdrawn once, in place of $history"
