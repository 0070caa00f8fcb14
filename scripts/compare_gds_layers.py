#!/usr/bin/env python3
# GDS comparison by layer

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Wire and via layers by name
WIRING_NAME = re.compile(r"^(Top)?(Metal|Via)\d+$")
SHOWN = 8

start = time.time()


def say(text):
    print(f"compare_gds_layers: {text}", flush=True)


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def fail(reasons):
    say("FAIL " + ", ".join(reasons))
    sys.exit(1)


def read_layer_names(path):
    """GDS layer/datatype to name (Metal3.drawing) from a KLayout layer properties file."""
    names = {}
    root = ElementTree.parse(path).getroot()
    for element in root.iter():
        if element.tag not in ("properties", "group-members"):
            continue
        name = element.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", element.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.strip())
    return names


def base_name(name):
    return name.split(".")[0]


def open_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail([f"cannot read {path} ({str(error).splitlines()[0]})"])
    top = layout.cell(top_name)
    if top is None:
        fail([f"no cell {top_name} in {path}"])
    return layout, top


def wiring_cells(layout, top, wiring_layers):
    """Names of the leaf cells that hold only wire and via shapes and are placed by the top alone."""
    found = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.child_cells() or cell.is_empty():
            continue
        if any(parent != top.cell_index() for parent in cell.each_parent_cell()):
            continue
        layers = [layout.get_info(index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if layers and all((info.layer, info.datatype) in wiring_layers for info in layers):
            found.add(cell.name)
    return found


def shape_key(shape, trans):
    """Boxes, paths and polygons compare as their polygons, texts by string and placement."""
    if shape.is_text():
        text = shape.text.transformed(trans)
        return ("text", text.string, str(text.trans))
    return shape.polygon.transformed(trans)


def instance_key(layout, instance):
    key = (layout.cell_name(instance.cell_index), instance.cplx_trans)
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def cell_contents(layout, cell):
    contents = Counter()
    unit = db.ICplxTrans()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            contents[(info.layer, info.datatype, shape_key(shape, unit))] += 1
    for instance in cell.each_inst():
        contents[instance_key(layout, instance)] += 1
    return contents


def placed_shapes(layout, top, skipped, pair):
    """Shapes of one layer in the top cell, with the wire and via cells that it places."""
    shapes = Counter()
    index = layout.find_layer(*pair)
    if index is None:
        return shapes
    iterator = top.begin_shapes_rec(index)
    iterator.max_depth = 1
    iterator.unselect_cells(skipped)
    while not iterator.at_end():
        shapes[shape_key(iterator.shape(), iterator.trans())] += 1
        iterator.next()
    return shapes


def describe(key, dbu):
    if isinstance(key, tuple):
        return f"text '{key[1]}' at {key[2]}"
    box = key.bbox().to_dtype(dbu)
    return f"{key.num_points()}-point polygon {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})"


def write_table(path, rows, labels):
    headings = ["Layer", "GDS", f"Shapes in {labels[0]}", f"Shapes in {labels[1]}", "Added", "Removed"]
    if not rows:
        lines = [f"No layer of the top cell differs between {labels[0]} and {labels[1]}."]
    else:
        widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
        for row in rows:
            lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
        lines.append(rule)
    for line in lines:
        print(line)
    if path:
        with open(path, "w") as table:
            table.write("\n".join(lines) + "\n")
        say(f"table written to {path}")


def main():
    parser = argparse.ArgumentParser(description="Compare a new GDS with a released one, layer by layer.")
    parser.add_argument("released", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the new layout")
    parser.add_argument("--top", required=True, help="top cell name")
    default_layers = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser.add_argument("--layers", default=default_layers, help="KLayout layer properties of the kit (.lyp)")
    parser.add_argument("--may-change", nargs="*", default=[], metavar="LAYER",
                        help="layers allowed to change: Metal3 (every purpose) or Metal3.drawing (one)")
    parser.add_argument("--labels", nargs=2, default=["1.2", "1.3"], metavar=("RELEASED", "NEW"))
    parser.add_argument("--table", help="file for the table of changed layers")
    options = parser.parse_args()

    # Remove an old table, so that a failed run leaves none behind
    if options.table and os.path.exists(options.table):
        os.remove(options.table)

    # Name the layers
    try:
        names = read_layer_names(options.layers)
    except (OSError, ElementTree.ParseError) as error:
        fail([f"cannot read the layer properties {options.layers} ({error})"])
    if not names:
        fail([f"no layers named in {options.layers}"])
    wiring_layers = {pair for pair, name in names.items() if WIRING_NAME.match(base_name(name))}
    say(f"{len(names)} named layers in {options.layers}, {len(wiring_layers)} of them wires or vias")

    # Map the allowed layers to GDS pairs
    allowed = set()
    for wanted in options.may_change:
        pairs = {pair for pair, name in names.items() if wanted in (name, base_name(name))}
        if not pairs:
            fail([f"--may-change names {wanted}, which the layer properties do not define"])
        allowed |= pairs
    if allowed:
        say(f"may change: {' '.join(options.may_change)}, {count(len(allowed), 'layer/datatype pair')}")
    else:
        say("may change: no layer")

    # Read both layouts
    layouts = []
    for path in (options.released, options.new):
        say(f"reading {path}")
        layout, top = open_layout(path, options.top)
        say(f"{path}: {layout.cells()} cells, {top.child_instances()} instances in {options.top},"
            f" database unit {layout.dbu} um ({time.time() - start:.1f} s)")
        layouts.append((layout, top))
    (old_layout, old_top), (new_layout, new_top) = layouts
    reasons = []
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        fail([f"database units differ ({old_layout.dbu} and {new_layout.dbu} um)"])
    dbu = old_layout.dbu

    # Count cells of wires and vias alone as wiring of the top, so that an
    # added or moved via shows on its layers and not as a changed instance.
    # A name is such a cell only if every file that holds it agrees.
    old_wiring = wiring_cells(old_layout, old_top, wiring_layers)
    new_wiring = wiring_cells(new_layout, new_top, wiring_layers)
    old_names = {cell.name for cell in old_layout.each_cell()} - {options.top}
    new_names = {cell.name for cell in new_layout.each_cell()} - {options.top}
    wiring = {name for name in old_names | new_names
              if (name not in old_names or name in old_wiring) and (name not in new_names or name in new_wiring)}
    say(f"{len(wiring)} wire and via cells, {len(old_names - wiring)} and {len(new_names - wiring)} other cells")

    # Compare the other cells by name and content
    missing = sorted(old_names - new_names - wiring)
    extra = sorted(new_names - old_names - wiring)
    changed = sorted(name for name in (old_names & new_names) - wiring
                     if cell_contents(old_layout, old_layout.cell(name)) != cell_contents(new_layout, new_layout.cell(name)))
    for label, cells in ((f"only in {options.labels[0]}", missing), (f"only in {options.labels[1]}", extra),
                         ("changed", changed)):
        if cells:
            say(f"{count(len(cells), 'cell')} {label}: " + " ".join(cells[:SHOWN]) + (" ..." if len(cells) > SHOWN else ""))
            reasons.append(f"{count(len(cells), 'cell')} {label}")
    say(f"cells compared ({time.time() - start:.1f} s)")

    # Compare the cell instances of the top
    placements = []
    for layout, top in layouts:
        placements.append(Counter(key for key in (instance_key(layout, instance) for instance in top.each_inst())
                                  if key[0] not in wiring))
    removed_instances = placements[0] - placements[1]
    added_instances = placements[1] - placements[0]
    to_micron = db.CplxTrans(dbu)
    for label, difference in (("removed", removed_instances), ("added", added_instances)):
        for key in sorted(difference)[:SHOWN]:
            say(f"instance {label}: {key[0]} at {to_micron * key[1] * to_micron.inverted()}")
    if removed_instances or added_instances:
        reasons.append(f"{count(sum(removed_instances.values()), 'cell instance')} removed"
                       f" and {sum(added_instances.values())} added")
    say(f"{sum(placements[0].values())} and {sum(placements[1].values())} cell instances compared"
        f" ({time.time() - start:.1f} s)")

    # Compare the top's wiring layer by layer
    pairs = sorted({(info.layer, info.datatype) for layout, _ in layouts
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    skipped = [[layout.cell(name).cell_index() for name in cell_names - wiring]
               for (layout, _), cell_names in zip(layouts, (old_names, new_names))]
    rows = []
    refused = []
    for pair in pairs:
        name = names.get(pair, "unnamed")
        old_shapes = placed_shapes(old_layout, old_top, skipped[0], pair)
        new_shapes = placed_shapes(new_layout, new_top, skipped[1], pair)
        added = new_shapes - old_shapes
        removed = old_shapes - new_shapes
        counts = [sum(old_shapes.values()), sum(new_shapes.values()), sum(added.values()), sum(removed.values())]
        if not counts[0] and not counts[1]:
            continue
        say(f"{name} ({pair[0]}/{pair[1]}): {counts[0]} and {counts[1]} shapes, {counts[2]} added,"
            f" {counts[3]} removed ({time.time() - start:.1f} s)")
        if not added and not removed:
            continue
        rows.append([name, f"{pair[0]}/{pair[1]}"] + counts)
        if pair not in allowed:
            refused.append(f"{name} ({pair[0]}/{pair[1]})")
            for label, difference in (("added", added), ("removed", removed)):
                for key in list(difference)[:SHOWN]:
                    say(f"{name} {label}: {describe(key, dbu)}")
    if refused:
        reasons.append(" ".join(refused) + " changed outside --may-change")

    # Write the table and the verdict
    write_table(options.table, rows, options.labels)
    if reasons:
        fail(reasons)
    if rows:
        say(f"PASS no cell or instance changed, {count(len(rows), 'layer')} changed within --may-change"
            f" ({time.time() - start:.1f} s)")
    else:
        say(f"PASS no cell, instance or layer changed ({time.time() - start:.1f} s)")


if __name__ == "__main__":
    main()
