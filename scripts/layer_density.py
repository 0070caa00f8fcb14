#!/usr/bin/env python3
# Drawn density of each layer of a finished GDS

import argparse
import sys

import klayout.db as db

# IHP SG13G2 drawing layers and the kit's least densities: over the whole
# chip, and in any 800 x 800 um window with fill
LAYERS = {
    "Activ": ((1, 0), 35.0, None),
    "Metal1": ((8, 0), 35.0, 25.0),
    "Metal2": ((10, 0), 35.0, 25.0),
    "Metal3": ((30, 0), 35.0, 25.0),
    "Metal4": ((50, 0), 35.0, 25.0),
    "Metal5": ((67, 0), 35.0, 25.0),
    "TopMetal1": ((126, 0), 25.0, None),
    "TopMetal2": ((134, 0), 25.0, None),
}
WINDOW_UM = 800.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"layer_density: FAIL no cell {args.top} in {args.gds}")
        sys.exit(1)
    box = top.dbbox()
    die = box.width() * box.height()
    print(f"layer_density: {args.top} {box.width():.2f} x {box.height():.2f} um, windows of {WINDOW_UM:g} um stepped by half")

    # Step windows by half their size, the last one flush with the far edge
    def starts(length):
        points = [0.0]
        while points[-1] + WINDOW_UM < length:
            points.append(min(points[-1] + WINDOW_UM / 2.0, length - WINDOW_UM))
        return points

    windows = [db.DBox(box.left + x, box.bottom + y, box.left + x + WINDOW_UM, box.bottom + y + WINDOW_UM)
               for x in starts(box.width()) for y in starts(box.height())]
    print("layer        density   kit least   least in a window   kit least in a window")
    for name, ((layer, datatype), least, window_least) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            region = db.Region()
        else:
            region = db.Region(top.begin_shapes_rec(index))
            region.merge()
        density = 100.0 * region.area() * layout.dbu ** 2 / die
        worst = ""
        if window_least is not None:
            values = []
            for window in windows:
                clip = region & db.Region(window.to_itype(layout.dbu))
                values.append(100.0 * clip.area() * layout.dbu ** 2 / (window.width() * window.height()))
            worst = f"{min(values):6.1f}%"
        window_text = f"{window_least:.0f}%" if window_least is not None else "-"
        print(f"{name:11} {density:7.1f}%   {least:7.0f}%   {worst:>17}   {window_text:>21}")


if __name__ == "__main__":
    main()
