#!/bin/bash
# Faults of the final netlists

build=${1:?usage: netlist_faults.sh BUILD TOP HISTORY_MASTER}
top=${2:?usage: netlist_faults.sh BUILD TOP HISTORY_MASTER}
history=${3:?usage: netlist_faults.sh BUILD TOP HISTORY_MASTER}
views=$build/views
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}
work=$(mktemp -d /tmp/netlist_faults.XXXXXX)
trap 'rm -rf "$work"' EXIT

lefs=$(awk '$1 == "lef" { print $2 }' "$build/finish/views.txt")
if [ -z "$lefs" ]; then
    echo "netlist_faults: FAIL no LEF list in $build/finish/views.txt"
    exit 1
fi

# Run the check on a power and a plain netlist; keep its output
check() {
    "$python" scripts/check_view_netlist.py --top "$top" --def "$build/$top/final.def" --lef $lefs \
        --power "$1" --plain "$2" > "$work/check.log" 2>&1
}

# Expect the check to fail with a line that matches the pattern
expect_fault() {
    local name=$1 pattern=$2
    shift 2
    if check "$@"; then
        echo "netlist_faults: MISSED $name, the check passed"
        missed=$((missed + 1))
    elif ! grep -q -E "$pattern" "$work/check.log"; then
        echo "netlist_faults: MISSED $name, the check failed without a line matching '$pattern'"
        tail -5 "$work/check.log"
        missed=$((missed + 1))
    else
        echo "netlist_faults: caught $name"
        grep -E "$pattern|FAIL" "$work/check.log" | head -4 | sed 's/^/    /'
    fi
}

missed=0
power=$views/${top}_power.v
plain=$views/$top.v

# Start from a pair that passes
echo "netlist_faults: undamaged netlists"
if ! check "$power" "$plain"; then
    cat "$work/check.log"
    echo "netlist_faults: FAIL the undamaged netlists do not pass"
    exit 1
fi

# Damage one netlist at a time
"$python" "$here/netlist_swap.py" "$power" "$work/swap_power.v"
expect_fault "swapped connection in the power netlist" "FAULT power: .* is on net .*, the DEF has net" \
    "$work/swap_power.v" "$plain"
"$python" "$here/netlist_swap.py" "$plain" "$work/swap_plain.v"
expect_fault "swapped connection in the plain netlist" "FAULT plain: .* is on net .*, the DEF has net" \
    "$power" "$work/swap_plain.v"
"$python" "$here/netlist_drop_fill.py" "$power" "$work/drop_fill.v"
expect_fault "fill cell dropped from the power netlist" "FAULT power: FILLER_\S+ \(sg13g2_fill_[0-9]+\) of the DEF is missing" \
    "$work/drop_fill.v" "$plain"
"$python" "$here/netlist_keep_physical.py" "$plain" "$power" "$work/keep_physical.v"
expect_fault "physical cell left in the plain netlist" "FAULT plain: physical-only cell" \
    "$power" "$work/keep_physical.v"
"$here/netlist_withdrawn_macro.sh" "$plain" "$work/withdrawn.v" "$history"
expect_fault "withdrawn macro in the plain netlist" "FAULT plain: .* fails the withdrawn macro check" \
    "$power" "$work/withdrawn.v"

# A cut-off or missing netlist fails too
head -c 1000000 "$power" > "$work/cut_power.v"
expect_fault "cut-off power netlist" "FAIL .*cut_power.v:[0-9]+: " "$work/cut_power.v" "$plain"
expect_fault "missing plain netlist" "FAIL .*missing.v is missing or empty" "$power" "$work/missing.v"

if [ "$missed" -ne 0 ]; then
    echo "netlist_faults: FAIL $missed faults missed"
    exit 1
fi
echo "netlist_faults: PASS every fault caught"
