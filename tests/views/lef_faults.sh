#!/bin/bash
# Faults of the abstract, each caught by its check
#
# Usage: tests/views/lef_faults.sh BUILD TOP
# Damages copies of BUILD/views/TOP.lef and fails unless the check passes the
# undamaged abstract and fails on every damaged one.

build=${1:?usage: lef_faults.sh BUILD TOP}
top=${2:?usage: lef_faults.sh BUILD TOP}
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}
good=$build/views/$top.lef
work=$(mktemp -d /tmp/lef_faults.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Run the check on an abstract; keep its output
check() {
    "$python" scripts/check_view_lef.py --top "$top" --def "$build/$top/final.def" --kit "$build/setup/kit.tcl" "$1" \
        > "$work/check.log" 2>&1
}

# Expect the check to fail with a line that matches the pattern
expect_fault() {
    local name=$1 pattern=$2 lef=$3
    if check "$lef"; then
        echo "lef_faults: MISSED $name, the check passed"
        missed=$((missed + 1))
    elif ! grep -q -E "$pattern" "$work/check.log"; then
        echo "lef_faults: MISSED $name, the check failed without a line matching '$pattern'"
        tail -5 "$work/check.log"
        missed=$((missed + 1))
    else
        echo "lef_faults: caught $name"
        grep -E "$pattern|FAIL" "$work/check.log" | head -4 | sed 's/^/    /'
    fi
}

# Start from an abstract that passes
echo "lef_faults: undamaged abstract"
if ! check "$good"; then
    cat "$work/check.log"
    echo "lef_faults: FAIL the undamaged abstract does not pass"
    exit 1
fi

# Damage one copy for each fault
missed=0
"$python" "$here/lef_moved_pin.py" "$good" "$work/moved_pin.lef"
expect_fault "moved pin" "FAULT .*pin \S+ lacks Metal[0-9] .* of the layout" "$work/moved_pin.lef"
"$python" "$here/lef_covered_pin.py" "$good" "$work/covered_pin.lef"
expect_fault "obstruction over a pin" "FAULT .*obstruction .* covers pin" "$work/covered_pin.lef"
"$python" "$here/lef_missing_strap.py" "$good" "$work/missing_strap.lef"
expect_fault "missing strap" "FAULT .*VDD lacks the TopMetal1 strap" "$work/missing_strap.lef"
"$python" "$here/lef_obstruction_hole.py" "$good" "$work/obstruction_hole.lef"
expect_fault "hole in an obstruction" "FAULT .*Metal4 wiring of net \S+ .* lies outside every obstruction" \
    "$work/obstruction_hole.lef"
"$python" "$here/lef_joined_windows.py" "$good" "$work/joined_windows.lef"
expect_fault "two windows joined" "FAULT .*one window holds pins" "$work/joined_windows.lef"
"$python" "$here/lef_topmetal2.py" "$good" "$work/topmetal2.lef"
expect_fault "TopMetal2 shape" "FAULT .*obstructions on TopMetal2" "$work/topmetal2.lef"

# A cut-off or missing abstract fails too
head -c 150000 "$good" > "$work/cut.lef"
expect_fault "cut-off abstract" "FAIL .*cut.lef is cut off" "$work/cut.lef"
expect_fault "missing abstract" "FAIL .*missing.lef is missing or empty" "$work/missing.lef"

if [ "$missed" -ne 0 ]; then
    echo "lef_faults: FAIL $missed faults missed"
    exit 1
fi
echo "lef_faults: PASS every fault caught"
