"""Floorplan picture from the listing of flow/units.tcl: $PYTHON_EXE flow/units.py LIST PNG [WIDTH], KLayout's module."""
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

listing, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

UNITS = [
    ("parser", "parser", 0x1F77B4),
    ("line_buffer", "line buffer", 0xFF7F0E),
    ("lanes", "lanes", 0x2CA02C),
    ("linker", "linker", 0xD62728),
    ("formatter", "formatter", 0x9467BD),
    ("bist", "BIST and TAP", 0x8C564B),
    ("clock", "clock tree", 0x17BECF),
    ("spares", "spares", 0xE6C619),
    ("other", "other", 0xB4B4B4),
]
DESIGN_UNITS = ["parser", "line_buffer", "lanes", "linker", "formatter", "bist"]
PREFIXES = [
    ("u_parser.", "parser"),
    ("u_line_buffer.", "line_buffer"),
    ("u_lanes.", "lanes"),
    ("u_linker.", "linker"),
    ("u_formatter.", "formatter"),
    ("u_mbist.", "bist"),
    ("u_tap.", "bist"),
    ("u_bist_", "bist"),
]
# buffers, gate copies and delay stages of flow/clock.tcl and the tree builder, and the clock mux at the root
CLOCK = re.compile(r"^(clkbuf_|clknet_|clock_|u_clock_mux\.)|^u_.*gate_copy")
MACRO_LABELS = [
    (re.compile(r"^u_bank(\d+)\."), "B"),
    (re.compile(r"^u_flag(\d+)\."), "F"),
    (re.compile(r"^u_mask\."), "M0"),
    (re.compile(r"^u_parent\."), "P0"),
]
# reset, scan enable and test nets reach thousands of cells and would outvote the local logic
FANOUT_LIMIT = 32


def unit_by_name(name, master):
    if name.startswith("spare_"):
        return "spares"
    if CLOCK.search(name):
        return "clock"
    # tie cells count as other even under a unit or memory name
    if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "other"
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit
    return "other" if "." in name else None


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        found = pattern.match(name)
        if found:
            return label + found.group(1) if found.groups() else label
    return name.split(".")[0]


die = None
macros = []
cells = {}
units = {}
neighbours = {}
with open(listing) as lines:
    for line in lines:
        kind, *fields = line.split()
        if kind == "die":
            die = db.Box(*map(int, fields))
        elif kind == "macro":
            macros.append((fields[0], db.Box(*map(int, fields[1:]))))
        elif kind == "cell":
            ident, name, master = fields[:3]
            cells[ident] = db.Box(*map(int, fields[3:]))
            units[ident] = unit_by_name(name, master)
        elif kind == "net" and len(fields) <= FANOUT_LIMIT:
            for ident in fields:
                neighbours.setdefault(ident, []).extend(other for other in fields if other != ident)

# Cells that lost their hierarchy in flattening (_12345_) and the repair and hold buffers take the unit most of
# their neighbours on signal nets have. Rounds repeat so that a chain of such cells takes the unit of the registers
# at its ends.
unknown = [ident for ident, unit in units.items() if unit is None]
while unknown:
    found = {}
    for ident in unknown:
        votes = Counter(units[other] for other in neighbours.get(ident, ()) if units.get(other) in DESIGN_UNITS)
        if votes:
            found[ident] = votes.most_common(1)[0][0]
    if not found:
        break
    units.update(found)
    unknown = [ident for ident in unknown if ident not in found]
for ident in unknown:
    units[ident] = "other"

# sizes in pixels, scaled to database units; the die fills the width less a margin
margin = 3
scale = die.width() / (width - 2 * margin)


def pixels(count):
    return round(count * scale)


drawing = db.Layout()
drawing.dbu = 0.001
canvas = drawing.create_cell("floorplan")
generator = db.TextGenerator.default_generator()


def text(layer, string, x, y, height, centred=False):
    region = generator.text(string, drawing.dbu, height * drawing.dbu / generator.dheight())
    box = region.bbox()
    if centred:
        shift = db.Trans(x - box.center().x, y - box.center().y)
    else:
        shift = db.Trans(x - box.left, y - box.bottom)
    canvas.shapes(layer).insert(region.transformed(shift))
    return box.width()


# later layers are drawn over earlier ones
order = ["outline", "macros", "other"] + DESIGN_UNITS + ["spares", "clock", "frames", "labels"]
layers = {name: drawing.layer(number, 0) for number, name in enumerate(order, 1)}
for ident, box in cells.items():
    canvas.shapes(layers[units[ident]]).insert(box)
canvas.shapes(layers["outline"]).insert(die)
for name, box in macros:
    canvas.shapes(layers["macros"]).insert(box)
    frame = db.Region(box) - db.Region(box.enlarged(-pixels(2), -pixels(2)))
    canvas.shapes(layers["frames"]).insert(frame)
    text(layers["labels"], macro_label(name), box.center().x, box.center().y, pixels(17), centred=True)

# legend: a swatch and a name for each unit in the band below the die
extent = db.Box(die.left - pixels(margin), die.bottom - pixels(30), die.right + pixels(margin), die.top + pixels(margin))
x = die.left + pixels(4)
y = extent.bottom + pixels(10)
for unit, title, colour in UNITS:
    canvas.shapes(layers[unit]).insert(db.Box(x, y, x + pixels(11), y + pixels(11)))
    x += pixels(16)
    x += text(layers["labels"], title, x, y, pixels(11)) + pixels(16)

styles = {name: (colour, 0) for name, _, colour in UNITS}
styles["labels"] = (0x000000, 0)
styles["frames"] = (0x202020, 0)
styles["macros"] = (0xE4E4E4, 0)
styles["outline"] = (0x404040, 1)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(drawing, False)
view.max_hier()
view.clear_layers()
for name in order:
    colour, pattern = styles[name]
    props = lay.LayerPropertiesNode()
    props.source = f"{order.index(name) + 1}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)
height = round(width * extent.height() / extent.width())
view.save_image_with_options(picture, width, height, 0, 1, 0, extent.to_dtype(drawing.dbu), False)

counts = Counter(units.values())
print(f"floorplan picture {picture}: {width} x {height} pixels, "
      + ", ".join(f"{title} {counts[unit]}" for unit, title, _ in UNITS))
