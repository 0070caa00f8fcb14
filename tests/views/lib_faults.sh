#!/bin/bash
# Faults of the timing models, each caught by their check
#
# Usage: tests/views/lib_faults.sh BUILD TOP [CORNER OTHER_CORNER]
# Damages a copy of one corner's Liberty file in a copy of BUILD/views and
# fails unless the check passes the undamaged views and fails on every
# damaged one.

build=${1:?usage: lib_faults.sh BUILD TOP [CORNER OTHER_CORNER]}
top=${2:?usage: lib_faults.sh BUILD TOP [CORNER OTHER_CORNER]}
corner=${3:-slow_1p08V_125C}
other=${4:-fast_1p32V_m40C}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}
good=$build/views/${top}_$corner.lib
work=$(mktemp -d /tmp/lib_faults.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Give a fresh copy of the views the undamaged models and reports, as links
fresh() {
    rm -rf "$work/views"
    mkdir -p "$work/views"
    for name in $corners; do
        for file in "${top}_$name.lib" "port_timing_$name.txt"; do
            if [ -e "$build/views/$file" ]; then
                ln -s "$(realpath "$build/views/$file")" "$work/views/$file"
            fi
        done
    done
}

# Run the check on the copy; keep its output
check() {
    "$python" scripts/check_view_timing.py --top "$top" --corners $corners $VIEW_TIMING_FLAGS --table "$work/table.rst" "$work/views" \
        > "$work/check.log" 2>&1
}

# Expect the check to fail with a line that matches the pattern
expect_fault() {
    local name=$1 pattern=$2
    if check; then
        echo "lib_faults: MISSED $name, the check passed"
        missed=$((missed + 1))
    elif ! grep -q -E "$pattern" "$work/check.log"; then
        echo "lib_faults: MISSED $name, the check failed without a line matching '$pattern'"
        tail -5 "$work/check.log"
        missed=$((missed + 1))
    else
        echo "lib_faults: caught $name"
        grep -E "$pattern|FAIL" "$work/check.log" | head -4 | sed 's/^/    /'
    fi
}

# Start from views that pass
echo "lib_faults: undamaged views"
fresh
if ! check; then
    cat "$work/check.log"
    echo "lib_faults: FAIL the undamaged views do not pass"
    exit 1
fi

missed=0
bad=$work/views/${top}_$corner.lib
fresh; rm "$bad"; "$python" "$here/lib_setup_raised.py" "$good" "$bad" ddc_first || exit 1
expect_fault "setup raised by 50 ps" "FAULT $corner: ddc_first setup rise: model .* difference \+[45][0-9]\."
fresh; rm "$bad"; "$python" "$here/lib_tree_corner.py" "$good" "$build/views/${top}_$other.lib" "$bad" core_clk || exit 1
expect_fault "tree path of another corner" "FAULT $corner: core_clk (min|max)_clock_tree_path"
fresh; rm "$bad"; "$python" "$here/lib_arc_dropped.py" "$good" "$bad" chan_valid || exit 1
expect_fault "output arc dropped" "FAULT $corner: chan_valid clock to output (rise|fall) late: the model has no rising_edge arc"
fresh; rm "$bad"; "$python" "$here/lib_sense_swapped.py" "$good" "$bad" "reg_rdata[26]" || exit 1
expect_fault "rising and falling delays swapped" "FAULT $corner: reg_rdata\[26\] clock to output (rise|fall) late"
fresh; rm "$bad"; "$python" "$here/lib_reset_insertion.py" "$good" "$bad" core_rst_n core_clk || exit 1
expect_fault "reset setup counting the insertion" "FAULT $corner: core_rst_n setup (rise|fall): .* difference -[0-9]{3,}\."

# Where the level requires it (VIEW_TIMING_FLAGS holds --least-spare), an
# arc that passes with less than 1 ps to spare fails too. The damage is
# made at the typical corner, whose clock-to-output arcs otherwise keep
# several picoseconds, so that the damaged arc is the least of its kind.
if [[ " $VIEW_TIMING_FLAGS " == *" --least-spare "* ]]; then
    spare_corner=typ_1p20V_25C
    fresh; rm "$work/views/${top}_$spare_corner.lib"
    "$python" "$here/lib_spare_eaten.py" "$build/views" "$top" "$spare_corner" "$work/views/${top}_$spare_corner.lib" chan_valid || exit 1
    expect_fault "arc within 1 ps of its tolerance" \
        "$spare_corner: clock to output: .* least spare 0\.[0-9]+ ps at chan_valid clock to output rise late"
else
    echo "lib_faults: the spare rule is not required on $top, so its fault is not planted"
fi

# A missing, garbled or foreign report fails too
report=$work/views/port_timing_$corner.txt
fresh; rm "$report"
expect_fault "missing report" "FAIL .*port_timing_$corner.txt is missing or empty"
fresh; rm "$report"; { cat "$build/views/port_timing_$corner.txt"; echo "input signoff ddc_first setup rise check core_clk -0.2"; } > "$report"
expect_fault "unparsed line" "FAIL port_timing_$corner.txt: cannot read line"
fresh; rm "$report"; grep -v " ramp " "$build/views/port_timing_$corner.txt" > "$report"
expect_fault "report without its ideal-edge pass" "FAIL port_timing_$corner.txt: .* figures of the passes"

if [ "$missed" -ne 0 ]; then
    echo "lib_faults: FAIL $missed faults missed"
    exit 1
fi
echo "lib_faults: PASS every fault caught"
