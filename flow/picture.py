"""Small picture of a layout for the run records: PICTURE_GDS in, PICTURE_PNG out (800 pixels wide).

Metal2 to Metal5 and TopMetal1 are drawn in their own colours, the macros' own drawing included; run with the KLayout Python
module ($PYTHON_EXE). Fill shapes would hide the routing, so the GDS to draw is the one before fill.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

source = os.environ["PICTURE_GDS"]
target = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "800"))

# IHP SG13G2 drawing layers and the colours they are drawn in
LAYERS = [
    ("Metal2", 10, 0, 0x4A90D9),
    ("Metal3", 30, 0, 0x50B050),
    ("Metal4", 50, 0, 0xD9A03A),
    ("Metal5", 67, 0, 0xC04040),
    ("TopMetal1", 126, 0, 0x8040C0),
]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
if top is None:
    sys.exit(f"{source} has no single top cell")
box = top.dbbox()
height = max(1, round(width * box.height() / box.width()))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(source, True)
view.max_hier()
view.clear_layers()
for name, number, datatype, colour in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/{datatype}@{index + 1}"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_box(box)
view.save_image_with_options(target, width, height, 0, 0, 0, box, False)
print(f"picture of {source}: {width} x {height} pixels, {target}")
