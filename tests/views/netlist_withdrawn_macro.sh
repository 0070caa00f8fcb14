#!/bin/bash
# Netlist with the withdrawn SRAM
set -e

good_file=$1
bad_file=$2

# Swap a history bank for the withdrawn macro, as the sign-off fault does
cp "$good_file" "$bad_file"
python3 "$(dirname "$0")/../faults/withdrawn_macro.py" "$bad_file"
