#!/usr/bin/env python3
# Abstract check against the routed layout

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
FORBIDDEN_LAYER = "TopMetal2"
BUCKET = 20000
SHOWN_FAULTS = 60

faults = []


def say(text):
    print(f"check_view_lef: {text}", flush=True)


def fault(text):
    faults.append(text)
    if len(faults) <= SHOWN_FAULTS:
        say(f"FAULT {text}")


def fail_now(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail_now(f"{path} is missing or empty")
    return path.read_text(errors="replace")


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def ordered(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# Parts of a rectangle that none of the cutters cover
def subtract(box, cutters):
    pieces = [box]
    for cut in cutters:
        left = []
        for piece in pieces:
            if not overlap(piece, cut):
                left.append(piece)
                continue
            x0, y0, x1, y1 = piece
            if cut[1] > y0:
                left.append((x0, y0, x1, cut[1]))
            if cut[3] < y1:
                left.append((x0, cut[3], x1, y1))
            low, high = max(y0, cut[1]), min(y1, cut[3])
            if cut[0] > x0:
                left.append((x0, low, cut[0], high))
            if cut[2] < x1:
                left.append((cut[2], low, x1, high))
        pieces = left
    return pieces


def where(box, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in box) + ")"


# Technology LEF: each routing layer's width and spacing to a wide shape by
# parallel run length, the metal of each via, and the manufacturing grid
def read_tech(path, units):
    text = read_text(path)
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) or not width:
            continue
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        runs = []
        if table:
            words = table.group(1).split()
            rows = [index for index, word in enumerate(words) if word == "WIDTH"]
            lengths = words[:rows[0]] if rows else []
            widest = words[rows[-1] + 2:] if rows else []
            if not lengths or len(widest) != len(lengths):
                fail_now(f"cannot read the spacing table of {name} in {path}")
            runs = [(round(float(length) * units), round(float(value) * units)) for length, value in zip(lengths, widest)]
        elif spacing:
            runs = [(0, round(float(spacing.group(1)) * units))]
        if runs:
            layers[name] = (round(float(width.group(1)) * units), runs)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, ordered(*(round(float(value) * units) for value in words[1:5]))))
        vias[name] = shapes
    for name in SIGNAL_LAYERS:
        if name not in layers:
            fail_now(f"no width or spacing of {name} in {path}")
    grid = re.search(r"^MANUFACTURINGGRID\s+([\d.]+)\s*;", text, re.M)
    if not grid:
        fail_now(f"no manufacturing grid in {path}")
    say(f"{Path(path).name}: {len(layers)} routing layers, {len(vias)} vias")
    return layers, vias, round(float(grid.group(1)) * units)


# Routed layout: pins, and every shape of the special and regular wiring on
# the metal layers, via metal included
class Layout:
    def __init__(self, units, die):
        self.units = units
        self.die = die
        self.pins = {}
        self.vias = {}
        self.rules = {}
        self.shapes = defaultdict(list)
        self.straps = defaultdict(set)
        self.nets = []


def def_header(text, path):
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        fail_now(f"no units or rectangular die area in {path}")
    return int(units.group(1)), tuple(int(value) for value in die.groups())


def section(text, name, path, needed=True):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not found:
        if needed:
            fail_now(f"no complete {name} section in {path}")
        return ""
    return found.group(1)


def statements(text):
    for item in text.split(";"):
        words = tokens_of(item)
        if words:
            yield words


def read_def(text, path, units, die, tech_layers, tech_vias):
    layout = Layout(units, die)
    widths = {name: width for name, (width, runs) in tech_layers.items()}
    layout.vias.update(tech_vias)
    for words in statements(section(text, "VIAS", path, needed=False)):
        layout.vias[words[1]] = design_via(words, path)
    for words in statements(section(text, "NONDEFAULTRULES", path, needed=False)):
        layout.rules[words[1]] = {words[index + 1]: int(words[index + 3]) for index, word in enumerate(words)
                                  if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH"}
    for words in statements(section(text, "PINS", path)):
        read_pin(layout, words, path)
    for words in statements(section(text, "SPECIALNETS", path)):
        read_wiring(layout, words, path, widths, special=True)
    for words in statements(section(text, "NETS", path)):
        read_wiring(layout, words, path, widths, special=False)
    return layout


# Metal of a via of the design: its rectangles, or the enclosures of a cut array
def design_via(words, path):
    if words[0] != "-":
        fail_now(f"cannot read the via '{' '.join(words[:4])}' in {path}")
    shapes = []
    values = {}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
        elif word == "RECT":
            numbers = [int(value) for value in words[index + 2:index + 10] if value not in "()"]
            shapes.append((words[index + 1], ordered(*numbers)))
            index += 10
        elif word in ("VIARULE", "PATTERN"):
            index += 2
        elif word == "LAYERS":
            values[word] = words[index + 1:index + 4]
            index += 4
        elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            values[word] = [int(value) for value in words[index + 1:index + 3]]
            index += 3
        elif word in ("ENCLOSURE", "OFFSET"):
            values[word] = [int(value) for value in words[index + 1:index + 5]]
            index += 5
        else:
            fail_now(f"cannot read '{word}' in via {words[1]} of {path}")
    if "LAYERS" in values:
        (cut_x, cut_y), (space_x, space_y), (rows, columns) = values["CUTSIZE"], values["CUTSPACING"], values["ROWCOL"]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        origin = values.get("ORIGIN", [0, 0])
        offset = values.get("OFFSET", [0, 0, 0, 0])
        enclosure = values["ENCLOSURE"]
        for layer, side in ((values["LAYERS"][0], 0), (values["LAYERS"][2], 2)):
            x, y = origin[0] + offset[side], origin[1] + offset[side + 1]
            reach_x, reach_y = half_x + enclosure[side], half_y + enclosure[side + 1]
            shapes.append((layer, (round(x - reach_x), round(y - reach_y), round(x + reach_x), round(y + reach_y))))
    return shapes


# Orientations of a placed pin, as maps of a point
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y)}


def read_pin(layout, words, path):
    name = words[1]
    direction, use = None, "SIGNAL"
    shapes = []
    placed = []
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("DIRECTION", "USE", "NET"):
            direction = words[index + 1] if word == "DIRECTION" else direction
            use = words[index + 1] if word == "USE" else use
            index += 2
        elif word in ("+", "SPECIAL", "PORT"):
            index += 1
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2
            shapes.append((layer, ordered(*(int(words[index + offset]) for offset in (1, 2, 5, 6)))))
            index += 8
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient not in TURNS:
                fail_now(f"pin {name} has the orientation {orient}, which this check does not read")
            for layer, box in shapes:
                (ax, ay), (bx, by) = TURNS[orient](box[0], box[1]), TURNS[orient](box[2], box[3])
                placed.append((layer, ordered(ax + x, ay + y, bx + x, by + y)))
            shapes = []
            index += 6
        else:
            fail_now(f"cannot read '{word}' in pin {name} of {path}")
    if shapes:
        fail_now(f"pin {name} of {path} is not placed")
    layout.pins[name] = (direction, use, sorted(placed))


def read_wiring(layout, words, path, widths, special):
    if words[0] != "-":
        fail_now(f"cannot read the net '{' '.join(words[:4])}' in {path}")
    name = words[1]
    number = len(layout.nets)
    layout.nets.append(name)
    rule = {}
    index = 2
    while index < len(words) and words[index] != "+":
        index += 1
    while index < len(words):
        word = words[index]
        if word == "NONDEFAULTRULE":
            if words[index + 1] not in layout.rules:
                fail_now(f"net {name} uses the unknown rule {words[index + 1]} in {path}")
            rule = layout.rules[words[index + 1]]
            index += 2
        elif word in ("ROUTED", "FIXED", "COVER", "NEW"):
            index = read_path(layout, words, index + 1, path, number, widths, rule, special)
        elif word == "RECT" and special:
            numbers = [int(value) for value in words[index + 2:index + 10] if value not in "()"]
            layout.shapes[words[index + 1]].append((ordered(*numbers), number))
            index += 10
        elif word in ("POLYGON", "VIA", "SHIELD"):
            fail_now(f"net {name} holds a {word} statement, which this check does not read")
        else:
            index += 1


# One path of wiring: segments, rectangles and vias, from the layer that
# opens it
def read_path(layout, words, index, path, number, widths, rule, special):
    name = layout.nets[number]
    layer = words[index]
    index += 1
    width = None
    if special:
        width = int(words[index])
        index += 1
    points = []
    extensions = []
    taper = False
    while index < len(words):
        word = words[index]
        if word == "+" and special and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word in ("NEW", "+") or (word in ("ROUTED", "FIXED", "COVER") and not special):
            break
        elif word in ("TAPER", "MASK", "VIRTUAL"):
            taper = taper or word == "TAPER"
            if word == "VIRTUAL":
                points, extensions = [], []
            index += 2 if word == "MASK" else 1
        elif word == "TAPERRULE":
            fail_now(f"net {name} holds TAPERRULE, which this check does not read")
        elif word == "(":
            last = points[-1] if points else (None, None)
            x, y = words[index + 1], words[index + 2]
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if words[index + 3] == ")":
                extensions.append(None)
                index += 4
            else:
                extensions.append(int(words[index + 3]))
                index += 5
            if len(points) >= 2:
                segment = width if special else widths.get(layer, 0) if taper else rule.get(layer, widths.get(layer, 0))
                default = 0 if special else segment // 2
                ends = [default if extension is None else extension for extension in extensions[-2:]]
                add_segment(layout, layer, points[-2], points[-1], segment, ends, number)
        elif word == "RECT":
            numbers = [int(value) for value in words[index + 2:index + 6]]
            x, y = points[-1]
            layout.shapes[layer].append(((x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]), number))
            index += 7
        elif word in layout.vias:
            if not points:
                fail_now(f"via {word} of net {name} has no point in {path}")
            x, y = points[-1]
            count_x, count_y, step_x, step_y = 1, 1, 0, 0
            index += 1
            if index < len(words) and words[index] in TURNS:
                if words[index] != "N":
                    fail_now(f"via {word} of net {name} is turned, which this check does not read")
                index += 1
            if index < len(words) and words[index] == "DO":
                count_x, count_y = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
                index += 7
            other = layer
            for via_layer, box in layout.vias[word]:
                if via_layer != layer and via_layer in widths:
                    other = via_layer
                for column in range(count_x):
                    for row in range(count_y):
                        dx, dy = x + column * step_x, y + row * step_y
                        layout.shapes[via_layer].append(((box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy), number))
            layer = other
        else:
            fail_now(f"cannot read '{word}' in the wiring of net {name} in {path}")
    return index


def add_segment(layout, layer, start, end, width, ends, number):
    half = width / 2
    if start > end:
        start, end = end, start
        ends = ends[::-1]
    if start[1] == end[1]:
        box = (start[0] - ends[0], start[1] - half, end[0] + ends[1], start[1] + half)
    elif start[0] == end[0]:
        box = (start[0] - half, start[1] - ends[0], start[0] + half, end[1] + ends[1])
    else:
        fail_now(f"net {layout.nets[number]} has a diagonal wire on {layer}, which this check does not read")
    box = tuple(int(round(value)) for value in box)
    layout.shapes[layer].append((box, number))
    if layer == SUPPLY_LAYER and layout.nets[number] in SUPPLIES:
        layout.straps[layout.nets[number]].add(box)


# Abstract: the one macro with its pins and obstructions, moved onto the
# layout's coordinates
def read_lef(path, top, units, die):
    text = read_text(path)
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if macros != [top]:
        fail_now(f"{path} holds the macros {macros}, expected {top} alone")
    body = re.search(rf"^MACRO\s+{re.escape(top)}\s*\n(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not body or not re.search(r"^END\s+LIBRARY\s*$", text[body.end():], re.M):
        fail_now(f"{path} is cut off before END {top} and END LIBRARY")
    lines = body.group(1).splitlines()
    macro = {"class": None, "size": None, "origin": (0, 0), "pins": {}, "obs": defaultdict(list)}
    line_number = 0

    def scaled(value):
        number = float(value) * units
        if abs(number - round(number)) > 1e-6:
            fault(f"{Path(path).name}: {value} is off the {1 / units:g} um grid")
        return round(number)

    def next_words():
        nonlocal line_number
        while line_number < len(lines):
            line_number += 1
            words = tokens_of(lines[line_number - 1])
            if words:
                return words
        fail_now(f"{path} is cut off in macro {top}")

    def unreadable():
        fail_now(f"cannot read '{lines[line_number - 1].strip()}' in {path}")

    def shapes_until_end():
        shapes = []
        layer = None
        while True:
            words = next_words()
            if words[0] == "END":
                return shapes
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) >= 6:
                shapes.append((layer, ordered(*(scaled(value) + die[index % 2] for index, value in enumerate(words[1:5])))))
            else:
                unreadable()

    while line_number < len(lines):
        words = tokens_of(lines[line_number])
        line_number += 1
        if not words or words[0] in ("FOREIGN", "SYMMETRY", "SITE"):
            continue
        if words[0] == "CLASS":
            macro["class"] = words[1]
        elif words[0] == "SIZE" and len(words) >= 5 and words[2] == "BY":
            macro["size"] = (scaled(words[1]), scaled(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = (scaled(words[1]), scaled(words[2]))
        elif words[0] == "PIN":
            name = words[1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": [], "antenna": False}
            while True:
                words = next_words()
                if words[:2] == ["END", name]:
                    break
                if words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    pin["antenna"] = True
                elif words[0] == "PORT":
                    pin["shapes"].extend(shapes_until_end())
                elif not (words[0] == "SHAPE" or words[0].startswith("ANTENNA")):
                    unreadable()
            if name in macro["pins"]:
                fault(f"{Path(path).name}: pin {name} is written twice")
            macro["pins"][name] = pin
        elif words[0] == "OBS":
            for layer, box in shapes_until_end():
                macro["obs"][layer].append(box)
        else:
            unreadable()
    return macro


# Uncovered parts of the outline on one layer: slabs between the obstructions'
# x coordinates, each with the y intervals that nothing covers
def uncovered(outline, boxes):
    edges = {x for box in boxes for x in (box[0], box[2]) if outline[0] < x < outline[2]}
    xs = sorted({outline[0], outline[2]} | edges)
    waiting = sorted(boxes)
    active = []
    pieces = []
    start = 0
    for x0, x1 in zip(xs, xs[1:]):
        while start < len(waiting) and waiting[start][0] <= x0:
            active.append(waiting[start])
            start += 1
        active = [box for box in active if box[2] > x0]
        y = outline[1]
        for low, high in sorted((box[1], box[3]) for box in active if box[2] >= x1):
            if low > y:
                pieces.append((x0, y, x1, min(low, outline[3])))
            y = max(y, high)
            if y >= outline[3]:
                break
        if y < outline[3]:
            pieces.append((x0, y, x1, outline[3]))
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


# Connected groups of the uncovered pieces. Pieces of one slab never touch, so
# only neighbouring slabs can join.
def components(pieces):
    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_left_edge = defaultdict(list)
    for index, piece in enumerate(pieces):
        by_left_edge[piece[0]].append(index)
    for index, piece in enumerate(pieces):
        for other in by_left_edge.get(piece[2], []):
            if pieces[other][1] < piece[3] and piece[1] < pieces[other][3]:
                parent[root(index)] = root(other)
    groups = defaultdict(list)
    for index, piece in enumerate(pieces):
        groups[root(index)].append(piece)
    return list(groups.values())


def bucket_keys(box):
    for column in range(int(box[0]) // BUCKET, int(box[2] - 1) // BUCKET + 1):
        for row in range(int(box[1]) // BUCKET, int(box[3] - 1) // BUCKET + 1):
            yield column, row


# Access box of a pin: from the die edge that it lies on to its inner side,
# and wider than the pin along the edge by the access margin. The margin is
# the spacing to a wide shape over a run as long as the box is deep, plus
# half of what the pin lacks of the layer's width, on the manufacturing grid.
def access_box(box, outline, layer, tech_layers, grid):
    gaps = [(box[0] - outline[0], "west"), (outline[2] - box[2], "east"),
            (box[1] - outline[1], "south"), (outline[3] - box[3], "north")]
    edge = min(gaps, key=lambda gap: gap[0])[1]
    x0, y0, x1, y1 = box
    x0 = outline[0] if edge == "west" else x0
    x1 = outline[2] if edge == "east" else x1
    y0 = outline[1] if edge == "south" else y0
    y1 = outline[3] if edge == "north" else y1
    across = edge in ("west", "east")
    depth, along = (x1 - x0, y1 - y0) if across else (y1 - y0, x1 - x0)
    width, runs = tech_layers[layer]
    spacing = [value for length, value in runs if length <= depth][-1]
    margin = spacing + max(0, width - along) / 2
    margin = int(-(-margin // grid) * grid)
    if across:
        return edge, margin, [x0, max(outline[1], y0 - margin), x1, min(outline[3], y1 + margin)]
    return edge, margin, [max(outline[0], x0 - margin), y0, min(outline[2], x1 + margin), y1]


def check_layer(layer, outline, obstructions, pins, shapes, nets, tech_layers, grid, units, lef_name):
    # Obstructions inside the outline and off every pin
    for box in obstructions:
        if not inside(box, outline):
            fault(f"{lef_name}: {layer} obstruction {where(box, units)} reaches outside the outline")
    for name, box in pins:
        for obstruction in obstructions:
            if overlap(box, obstruction):
                fault(f"{lef_name}: {layer} obstruction {where(obstruction, units)} covers pin {name}")
                break

    # Access boxes, each cut at the middle of the gap to a neighbour on the
    # same edge whose box it would overlap
    access = {name: (box, *access_box(box, outline, layer, tech_layers, grid)) for name, box in pins}
    for edge in ("west", "east", "south", "north"):
        axis = 1 if edge in ("west", "east") else 0
        row = sorted((entry[0][axis], name) for name, entry in access.items() if entry[1] == edge)
        for (_, low_name), (_, high_name) in zip(row, row[1:]):
            low, high = access[low_name], access[high_name]
            if low[3][axis + 2] > high[3][axis]:
                middle = (low[0][axis + 2] + high[0][axis]) / 2
                low[3][axis + 2] = middle
                high[3][axis] = middle
    boxes = {name: tuple(entry[3]) for name, entry in access.items()}

    # Windows: connected parts of the outline that no obstruction covers, each
    # holding its pins within their access boxes and reaching the die edge
    pieces = uncovered(outline, obstructions)
    windows = components(pieces)
    shared = 0
    for window in windows:
        held = sorted(name for name, box in pins if any(overlap(box, piece) for piece in window))
        span = (min(piece[0] for piece in window), min(piece[1] for piece in window),
                max(piece[2] for piece in window), max(piece[3] for piece in window))
        if not held:
            fault(f"{lef_name}: {layer} opening {where(span, units)} holds no pin")
            continue
        if not (span[0] == outline[0] or span[1] == outline[1] or span[2] == outline[2] or span[3] == outline[3]):
            fault(f"{lef_name}: {layer} window {where(span, units)} of pin {held[0]} does not reach the die edge")
        if len(held) > 1:
            shared += 1
            axis = 1 if access[held[0]][1] in ("west", "east") else 0
            row = sorted(held, key=lambda name: access[name][0][axis])
            for low, high in zip(row, row[1:]):
                gap = access[high][0][axis] - access[low][0][axis + 2]
                if access[low][1] != access[high][1] or gap >= access[low][2] + access[high][2]:
                    fault(f"{lef_name}: {layer} one window holds pins {low} and {high}, "
                          f"{gap / units:.3f} um apart, more than twice the access margin")
        for piece in window:
            beyond = subtract(piece, [boxes[name] for name in held])
            if beyond:
                fault(f"{lef_name}: {layer} window {where(beyond[0], units)} reaches beyond the access margin of pin {held[0]}")
                break

    # Routed shapes: none in a window outside the pins. Collect those in each
    # access box, which alone may keep a part of the box obstructed.
    index = defaultdict(list)
    for piece in pieces:
        for key in bucket_keys(piece):
            index[key].append(piece)
    for name, box in boxes.items():
        for key in bucket_keys(box):
            index[key].append(name)
    pin_boxes = [box for name, box in pins]
    in_access = defaultdict(list)
    for shape, number in shapes:
        if not inside(shape, outline):
            fault(f"{lef_name}: {layer} wiring of net {nets[number]} {where(shape, units)} lies outside the outline")
            continue
        seen = set()
        for key in bucket_keys(shape):
            for item in index.get(key, ()):
                if item in seen:
                    continue
                seen.add(item)
                if isinstance(item, str):
                    if overlap(shape, boxes[item]):
                        in_access[item].append(shape)
                elif overlap(shape, item):
                    loose = subtract(intersection(shape, item), pin_boxes)
                    if loose:
                        owner = next((name for name, box in boxes.items() if overlap(loose[0], box)), None)
                        place = f"in the window of pin {owner}" if owner else "outside every obstruction"
                        fault(f"{lef_name}: {layer} wiring of net {nets[number]} {where(loose[0], units)} lies {place}")
    for name, box in sorted(boxes.items()):
        for obstruction in obstructions:
            if overlap(box, obstruction):
                left = subtract(intersection(box, obstruction), in_access[name])
                if left:
                    fault(f"{lef_name}: {layer} window of pin {name} is obstructed at {where(left[0], units)}, "
                          f"inside its access margin, where the layout draws nothing")
                    break

    margins = sorted({entry[2] for entry in access.values()})
    text = f"{layer}: {len(obstructions)} obstruction rectangles, {len(windows)} windows for {len(pins)} pins"
    if shared:
        text += f" ({shared} shared by pins closer than twice the margin)"
    if margins:
        text += f", access margin {margins[0] / units:.3f} to {margins[-1] / units:.3f} um"
    say(f"{text}, {len(shapes)} routed shapes")
    return len(windows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True, help="kit set-up of the build, which names the technology LEF")
    parser.add_argument("lef")
    options = parser.parse_args()
    lef_name = Path(options.lef).name

    # Read the routed layout, the kit's technology LEF and the abstract
    tech_lef = re.search(r"^set\s+kit_tech_lef\s+(\S+)", read_text(options.kit), re.M)
    if not tech_lef:
        fail_now(f"no kit_tech_lef in {options.kit}")
    def_text = read_text(options.def_file)
    units, die = def_header(def_text, options.def_file)
    tech_layers, tech_vias, grid = read_tech(tech_lef.group(1), units)
    say(f"reading {options.def_file}")
    layout = read_def(def_text, options.def_file, units, die, tech_layers, tech_vias)
    del def_text
    say(f"{Path(options.def_file).name}: {len(layout.pins)} pins, {len(layout.nets)} nets, "
        f"{sum(len(layout.shapes[layer]) for layer in SIGNAL_LAYERS)} routed shapes on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    macro = read_lef(options.lef, options.top, units, die)

    # Outline
    if macro["class"] != "BLOCK":
        fault(f"{lef_name}: {options.top} is of class {macro['class']}, expected BLOCK")
    if macro["size"] != (die[2] - die[0], die[3] - die[1]):
        size = "none" if macro["size"] is None else f"{macro['size'][0] / units:.3f} by {macro['size'][1] / units:.3f} um"
        fault(f"{lef_name}: SIZE {size} differs from the die area {(die[2] - die[0]) / units:.3f} by {(die[3] - die[1]) / units:.3f} um")
    if macro["origin"] != (0, 0):
        fault(f"{lef_name}: ORIGIN {macro['origin'][0] / units:.3f} {macro['origin'][1] / units:.3f} is not 0 0")

    # Pins: the same names, directions, uses and shapes as the layout's
    pins_by_layer = defaultdict(list)
    for name, (direction, use, shapes) in sorted(layout.pins.items()):
        if name not in SUPPLIES:
            for layer, box in shapes:
                pins_by_layer[layer].append((name, box))
        pin = macro["pins"].get(name)
        if pin is None:
            fault(f"{lef_name}: pin {name} of the layout is missing")
            continue
        if pin["direction"] != direction:
            fault(f"{lef_name}: pin {name} is {pin['direction']}, the layout has {direction}")
        if pin["use"] != use:
            fault(f"{lef_name}: pin {name} has USE {pin['use']}, the layout has {use}")
        if sorted(pin["shapes"]) != shapes:
            for layer, box in sorted(set(pin["shapes"]) - set(shapes))[:3]:
                fault(f"{lef_name}: pin {name} has {layer} {where(box, units)}, which the layout does not")
            for layer, box in sorted(set(shapes) - set(pin["shapes"]))[:3]:
                fault(f"{lef_name}: pin {name} lacks {layer} {where(box, units)} of the layout")
            if set(pin["shapes"]) == set(shapes):
                fault(f"{lef_name}: pin {name} repeats a shape")
        if name not in SUPPLIES and not pin["antenna"]:
            fault(f"{lef_name}: pin {name} carries no antenna gate or diffusion area")
    for name in sorted(set(macro["pins"]) - set(layout.pins)):
        fault(f"{lef_name}: pin {name} is not in the layout")
    signal_pins = sum(len(entries) for entries in pins_by_layer.values())
    say(f"{lef_name}: {len(macro['pins'])} pins for {len(layout.pins)} in the layout, {signal_pins} signal pins")

    # Supply pins: every strap of the layout on the supply layer, and nothing else
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        straps = {(SUPPLY_LAYER, box) for box in layout.straps[name]}
        drawn = set(pin["shapes"])
        if not straps:
            fault(f"{lef_name}: the layout has no {SUPPLY_LAYER} strap of {name}")
        if len(drawn) != len(pin["shapes"]):
            fault(f"{lef_name}: {name} repeats a shape")
        for layer, box in sorted(straps - drawn):
            fault(f"{lef_name}: {name} lacks the {layer} strap {where(box, units)}")
        for layer, box in sorted(drawn - straps):
            fault(f"{lef_name}: {name} has {layer} {where(box, units)}, which is no strap of the layout")
        say(f"{lef_name}: {name} has {len(pin['shapes'])} shapes for {len(straps)} {SUPPLY_LAYER} straps of the layout")

    # Nothing on the chip's layer, and obstructions on the signal layers alone
    for name, pin in sorted(macro["pins"].items()):
        if any(layer == FORBIDDEN_LAYER for layer, box in pin["shapes"]):
            fault(f"{lef_name}: pin {name} has a shape on {FORBIDDEN_LAYER}")
    for name, pin in sorted(macro["pins"].items()):
        for layer, box in pin["shapes"]:
            for obstruction in macro["obs"].get(layer, []):
                if overlap(box, obstruction):
                    fault(f"{lef_name}: {layer} obstruction {where(obstruction, units)} covers the abstract's pin {name}")
                    break
    for layer in sorted(set(macro["obs"]) - set(SIGNAL_LAYERS)):
        fault(f"{lef_name}: {len(macro['obs'][layer])} obstructions on {layer}, expected on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} alone")

    # Obstructions, windows and routed shapes of each signal layer
    windows = 0
    for layer in SIGNAL_LAYERS:
        windows += check_layer(layer, die, macro["obs"].get(layer, []), pins_by_layer.get(layer, []), layout.shapes.get(layer, []),
                               layout.nets, tech_layers, grid, units, lef_name)
    rectangles = sum(len(boxes) for boxes in macro["obs"].values())

    if faults:
        if len(faults) > SHOWN_FAULTS:
            say(f"{len(faults) - SHOWN_FAULTS} more faults not shown")
        fail_now(f"{len(faults)} faults in {options.lef}")
    say(f"PASS {options.lef}: {signal_pins} signal pins in {windows} windows, {rectangles} obstruction rectangles")


if __name__ == "__main__":
    main()
