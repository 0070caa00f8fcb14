#!/usr/bin/env python3
# Timing model with an arc moved close to its tolerance

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_view_timing as check  # noqa: E402

views, top, corner, bad_file = Path(sys.argv[1]), sys.argv[2], sys.argv[3], sys.argv[4]
port = sys.argv[5] if len(sys.argv) > 5 else "chan_valid"
spare = 0.5e-3
good_file = views / f"{top}_{corner}.lib"

# Read the arc's difference and tolerance as the check finds them
report = check.read_report(views / f"port_timing_{corner}.txt")
pins, arcs, _ = check.read_model(good_file, top)
compared = check.check_corner(corner, report, pins, arcs).compared.get("clock to output", [])
where = f"{port} clock to output rise late"
found = [entry for entry in compared if entry[1] == where]
if len(found) != 1:
    sys.exit(f"fault: no single arc '{where}' in {good_file}")
_, _, difference, tolerance = found[0]
shift = (tolerance - abs(difference) - spare) * (1 if difference >= 0 else -1)
if abs(shift) < 0.05e-3:
    sys.exit(f"fault: '{where}' already lies within {spare * 1e3:g} ps of its tolerance")

# Move every value of the late arc's rising table by that much
text = good_file.read_text()
pin = re.search(rf'^\s*pin\("{re.escape(port)}"\) {{\n.*?^    }}\n', text, re.M | re.S)
if not pin:
    sys.exit(f"fault: no pin {port} in {good_file}")
late = [arc for arc in re.compile(r"^      timing\(\) \{\n.*?^      \}\n", re.M | re.S).finditer(text, pin.start(), pin.end())
        if "timing_type : rising_edge;" in arc.group() and "sdf_cond" not in arc.group()]
if len(late) != 1:
    sys.exit(f"fault: {port} has {len(late)} late clock-to-output arcs in {good_file}, not one")
table = re.compile(r"cell_rise\(\S+\) \{\s*values\((.*?)\);", re.S).search(text, late[0].start(), late[0].end())
moved = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group()) + shift:.5f}", table.group(1))
Path(bad_file).write_text(text[:table.start(1)] + moved + text[table.end(1):])
print(f"fault: late rising delay of {port} moved by {shift * 1e3:+.2f} ps, to {spare * 1e3:g} ps inside its "
      f"{tolerance * 1e3:.2f} ps tolerance, in {bad_file}")
