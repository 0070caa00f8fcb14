# Layout picture, drawn by KLayout from the shapes of flow/picture.tcl
#
# Usage: klayout -zz -r flow/picture.py -rd shapes=SHAPES.txt -rd png=OUT.png [-rd width=PIXELS]
#        [-rd window="X0 Y0 X1 Y1"] (um)

import klayout.db as db
import klayout.lay as lay

# Kind of shape: layer number, fill colour, frame colour, dither pattern
STYLES = {
    "die": (1, 0xffffff, 0x000000, 1),
    "blockage": (2, 0xffe0a0, 0xc08000, 5),
    "fence": (3, 0xc0f0c0, 0x008000, 5),
    "cell": (4, 0x6080ff, 0x6080ff, 0),
    "fenced": (5, 0x00a000, 0x00a000, 0),
    "macro": (6, 0xb0b0b0, 0x404040, 0),
    "strap": (7, 0xff4040, 0xff4040, 0),
    "pin": (8, 0xff00ff, 0xff00ff, 0),
    "added": (9, 0xff8000, 0xa04000, 0),
    "repair": (10, 0xe000e0, 0x800080, 0),
    "spare": (11, 0xff8000, 0xa04000, 0),
    "wire": (12, 0x00b0b0, 0x008080, 0),
    "used": (13, 0xff0000, 0x800000, 0),
    "use50": (14, 0xfff080, 0xfff080, 0),
    "use70": (15, 0xffb040, 0xffb040, 0),
    "use90": (16, 0xff3030, 0xff3030, 0),
    "overflow": (17, 0x800080, 0x800080, 0),
}

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("pfb")
layers = {kind: layout.layer(style[0], 0) for kind, style in STYLES.items()}

# Read the shapes
with open(shapes) as text:
    for line in text:
        kind, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "pin":
            box = box.enlarged(3.0, 3.0)
        if kind in ("added", "repair"):
            box = box.enlarged(2.0, 2.0)
        if kind == "spare":
            box = box.enlarged(8.0, 8.0)
        if kind == "used":
            box = box.enlarged(4.0, 4.0)
        if kind == "wire":
            box = box.enlarged(0.5, 0.5)
        top.shapes(layers[kind]).insert(box)

# Draw them in a fixed order and colour
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, (number, fill, frame, dither) in STYLES.items():
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@1" % number
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
if globals().get("window"):
    view.zoom_box(db.DBox(*[float(value) for value in window.split()]))
pixels = int(globals().get("width", 1600))
view.save_image(png, pixels, pixels * 5 // 8)
print("picture: wrote", png)
