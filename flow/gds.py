import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def need(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"gds: {name} is not set")
    return value


def macro_file(macro, kind):
    for folder in (os.path.join(sram_dir, kind), os.path.join(platform_dir, kind)):
        path = os.path.join(folder, f"{macro}.{kind}")
        if os.path.isfile(path):
            return path
    sys.exit(f"gds: no {kind} view of {macro}")


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


errors = []

# inputs
def_path = os.path.abspath(need("GDS_DEF"))
out_path = os.path.abspath(need("GDS_OUT"))
top_name = os.environ.get("GDS_TOP") or os.environ.get("DESIGN") or "noddy_clu"
platform_dir = need("PLATFORM_DIR")
sram_dir = need("SRAM_DIR")
macros = os.environ.get("MACROS", "").split()
pdk_root = need("PDK_ROOT")

lef_files = os.environ.get("GDS_LEF", "").split() or (
    [f"{platform_dir}/lef/sg13g2_tech.lef", f"{platform_dir}/lef/sg13g2_stdcell.lef"]
    + [macro_file(macro, "lef") for macro in macros])
gds_files = os.environ.get("GDS_FILES", "").split() or (
    [f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
    + [macro_file(macro, "gds") for macro in macros])
for path in [def_path] + lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing input {path}")

# what the DEF asks for
with open(def_path) as channel:
    def_text = channel.read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", def_text, re.M)
if not design or design.group(1) != top_name:
    sys.exit(f"gds: the DEF holds design {design.group(1) if design else None}, not {top_name}")
masters = {}
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", def_section(def_text, "COMPONENTS"), re.M):
    masters[master] = masters.get(master, 0) + 1
pin_names = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", def_section(def_text, "PINS"), re.M))

# a via is the word after a point at the end of a wire, or after + VIA in special wiring
via_uses = {}
for section in ("SPECIALNETS", "NETS"):
    for via, columns, rows in re.findall(
            r"\)\s+(?!NEW\b|RECT\b|MASK\b|VIRTUAL\b)([A-Za-z_][\w\[\]$.]*)(?:\s+(?:N|S|E|W|FN|FS|FE|FW)\b)?"
            r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", def_section(def_text, section)):
        via_uses[via] = via_uses.get(via, 0) + int(columns or 1) * int(rows or 1)
    for via in re.findall(r"\+\s+VIA\s+(\S+)", def_section(def_text, section)):
        via_uses[via] = via_uses.get(via, 0) + 1
defined = set(re.findall(r"^\s*-\s+(\S+)", def_section(def_text, "VIAS"), re.M))
sizes = {}
for path in lef_files:
    with open(path) as channel:
        lef_text = channel.read()
    defined.update(re.findall(r"^\s*VIA\s+(\S+)", lef_text, re.M | re.I))
    lef_text = re.sub(r"^\s*PROPERTYDEFINITIONS.*?^\s*END\s+PROPERTYDEFINITIONS", "", lef_text, flags=re.M | re.S)
    for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", lef_text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        sizes[macro] = (float(size.group(1)), float(size.group(2))) if size else None
undefined = sorted(set(via_uses) - defined)
if undefined:
    errors.append(f"{len(undefined)} vias used in the DEF are defined in no LEF and not in the DEF, such as {undefined[:5]}")

# a master missing from the LEFs is still placed by name, but flipped rows land one row off
unknown = sorted(set(masters) - set(sizes))
if unknown:
    errors.append(f"{len(unknown)} masters are in no LEF, such as {unknown[:5]}")

# read the DEF with absolute LEF paths; the platform's .lyt gives its LEF paths relative to the DEF's
# folder, so a DEF streamed from anywhere else loses its vias with nothing but a warning
technology = db.Technology()
technology.load(f"{platform_dir}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = f"{platform_dir}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} after reading the DEF")

# every via used must have come out as a cell with shapes, placed as often as the DEF uses it
placed_vias = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        placed_vias[name] = placed_vias.get(name, 0) + instance.size()
for via, uses in sorted(via_uses.items()):
    cells = [name for name in placed_vias if name == f"VIA_{via}" or name.startswith(f"VIA_{via}_")]
    count = sum(placed_vias[name] for name in cells)
    if via in undefined:
        continue
    if not cells or any(layout.cell(name).is_empty() for name in cells):
        errors.append(f"via {via} is used {uses} times but has no layout")
    elif count != uses:
        errors.append(f"via {via} is used {uses} times in the DEF and placed {count} times")
via_count = sum(via_uses.values())

# cells take their layout from the kit's GDS, not from LEF
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# a design master without layout is an error; the SRAM views carry a few placeholder cells of their own
# with no shapes, which are removed so that no cell of the stream is empty
for master, count in sorted(masters.items()):
    cell = layout.cell(master)
    if cell is None or cell.is_empty():
        errors.append(f"master {master} ({count} instances) has no layout in {gds_files}")
        continue
    boundary = layout.find_layer(189, 4)
    outline = cell.dbbox_per_layer(boundary) if boundary is not None else db.DBox()
    if master in sizes and sizes[master] and (
            abs(outline.width() - sizes[master][0]) > 0.001 or abs(outline.height() - sizes[master][1]) > 0.001):
        errors.append(f"master {master}: outline {outline} in its GDS, {sizes[master]} in its LEF")
placeholders = []
while True:
    empty = [cell for cell in layout.each_cell() if cell.is_empty() and cell.name not in masters
             and cell.cell_index() != top.cell_index()]
    if not empty:
        break
    for cell in empty:
        placeholders.append(cell.name)
        layout.delete_cell(cell.cell_index())

# top and what it uses only
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(layout.cell(top_name))

# pins: every pin shape (datatype 2) also on drawing (datatype 0), and every port labelled (datatype 25)
pin_layers = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
pin_shapes = 0
pin_added = 0
labels = set()
for number, name in pin_layers.items():
    pin_index = stream.find_layer(number, 2)
    if pin_index is not None:
        pins = db.Region(stream_top.shapes(pin_index))
        pin_shapes += pins.count()
        drawing = stream.layer(number, 0)
        missing = pins - db.Region(stream_top.shapes(drawing))
        if not missing.is_empty():
            pin_added += missing.count()
            stream_top.shapes(drawing).insert(missing)
    text_index = stream.find_layer(number, 25)
    if text_index is not None:
        for shape in stream_top.shapes(text_index).each():
            if shape.is_text():
                labels.add(shape.text_string)
unlabelled = sorted(pin_names - labels)
if unlabelled:
    errors.append(f"{len(unlabelled)} ports have no label, such as {unlabelled[:5]}")

# final checks on the stream itself
for cell in stream.each_cell():
    if cell.is_empty():
        errors.append(f"cell {cell.name} is empty")
    if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")
tops = [cell.name for cell in stream.top_cells()]
if tops != [top_name]:
    errors.append(f"top cells are {tops}, not {top_name}")

print(f"gds: {len(masters)} masters, {sum(masters.values())} instances, {via_count} vias of {len(via_uses)} kinds, "
      f"{len(pin_names)} ports, {pin_shapes} pin shapes, {pin_added} pin shapes added to drawing")
if placeholders:
    print(f"gds: {len(placeholders)} empty cells of the SRAM views removed: {' '.join(sorted(placeholders))}")
if errors:
    for error in errors:
        print(f"gds: ERROR {error}")
    sys.exit(1)

os.makedirs(os.path.dirname(out_path), exist_ok=True)
# no clock time in the library's and cells' headers, so that the same layout gives the same file (run repeat-3)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
stream.write(out_path, options)
print(f"gds: wrote {out_path}, top cell {top_name}, {stream.cells()} cells")
