# GDS of the pfb block, streamed from its DEF with the kit's cell and SRAM layouts
#
# Usage: klayout -zz -r flow/merge_gds.py -rd design=IN.def -rd views=views.txt -rd top=pfb -rd gds=OUT.gds

import os
import sys

import klayout.db as db

# Read the view list
lefs, gds_files, layer_map, tech_file = [], [], None, None
with open(views) as text:
    for line in text:
        kind, path = line.split(None, 1)
        path = path.strip()
        if kind == "lef":
            lefs.append(path)
        elif kind == "gds":
            gds_files.append(path)
        elif kind == "map":
            layer_map = path
        elif kind == "lyt":
            tech_file = path
for path in lefs + gds_files + [layer_map, tech_file, design]:
    if not path or not os.path.exists(path):
        sys.exit("merge_gds: missing %s" % path)

# Take the kit's stream-out options, but name every LEF by its full path,
# because the technology's own paths count from the DEF's folder and a DEF
# read from elsewhere would lose its vias with only a warning
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = layer_map
options.lefdef_config = config

layout = db.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit("merge_gds: no cell %s in %s" % (top, design))
print("merge_gds: read", design)

# Empty the abstracts of the cells and SRAMs, keep the DEF's vias, and copy
# each real layout with its own subcells. Both SRAMs hold subcells of the same
# names, so the files are not read into one layout.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstracts.add(cell.name)
filled = set()
for path in gds_files:
    source = db.Layout()
    source.read(path)
    for name in sorted(abstracts - filled):
        if source.has_cell(name):
            layout.cell(name).copy_tree(source.cell(name))
            filled.add(name)
    print("merge_gds: read", path)

# Every placed cell must now have a layout
used = set(layout.cell(inst.cell_index).name for inst in top_cell.each_inst())
empty = sorted((used & abstracts) - filled)
if empty:
    sys.exit("merge_gds: no layout for %d cells: %s" % (len(empty), " ".join(empty[:10])))

# Keep only what the top cell uses
out = db.Layout()
out.dbu = layout.dbu
out.create_cell(top).copy_tree(top_cell)
out.write(gds)
print("merge_gds: wrote", gds, "with", sum(1 for _ in out.each_cell()), "cells")
