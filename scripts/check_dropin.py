#!/usr/bin/env python3
# Drop-in check against a released abstract

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_view_lef import access_box, overlap, read_tech, subtract  # noqa: E402

# Coordinates are kept in units of 0.1 nm, so that both files compare exactly
UNITS = 10000
SHOWN = 5
SUPPLY_USES = ("POWER", "GROUND")


def say(text):
    print(f"check_dropin: {text}", flush=True)


def fail_now(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail_now(f"{path} is missing or empty")
    return path.read_text(errors="replace")


def scaled(value, path):
    try:
        return round(float(value) * UNITS)
    except ValueError:
        fail_now(f"cannot read the number '{value}' in {path}")


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def where(box):
    return "(" + " ".join(f"{value / UNITS:.3f}" for value in box) + ")"


def rectangle(words, path):
    if len(words) > 2 and words[1] == "MASK":
        words = words[:1] + words[3:]
    if len(words) < 6 or words[5] != ";":
        fail_now(f"cannot read '{' '.join(words)}' in {path}")
    x0, y0, x1, y1 = (scaled(value, path) for value in words[1:5])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# Abstract: the header of the one macro, its pins and its obstructions
def read_lef(path, top):
    text = read_text(path)
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if macros != [top]:
        fail_now(f"{path} holds the macros {macros}, expected {top} alone")
    body = re.search(rf"^MACRO\s+{re.escape(top)}\s*\n(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not body or not re.search(r"^END\s+LIBRARY\s*$", text[body.end():], re.M):
        fail_now(f"{path} is cut off before END {top} and END LIBRARY")
    lines = [line.replace(";", " ; ").split() for line in body.group(1).splitlines()]
    lines = [words for words in lines if words and not words[0].startswith("#")]
    macro = {"header": {"ORIGIN": "0 0"}, "pins": {}, "obs": defaultdict(list)}
    position = 0

    def take():
        nonlocal position
        if position >= len(lines):
            fail_now(f"{path} is cut off inside macro {top}")
        position += 1
        return lines[position - 1]

    def shapes_until_end(owner):
        shapes = []
        layer = None
        while True:
            words = take()
            if words[0] == "END":
                return shapes
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                shapes.append((layer, rectangle(words, path)))
            else:
                fail_now(f"cannot read '{' '.join(words)}' in {owner} of {path}")

    while position < len(lines):
        words = take()
        keyword = words[0]
        if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro["header"][keyword] = " ".join(word for word in words[1:] if word != ";")
        elif keyword == "PIN" and len(words) == 2:
            name = words[1]
            pin = {"DIRECTION": None, "USE": "SIGNAL", "SHAPE": None, "antenna": [], "shapes": []}
            while True:
                words = take()
                if words[:2] == ["END", name]:
                    break
                if words[0] in ("DIRECTION", "USE", "SHAPE"):
                    pin[words[0]] = words[1]
                elif words[0].startswith("ANTENNA"):
                    pin["antenna"].append(" ".join(words))
                elif words[0] == "PORT":
                    pin["shapes"].extend(shapes_until_end(f"pin {name}"))
                else:
                    fail_now(f"cannot read '{' '.join(words)}' in pin {name} of {path}")
            if name in macro["pins"]:
                fail_now(f"pin {name} is written twice in {path}")
            pin["shapes"].sort()
            macro["pins"][name] = pin
        elif keyword == "OBS" and len(words) == 1:
            for layer, box in shapes_until_end("OBS"):
                macro["obs"][layer].append(box)
        else:
            fail_now(f"cannot read '{' '.join(words)}' in {path}")
    size = re.fullmatch(r"(\S+) BY (\S+)", macro["header"].get("SIZE", ""))
    origin = macro["header"]["ORIGIN"].split()
    if not size or len(origin) != 2:
        fail_now(f"{path} gives no SIZE or ORIGIN that this check reads")
    width, height = scaled(size.group(1), path), scaled(size.group(2), path)
    x, y = scaled(origin[0], path), scaled(origin[1], path)
    macro["outline"] = (-x, -y, width - x, height - y)
    say(f"{path}: {len(macro['pins'])} pins, {sum(len(boxes) for boxes in macro['obs'].values())} obstruction "
        f"rectangles on {', '.join(sorted(macro['obs']))}")
    return macro


# Pin order file: one pin a line with its edge, layer and centre
def read_pins(path):
    pins = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in fields[3:]):
            fail_now(f"cannot read line {number} of {path}: '{line.strip()}'")
        pins.append((fields[0], fields[1], fields[2], fields[3], fields[4]))
    if not pins:
        fail_now(f"{path} lists no pin")
    say(f"{path}: {len(pins)} pins")
    return pins


# Verdict of one item, with the first few differences of each kind
results = []


def report(item, differences, summary):
    results.append((item, not differences))
    if not differences:
        say(f"PASS {item}: {summary}")
        return
    say(f"FAIL {item}: {count(len(differences), 'difference')}")
    kinds = defaultdict(list)
    for kind, text in differences:
        kinds[kind].append(text)
    for kind, texts in kinds.items():
        for text in texts[:SHOWN]:
            say(f"DIFF {item}: {text}")
        if len(texts) > SHOWN:
            say(f"DIFF {item}: and {len(texts) - SHOWN} more {kind}")


def check_outline(release, built):
    differences = []
    for key in sorted(set(release["header"]) | set(built["header"])):
        old, new = release["header"].get(key), built["header"].get(key)
        if old != new:
            differences.append(("outline", f"{key} is {old} in the release and {new} in the build"))
    header = release["header"]
    report("outline", differences, f"SIZE {header['SIZE']}, ORIGIN {header['ORIGIN']}, CLASS {header.get('CLASS')}")


def check_pin_names(release, built):
    missing = sorted(set(release["pins"]) - set(built["pins"]))
    extra = sorted(set(built["pins"]) - set(release["pins"]))
    differences = [("missing pins", f"{name} is missing from the build") for name in missing]
    differences += [("extra pins", f"{name} is not in the release") for name in extra]
    supplies = sum(1 for pin in release["pins"].values() if pin["USE"] in SUPPLY_USES)
    report("pin names", differences, f"{len(release['pins'])} pins, {supplies} of them supplies")


def check_directions(release, built):
    differences = []
    for name in sorted(set(release["pins"]) & set(built["pins"])):
        for key in ("DIRECTION", "USE", "SHAPE"):
            old, new = release["pins"][name][key], built["pins"][name][key]
            if old != new:
                differences.append((key.lower(), f"{name} has {key} {old} in the release and {new} in the build"))
    report("directions and uses", differences, "every pin as in the release")


def check_shapes(release, built):
    differences = []
    shapes = 0
    for name in sorted(set(release["pins"]) & set(built["pins"])):
        old, new = release["pins"][name]["shapes"], built["pins"][name]["shapes"]
        shapes += len(old)
        if old == new:
            continue
        kind = "supply pins" if release["pins"][name]["USE"] in SUPPLY_USES else "signal pins"
        if len(old) == 1 and len(new) == 1:
            differences.append((kind, f"{name} {old[0][0]} {where(old[0][1])} is {new[0][0]} {where(new[0][1])} in the build"))
            continue
        lost = sorted(set(old) - set(new))
        gained = sorted(set(new) - set(old))
        text = f"{name} has {len(old)} shapes in the release and {len(new)} in the build"
        if lost:
            text += f", lacks {lost[0][0]} {where(lost[0][1])}"
        if gained:
            text += f", adds {gained[0][0]} {where(gained[0][1])}"
        differences.append((kind, text))
    layers = sorted({layer for pin in release["pins"].values() for layer, box in pin["shapes"]})
    report("pin shapes", differences, f"{shapes} shapes on {', '.join(layers)}, each on its layer and in its place")
    antenna = sum(1 for name in set(release["pins"]) & set(built["pins"])
                  if release["pins"][name]["antenna"] != built["pins"][name]["antenna"])
    if antenna:
        say(f"note: the antenna figures of {antenna} pins differ, because they follow each layout's own wiring")


def check_order(release_pins, built_pins):
    differences = []
    old = {entry[0]: entry for entry in release_pins}
    new = {entry[0]: entry for entry in built_pins}
    differences += [("missing pins", f"{name} is missing from the build's pin order") for name in old if name not in new]
    differences += [("extra pins", f"{name} is not in the release's pin order") for name in new if name not in old]
    for name in old:
        if name in new and old[name][1:] != new[name][1:]:
            differences.append(("moved pins", f"{name} is at {' '.join(old[name][1:])} in the release and "
                                              f"{' '.join(new[name][1:])} in the build"))
    common_old = [name for name in old if name in new]
    common_new = [name for name in new if name in old]
    for index, (first, second) in enumerate(zip(common_old, common_new)):
        if first != second:
            differences.append(("order", f"entry {index + 1} is {first} in the release and {second} in the build"))
            break
    report("pin order", differences, f"{len(release_pins)} pins in the same order, edges, layers and places")


# Parts of the outline that one set of rectangles covers and the other does
# not, as pieces between the rectangles' x coordinates
def covered(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def length(intervals):
    return sum(high - low for low, high in intervals)


def difference(first, second):
    left = []
    for low, high in first:
        pieces = [(low, high)]
        for cut_low, cut_high in second:
            pieces = [part for start, end in pieces
                      for part in ((start, min(end, cut_low)), (max(start, cut_high), end)) if part[1] > part[0]]
        left += pieces
    return left


def compare_layer(outline, old_boxes, new_boxes):
    boxes = [(box, 0) for box in old_boxes] + [(box, 1) for box in new_boxes]
    xs = sorted({outline[0], outline[2]} | {x for box, owner in boxes for x in (box[0], box[2]) if outline[0] < x < outline[2]})
    only = ([], [])
    areas = [0, 0]
    for x0, x1 in zip(xs, xs[1:]):
        spans = ([], [])
        for box, owner in boxes:
            if box[0] <= x0 and box[2] >= x1:
                spans[owner].append((max(box[1], outline[1]), min(box[3], outline[3])))
        old, new = covered(spans[0]), covered(spans[1])
        areas[0] += length(old) * (x1 - x0)
        areas[1] += length(new) * (x1 - x0)
        for owner, (mine, other) in enumerate(((old, new), (new, old))):
            for low, high in difference(mine, other):
                pieces = only[owner]
                if pieces and pieces[-1][2] == x0 and pieces[-1][1] == low and pieces[-1][3] == high:
                    pieces[-1] = (pieces[-1][0], low, x1, high)
                else:
                    pieces.append((x0, low, x1, high))
    return only, areas


def check_obstructions(release, built, tech_layers, grid):
    outline = release["outline"]
    total = (outline[2] - outline[0]) * (outline[3] - outline[1])
    differences = []
    at_pins = defaultdict(set)
    area_at_pins = 0
    for layer in sorted(set(release["obs"]) | set(built["obs"])):
        (release_only, built_only), areas = compare_layer(outline, release["obs"].get(layer, []), built["obs"].get(layer, []))
        counts = [len(macro["obs"].get(layer, [])) for macro in (release, built)]
        say(f"{layer}: {count(counts[0], 'rectangle')} covering {100 * areas[0] / total:.4f}% of the outline in the release, "
            f"{counts[1]} covering {100 * areas[1] / total:.4f}% in the build")

        # Access boxes of the pins on this layer, in which each layout
        # obstructs its own wiring at the pin
        access = []
        for macro in (release, built):
            for name, pin in macro["pins"].items():
                for pin_layer, box in pin["shapes"]:
                    if pin_layer == layer and layer in tech_layers:
                        access.append((name, tuple(access_box(box, outline, layer, tech_layers, grid)[2])))
        cutters = [box for name, box in access]
        pin_shapes = [(name, box) for name, pin in release["pins"].items() for pin_layer, box in pin["shapes"] if pin_layer == layer]
        for owner, pieces in (("release", release_only), ("build", built_only)):
            for piece in pieces:
                covered_pin = next((name for name, box in pin_shapes if overlap(piece, box)), None)
                if covered_pin:
                    differences.append((f"{layer} differences", f"{layer} {where(piece)} is obstructed in the {owner} "
                                                                 f"only, over pin {covered_pin}"))
                    continue
                loose_pieces = subtract(piece, cutters)
                area_at_pins += (piece[2] - piece[0]) * (piece[3] - piece[1]) - sum(
                    (loose[2] - loose[0]) * (loose[3] - loose[1]) for loose in loose_pieces)
                at_pins[layer].update(name for name, box in access if overlap(piece, box))
                for loose in loose_pieces:
                    differences.append((f"{layer} differences", f"{layer} {where(loose)} is obstructed in the {owner} "
                                                                 f"only, outside every pin's access box"))
    pins = sorted({name for names in at_pins.values() for name in names})
    summary = "equal outside the pins' access boxes"
    if pins:
        summary += (f"; inside them {area_at_pins / UNITS ** 2:.3f} um2 differ at {len(pins)} pins on {', '.join(sorted(at_pins))} "
                    f"({', '.join(pins[:3])}{' and more' if len(pins) > 3 else ''}), where each layout obstructs "
                    f"its own wiring at the pin")
    report("obstructions", differences, summary)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="kit set-up of the build, which names the technology LEF")
    parser.add_argument("--release-lef", required=True)
    parser.add_argument("--release-pins", required=True)
    parser.add_argument("--built-lef", required=True)
    parser.add_argument("--built-pins", required=True)
    options = parser.parse_args()

    # Read both abstracts and pin orders, and the kit's spacing rules
    release = read_lef(options.release_lef, options.top)
    built = read_lef(options.built_lef, options.top)
    release_pins = read_pins(options.release_pins)
    built_pins = read_pins(options.built_pins)
    tech_lef = re.search(r"^set\s+kit_tech_lef\s+(\S+)", read_text(options.kit), re.M)
    if not tech_lef:
        fail_now(f"no kit_tech_lef in {options.kit}")
    tech_layers, _, grid = read_tech(tech_lef.group(1), UNITS)

    # Compare item by item
    check_outline(release, built)
    check_pin_names(release, built)
    check_directions(release, built)
    check_shapes(release, built)
    check_order(release_pins, built_pins)
    check_obstructions(release, built, tech_layers, grid)

    failed = [item for item, passed in results if not passed]
    if failed:
        fail_now(f"{len(failed)} of {len(results)} items differ from the release: {', '.join(failed)}")
    say(f"PASS {options.built_lef} drops in for {options.release_lef}: {len(results)} items equal")


if __name__ == "__main__":
    main()
