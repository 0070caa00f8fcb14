#!/usr/bin/env python3
# Damaged copy of a GDS

import argparse
import os
import sys

import klayout.db as db

# Kit layers and core site width
TOPMETAL1 = (126, 0)
METAL3 = (30, 0)
SITE_WIDTH = 0.48


def say(text):
    print(f"gds_damage: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one change.")
    parser.add_argument("input", help="GDS to copy")
    parser.add_argument("output", help="damaged copy")
    parser.add_argument("--top", default="pfb", help="top cell name")
    parser.add_argument("--damage", default="add-topmetal1",
                        choices=["add-topmetal1", "move-topmetal1", "move-instance", "add-metal3"])
    parser.add_argument("--cell", default="sg13g2_buf_1", help="cell whose first instance move-instance moves")
    options = parser.parse_args()

    # Read the layout
    say(f"reading {options.input}")
    layout = db.Layout()
    layout.read(options.input)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"gds_damage: no cell {options.top} in {options.input}")
    dbu = layout.dbu
    centre = top.bbox().center()

    # Add a 10 um square on TopMetal1 at the middle of the block
    if options.damage == "add-topmetal1":
        half = round(5.0 / dbu)
        box = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        top.shapes(layout.layer(*TOPMETAL1)).insert(box)
        say(f"added a TopMetal1 box ({TOPMETAL1[0]}/{TOPMETAL1[1]}) of 10 x 10 um at {box.to_dtype(dbu)} in {options.top}")

    # Move the lowest TopMetal1 shape of the top cell by 1 um east
    elif options.damage == "move-topmetal1":
        index = layout.find_layer(*TOPMETAL1)
        shapes = [] if index is None else sorted(top.shapes(index).each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
        if not shapes:
            sys.exit(f"gds_damage: no TopMetal1 shape in {options.top}")
        before = shapes[0].bbox().to_dtype(dbu)
        shapes[0].transform(db.Trans(round(1.0 / dbu), 0))
        say(f"moved the TopMetal1 shape at {before} by 1 um east, to {shapes[0].bbox().to_dtype(dbu)}")

    # Move the first instance of a cell by one site east
    elif options.damage == "move-instance":
        cell = layout.cell(options.cell)
        instances = [] if cell is None else sorted(
            (instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()),
            key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
        if not instances:
            sys.exit(f"gds_damage: no instance of {options.cell} in {options.top}")
        instance = instances[0]
        before = instance.dcplx_trans
        instance.transform(db.Trans(round(SITE_WIDTH / dbu), 0))
        say(f"moved an instance of {options.cell} from {before} to {instance.dcplx_trans}, one site east")

    # Add a short Metal3 wire at the middle of the block
    else:
        half_width = round(0.1 / dbu)
        half_length = round(1.0 / dbu)
        box = db.Box(centre.x - half_width, centre.y - half_length, centre.x + half_width, centre.y + half_length)
        top.shapes(layout.layer(*METAL3)).insert(box)
        say(f"added a Metal3 box ({METAL3[0]}/{METAL3[1]}) of 0.2 x 2 um at {box.to_dtype(dbu)} in {options.top}")

    # Write beside the output and rename, so that a failed write leaves no half file
    partial = options.output + ".partial"
    writing = db.SaveLayoutOptions()
    writing.format = "GDS2"
    layout.write(partial, writing)
    os.replace(partial, options.output)
    say(f"wrote {options.output}")


if __name__ == "__main__":
    main()
