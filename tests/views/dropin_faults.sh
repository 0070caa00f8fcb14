#!/bin/bash
# Faults of the drop-in check
#
# Usage: tests/views/dropin_faults.sh KIT TOP VIEWS RELEASE
# Checks the abstract and pin order in VIEWS against those in RELEASE, then
# damages copies and fails unless the check passes the undamaged views and
# fails on every damaged one.

kit=${1:?usage: dropin_faults.sh KIT TOP VIEWS RELEASE}
top=${2:?usage: dropin_faults.sh KIT TOP VIEWS RELEASE}
views=${3:?usage: dropin_faults.sh KIT TOP VIEWS RELEASE}
release=${4:?usage: dropin_faults.sh KIT TOP VIEWS RELEASE}
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}
work=$(mktemp -d /tmp/dropin_faults.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Run the check on an abstract and a pin order; keep its output
check() {
    "$python" scripts/check_dropin.py --top "$top" --kit "$kit" \
        --release-lef "$release/$top.lef" --release-pins "$release/${top}_pins.txt" \
        --built-lef "$1" --built-pins "$2" > "$work/check.log" 2>&1
}

# Expect the check to fail with a line that matches the pattern
expect_fault() {
    local name=$1 pattern=$2
    shift 2
    if check "$@"; then
        echo "dropin_faults: MISSED $name, the check passed"
        missed=$((missed + 1))
    elif ! grep -q -E "$pattern" "$work/check.log"; then
        echo "dropin_faults: MISSED $name, the check failed without a line matching '$pattern'"
        tail -5 "$work/check.log"
        missed=$((missed + 1))
    else
        echo "dropin_faults: caught $name"
        grep -E "$pattern" "$work/check.log" | head -2 | sed 's/^/    /'
    fi
}

# Start from views that drop in
echo "dropin_faults: $views against $release"
if ! check "$views/$top.lef" "$views/${top}_pins.txt"; then
    cat "$work/check.log"
    echo "dropin_faults: FAIL the undamaged views do not drop in"
    exit 1
fi
grep -E "PASS|note" "$work/check.log" | sed 's/^/    /'

# Damage one copy for each fault
missed=0
"$python" "$here/lef_moved_pin.py" "$views/$top.lef" "$work/moved_pin.lef"
expect_fault "moved pin" "FAIL pin shapes" "$work/moved_pin.lef" "$views/${top}_pins.txt"
"$python" "$here/lef_obstruction_hole.py" "$views/$top.lef" "$work/obstruction_hole.lef"
expect_fault "hole in an obstruction" "DIFF obstructions: Metal4 .* outside every pin's access box" \
    "$work/obstruction_hole.lef" "$views/${top}_pins.txt"
"$python" "$here/lef_covered_pin.py" "$views/$top.lef" "$work/covered_pin.lef"
expect_fault "obstruction over a pin" "DIFF obstructions: Metal[0-9] .* in the build only, over pin" \
    "$work/covered_pin.lef" "$views/${top}_pins.txt"
grep -v '^#' "$views/${top}_pins.txt" | sed '1{h;d};2{G}' > "$work/swapped_pins.txt"
expect_fault "swapped pins" "FAIL pin order" "$views/$top.lef" "$work/swapped_pins.txt"
expect_fault "missing abstract" "FAIL .*missing.lef is missing or empty" "$work/missing.lef" "$views/${top}_pins.txt"

if [ "$missed" -ne 0 ]; then
    echo "dropin_faults: FAIL $missed faults missed"
    exit 1
fi
echo "dropin_faults: PASS every fault caught"
