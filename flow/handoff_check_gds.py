import os
import sys

import klayout.db as db

path = os.environ["CHECK_FILE"]
design = os.environ["DESIGN"]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


pins = {}
macros = []
with open(os.environ["CHECK_MANIFEST"]) as channel:
    for line in channel:
        words = line.split()
        if words[0] == "die":
            die = db.DBox(*(float(value) for value in words[1:5]))
        elif words[0] == "pin":
            pins[words[1].strip("{}")] = words[2:]
        elif words[0] == "macros":
            macros = line.split("{", 1)[1].rstrip().rstrip("}").split()

layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    sys.exit(f"FAIL {path} can't be read: {error}\nCHECK gds {path}: 1 failures")

# one top cell, the block, on the die outline
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, not {design}")
top = layout.cell(design)
if top is None:
    sys.exit(f"CHECK gds {path}: no cell {design}")
outline_index = layout.find_layer(189, 4)
outline = top.dbbox_per_layer(outline_index) if outline_index is not None else db.DBox()
if outline != die:
    fail(f"outline {outline} against the die {die}")
if not top.dbbox().inside(die):
    fail(f"shapes reach out of the die, to {top.dbbox()}")


def drawn(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index is not None and not top.bbox_per_layer(index).empty()


# the block's metals drawn and filled; on TopMetal2, which carries the chip's wiring and strap pair (customer's
# requirements, Floorplan and Power), only floating filler: nothing on any other datatype, no filler in the strap
# pair's corridor (flow/taps.tcl) and none within the filler's clearance of the outline
for name, layer in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
                    ("TopMetal1", 126)):
    wiring = drawn(layer, 0)
    fill = drawn(layer, 22)
    print(f"{name:9} wiring {'yes' if wiring else 'no':3}  fill {'yes' if fill else 'no'}")
    if not wiring:
        fail(f"nothing drawn on {name}")
    if not fill:
        fail(f"no fill on {name}")
topmetal2 = [info.datatype for info in layout.layer_infos() if info.layer == 134
             and not top.bbox_per_layer(layout.find_layer(info)).empty()]
print(f"TopMetal2 datatypes with shapes: {topmetal2 or 'none'}")
if [datatype for datatype in topmetal2 if datatype != 22]:
    fail(f"TopMetal2 shapes on datatypes {[datatype for datatype in topmetal2 if datatype != 22]}, not only filler (22)")
if 22 not in topmetal2:
    fail("no TopMetal2 filler")
else:
    width = float(os.environ["TM2_STRAP_WIDTH"])
    space = float(os.environ["TM2_STRAP_SPACE"])
    clearance = float(os.environ["TM2_FILL_CLEARANCE"])
    middle = die.bottom + die.height() / 2
    corridor = db.DBox(die.left, middle - width - space / 2 - clearance, die.right, middle + width + space / 2 + clearance)
    filler = db.Region(top.begin_shapes_rec(layout.find_layer(134, 22)))
    in_corridor = filler.interacting(db.Region(corridor.to_itype(layout.dbu)))
    inner = db.Region(die.enlarged(-clearance, -clearance).to_itype(layout.dbu))
    at_edge = filler.not_inside(inner)
    print(f"TopMetal2 filler: {filler.count()} shapes, {100 * filler.area() * layout.dbu ** 2 / die.area():.2f}% of the "
          f"die; corridor y {corridor.bottom:.3f} to {corridor.top:.3f} um")
    if not in_corridor.is_empty():
        box = in_corridor.bbox().to_dtype(layout.dbu)
        fail(f"{in_corridor.count()} TopMetal2 filler shapes in the strap pair's corridor, such as at {box}")
    if not at_edge.is_empty():
        box = at_edge.bbox().to_dtype(layout.dbu)
        fail(f"{at_edge.count()} TopMetal2 filler shapes within {clearance} um of the outline, within {box}")

# the memories and the standard cells as the kit's full layouts, not empty abstracts
for macro in macros:
    cell = layout.cell(macro)
    if cell is None:
        fail(f"no cell {macro}")
    elif cell.bbox().empty() or len(list(cell.each_inst())) + sum(
            cell.shapes(index).size() for index in layout.layer_indexes()) == 0:
        fail(f"cell {macro} is empty")
instances = sum(1 for _ in top.each_inst())
print(f"{instances} instances in {design}, {layout.cells()} cells")

# a label on every pin, on its layer's text datatype
labels = set()
for layer in (10, 30, 126):
    index = layout.find_layer(layer, 25)
    if index is not None:
        labels.update(shape.text_string for shape in top.shapes(index).each() if shape.is_text())
missing = sorted((set(pins) | {"VDD", "VSS"}) - labels)
if missing:
    fail(f"{len(missing)} pins without a label, such as {missing[:3]}")

if failures:
    print(f"CHECK gds {path}: {len(failures)} failures")
    sys.exit(1)
print(f"CHECK gds {path}: passed")
