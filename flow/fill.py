import json
import os
import resource
import sys
import time

try:
    import klayout.db as db
except ImportError:
    import pya as db


def need(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"fill: {name} is not set")
    return value


in_path = need("FILL_IN")
out_path = need("FILL_OUT")
top_name = os.environ.get("FILL_TOP") or os.environ.get("DESIGN") or "noddy_clu"
deck = os.path.join(need("PDK_ROOT"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
with open(deck) as channel:
    rule = json.load(channel)["drc_rules"]

# TopMetal2 carries the chip's wiring and its strap pair (customer's requirements, Floorplan and Power), and the block
# draws nothing on it but floating filler (plan, Release 1.1 decisions): the kit's filler pattern on the filler
# datatype only, macros included, at least the filler's clearance to drawn TopMetal2 (3 um) inside the outline, so
# that chip wiring at minimum spacing outside the edge keeps its distance, and nowhere in the corridor that holds the
# chip's strap pair (flow/taps.tcl: the two straps, the space between them and the clearance on either side). The chip
# removes it where it routes TopMetal2 over the block and redraws its own fill there.
strap_width = float(need("TM2_STRAP_WIDTH"))
strap_space = float(need("TM2_STRAP_SPACE"))
clearance = float(need("TM2_FILL_CLEARANCE"))
if abs(clearance - rule["TM2Fil_c"]) > 1e-9:
    sys.exit(f"fill: TM2_FILL_CLEARANCE {clearance} is not the kit's TM2Fil.c {rule['TM2Fil_c']}")

start = time.time()
layout = db.Layout()
layout.read(in_path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"fill: no cell {top_name} in {in_path}")
dbu = layout.dbu
die_index = layout.find_layer(189, 4)
die = top.dbbox_per_layer(die_index) if die_index is not None else db.DBox()
if die.empty():
    sys.exit("fill: the top cell has no outline on 189/4")
die_area = die.width() * die.height()
middle = die.bottom + die.height() / 2
corridor = db.DBox(die.left, middle - strap_width - strap_space / 2 - clearance,
                   die.right, middle + strap_width + strap_space / 2 + clearance)
print(f"fill: TopMetal2 corridor y {corridor.bottom:.3f} to {corridor.top:.3f} um", flush=True)


def um(value):
    return int(round(value / dbu))


def shapes(layer, where, depth=0):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    iterator = db.RecursiveShapeIterator(layout, top, index, where, False)
    iterator.min_depth = depth
    iterator.unselect_cells(macro_cells)
    return db.Region(iterator)


# Macros are every placed cell that is not from the standard-cell library or a via. Their own shapes are never
# read: on a layer that a macro uses, its outline grown by the largest keep-out distance is kept out as a whole.
macros = []
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sg13g2_") and not name.startswith("VIA_"):
        macros.append(instance)
macro_cells = sorted({instance.cell_index for instance in macros})

# Each entry: fill layer, whether the cells' outlines are kept out, pattern sizes as (width, height, space) from the
# kit's rule file, and the layers to keep away from with their distances. A second, smaller pattern takes what the
# first leaves.
margin = 0.01
specs = [
    dict(name="Activ", fill=(1, 22), outlines=True,
         patterns=[(rule["AFil_size_x"], rule["AFil_size_y"], rule["AFil_space"]),
                   (2 * rule["AFil_a1"], 2 * rule["AFil_a1"], rule["AFil_BigSmall_space"])],
         keep=[((1, 0), rule["AFil_c1"]), ((5, 0), rule["AFil_c"]), ((6, 0), rule["AFil_c"]),
               ((31, 0), rule["AFil_d"]), ((32, 0), rule["AFil_d"]), ((26, 0), rule["AFil_e"]),
               ((46, 21), rule["AFil_i"]), ((1, 23), 0.0)]),
    dict(name="GatPoly", fill=(5, 22), outlines=True,
         patterns=[(rule["GFil_size_x"], rule["GFil_size_y"], rule["GFil_space"])],
         keep=[((1, 0), rule["GFil_d"]), ((5, 0), rule["GFil_d"]), ((6, 0), rule["GFil_d"]),
               ((14, 0), rule["GFil_d"]), ((7, 21), rule["GFil_d"]), ((28, 0), rule["GFil_d"]),
               ((31, 0), rule["GFil_e"]), ((32, 0), rule["GFil_e"]), ((26, 0), rule["GFil_f"]),
               ((1, 22), rule["GFil_d"]), ((5, 23), 0.0)]),
]
# Metal1 to Metal5 are filled from the free space itself rather than by patterns: with the kit's pattern and a 2 um
# square alone, the die had 27% of Metal2, 31% of Metal3 and 34% of Metal4 against the 35% global minimum (M2.j to
# M4.j) and 800 um windows under the 25% minimum (M2Fil.h, M3Fil.h) in the drc check of run signoff-1, while a third
# of a placed window's area lay 0.42 um or more from Metal2 (MFil.c) in strips at least 1 um wide. The free space is
# cut by a grid of 4 um squares on a 5 um pitch (64% at most in open space, under the 75% maximum of MnFil.k; no
# piece over 5 um, MnFil.a2) and opened by half the 1 um smallest width (MnFil.a1); a piece that still has a part
# narrower than 1 um, or lies under 0.42 um from another (MnFil.b), is dropped whole. The pattern entries stay for
# the record of the kit's sizes.
for number, name in ((8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")):
    specs.append(dict(name=name, fill=(number, 22), outlines=False, region=(4.0, 5.0, 1.0, 0.42),
                      patterns=[(rule["MFil_size_x"], rule["MFil_size_y"], rule["MFil_space"]),
                                (rule["MFil_a_w"], rule["MFil_a_w"], rule["MFil_space"])],
                      keep=[((number, 0), rule["MFil_c"]), ((26, 0), rule["MFil_d"]), ((number, 23), 0.0),
                            ((number, 24), 0.0), ((160, 0), 0.0)]))
for number, name, prefix in ((126, "TopMetal1", "TM1Fil"),):
    specs.append(dict(name=name, fill=(number, 22), outlines=False,
                      patterns=[(rule[f"{prefix}_size_x"], rule[f"{prefix}_size_y"], rule[f"{prefix}_space"]),
                                (rule[f"{prefix}_a"], rule[f"{prefix}_a"], rule[f"{prefix}_space"])],
                      keep=[((number, 0), rule[f"{prefix}_c"]), ((26, 0), rule[f"{prefix}_d"]),
                            ((number, 23), 0.0), ((number, 24), 0.0), ((160, 0), 0.0)]))
specs.append(dict(name="TopMetal2", fill=(134, 22), outlines=False, inset=clearance, corridor=corridor,
                  patterns=[(rule["TM2Fil_size_x"], rule["TM2Fil_size_y"], rule["TM2Fil_space"]),
                            (rule["TM2Fil_a"], rule["TM2Fil_a"], rule["TM2Fil_space"])],
                  keep=[((134, 0), rule["TM2Fil_c"]), ((26, 0), rule["TM2Fil_d"]),
                        ((134, 23), 0.0), ((134, 24), 0.0), ((160, 0), 0.0)]))

tile_target = um(250.0)
for spec in specs:
    layer_start = time.time()
    fill_index = layout.layer(*spec["fill"])
    patterns = [(um(width), um(height), um(space + margin)) for width, height, space in spec["patterns"]]
    width, height, space = patterns[0]
    pitch_x = width + space
    pitch_y = height + space
    reach = um(max(distance for layer, distance in spec["keep"]) + margin) + 1

    # fill stays half a spacing inside the die, so that a neighbour's fill or wiring keeps its distance; TopMetal2
    # fill stays its clearance to drawn TopMetal2 inside, and out of the strap pair's corridor
    inset = um(spec["inset"]) if "inset" in spec else space // 2
    die_box = die.to_itype(dbu)
    area = db.Region(die_box.enlarged(-inset, -inset))
    if "corridor" in spec:
        area -= db.Region(spec["corridor"].to_itype(dbu))
    macro_outlines = db.Region([instance.bbox() for instance in macros])
    blocked_macros = db.Region()
    for instance in macros:
        for layer, distance in spec["keep"]:
            index = layout.find_layer(*layer)
            if index is not None and not instance.cell.bbox_per_layer(index).empty():
                blocked_macros.insert(instance.bbox().enlarged(reach))
                break

    # tiles start in the middle of a pattern gap, so a box never crosses a tile edge and boxes of the second
    # pattern keep half a spacing from the edge on either side
    columns = max(1, tile_target // pitch_x)
    rows = max(1, tile_target // pitch_y)
    origin_x = die_box.left + inset
    origin_y = die_box.bottom + inset
    boxes = 0
    fill_area = 0
    for tile_x in range(die_box.width() // (columns * pitch_x) + 1):
        for tile_y in range(die_box.height() // (rows * pitch_y) + 1):
            tile = db.Box(origin_x + tile_x * columns * pitch_x - space // 2,
                          origin_y + tile_y * rows * pitch_y - space // 2,
                          origin_x + (tile_x + 1) * columns * pitch_x - space // 2,
                          origin_y + (tile_y + 1) * rows * pitch_y - space // 2)
            inner = tile.enlarged(-(space // 2), -(space // 2))
            allowed = area & db.Region(inner)
            if allowed.is_empty():
                continue
            search = tile.enlarged(reach + max(pitch_x, pitch_y), reach + max(pitch_x, pitch_y))
            if spec["outlines"]:
                allowed -= shapes((189, 4), search, 1)
                allowed -= macro_outlines
            allowed -= blocked_macros
            if allowed.is_empty():
                continue

            # only shapes near what is left are read and sized; a tile over an SRAM would otherwise flatten the
            # whole array
            probe = allowed.sized(reach)
            keep = db.Region()
            for layer, distance in spec["keep"] + [(spec["fill"], spec["patterns"][0][2])]:
                found = shapes(layer, probe)
                if not found.is_empty():
                    keep += found.sized(um(distance + margin)) if distance > 0 else found
            allowed -= keep
            if allowed.is_empty():
                continue

            placed = db.Region()
            if "region" in spec:
                square, pitch, smallest, apart = spec["region"]
                half = um(smallest / 2 + margin)
                grid = db.Region()
                first_x = (inner.left - origin_x) // um(pitch)
                first_y = (inner.bottom - origin_y) // um(pitch)
                for column in range(first_x, (inner.right - origin_x) // um(pitch) + 1):
                    for row in range(first_y, (inner.top - origin_y) // um(pitch) + 1):
                        x = origin_x + column * um(pitch)
                        y = origin_y + row * um(pitch)
                        grid.insert(db.Box(x, y, x + um(square), y + um(square)))
                pieces = (allowed.sized(-half).sized(half) & grid).sized(-half).sized(half)
                pieces.merge()
                narrow = pieces.width_check(um(smallest + margin)).polygons()
                close = pieces.space_check(um(apart + margin)).polygons()
                # the clipped pieces' edges fall on the 1 nm database grid, and the kit wants 5 nm (3.1 Offgrid in
                # run signoff-5); rounding moves an edge by 2 nm at most, inside the 10 nm margin
                placed = pieces.not_interacting(narrow + close).snapped(um(0.005), um(0.005))
                top.shapes(fill_index).insert(placed)
                boxes += placed.count()
                fill_area += placed.area()
                continue
            for pattern_width, pattern_height, pattern_space in patterns:
                step_x = pattern_width + pattern_space
                step_y = pattern_height + pattern_space
                first_x = (inner.left - origin_x) // step_x
                first_y = (inner.bottom - origin_y) // step_y
                last_x = (inner.right - origin_x) // step_x
                last_y = (inner.top - origin_y) // step_y
                candidates = db.Region()
                for column in range(first_x, last_x + 1):
                    x = origin_x + column * step_x
                    for row in range(first_y, last_y + 1):
                        y = origin_y + row * step_y
                        candidates.insert(db.Box(x, y, x + pattern_width, y + pattern_height))
                chosen = candidates.inside(allowed)
                placed += chosen
                allowed -= chosen.sized(pattern_space)
            placed = placed.snapped(um(0.005), um(0.005))
            top.shapes(fill_index).insert(placed)
            boxes += placed.count()
            fill_area += placed.area()

    line = (f"fill: {spec['name']:9} {boxes:8d} boxes, {100 * fill_area * dbu * dbu / die_area:5.1f}% of the die, "
            f"{time.time() - layer_start:5.1f} s")
    print(line, flush=True)

# no clock time in the headers, so that the same layout gives the same file (run repeat-3)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_path, options)
memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
print(f"fill: wrote {out_path} in {time.time() - start:.0f} s, {memory:.0f} MB at most")
