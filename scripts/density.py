"""Global density of each layer with a density rule in the filled GDS, for the hand-off checklist.

    $PYTHON_EXE scripts/density.py GDS [TOP]

For each layer: the merged area of its drawing and fill shapes over the whole hierarchy, the kit's SRAMs and cells
included, divided by the die area (the outline on 189/4). Prints one line a layer and a last line with the time.
This gives figures only; the sign-off's drc check, which runs the kit's density rules, is what judges them. A
missing outline or an unreadable file stops the script with an error.
"""
import json
import os
import sys
import time

try:
    import klayout.db as db
except ImportError:
    import pya as db

if len(sys.argv) not in (2, 3):
    sys.exit(__doc__)
path = sys.argv[1]
start = time.time()
layout = db.Layout()
layout.read(path)
top = layout.cell(sys.argv[2]) if len(sys.argv) == 3 else layout.top_cell()
if top is None:
    sys.exit(f"density: no top cell in {path}")
outline_index = layout.find_layer(189, 4)
if outline_index is None or top.bbox_per_layer(outline_index).empty():
    sys.exit("density: no die outline on 189/4")
die = top.dbbox_per_layer(outline_index)
die_area = die.width() * die.height()

# layer, drawing and fill datatypes (IHP SG13G2 layer map); Activ and GatPoly fill is datatype 22 as for metals
layers = [("Activ", 1, (0, 22)), ("GatPoly", 5, (0, 22)), ("Metal1", 8, (0, 22)), ("Metal2", 10, (0, 22)),
          ("Metal3", 30, (0, 22)), ("Metal4", 50, (0, 22)), ("Metal5", 67, (0, 22)), ("TopMetal1", 126, (0, 22)),
          ("TopMetal2", 134, (0, 22))]
# the kit's global bounds for each layer, from its rule deck's table (minimum, maximum; None where there is none)
with open(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/"
                       "sg13g2_tech_default.json")) as channel:
    rule = json.load(channel)["drc_rules"]
bounds = {"Activ": ("AFil_g", "AFil_g1"), "GatPoly": ("GFil_g", None), "TopMetal1": ("TM1_c", "TM1_d"),
          "TopMetal2": ("TM2_c", "TM2_d")}
bounds["Metal1"] = ("M1_j", "M1_k")
for number in range(2, 6):
    bounds[f"Metal{number}"] = ("Mn_j", "Mn_k")


def bound_text(name):
    low, high = (rule[key] * 100 if key else None for key in bounds[name])
    return f"kit {low:.0f}% ({bounds[name][0]})" + (f" to {high:.0f}% ({bounds[name][1]})" if high else " or more")


store = db.DeepShapeStore()
store.threads = 4
print(f"density of {path}, die {die.width():.2f} x {die.height():.2f} um")
for name, number, datatypes in layers:
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), store)
    area = region.merged().area() * layout.dbu * layout.dbu
    print(f"{name:10} {100.0 * area / die_area:6.2f}%  {bound_text(name)}")
print(f"density: {time.time() - start:.0f} s")
