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


# the block's metals drawn and filled, and nothing on TopMetal2, which is the chip's (customer's requirements,
# Floorplan): no wiring, fill, pin or label on any of its datatypes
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
if topmetal2:
    fail(f"shapes on TopMetal2 (datatypes {topmetal2}), which is the chip's")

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
