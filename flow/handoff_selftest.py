import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from handoff_check import checks, design, run, view_path  # noqa: E402

folder = view_path("selftest")
os.makedirs(folder, exist_ok=True)


def source_of(check):
    return view_path(checks[check][0])


def truncate(check, share=0.5):
    with open(source_of(check), "rb") as channel:
        data = channel.read()
    return data[:int(len(data) * share)]


def text_of(check):
    with open(source_of(check)) as channel:
        return channel.read()


def without_held_list(check, corner):
    """the model unchanged, its corner's list of held ports moved aside until the check has run"""
    held = view_path(os.path.join("checks", f"held_{corner}.txt"))
    os.rename(held, held + ".aside")
    return text_of(check)


def restore_held_lists():
    for corner in ("slow", "typ", "fast"):
        held = view_path(os.path.join("checks", f"held_{corner}.txt"))
        if os.path.exists(held + ".aside"):
            os.replace(held + ".aside", held)


def group_end(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        depth += text[index] == "{"
        depth -= text[index] == "}"
        if depth == 0:
            return index + 1
    sys.exit("selftest: unbalanced braces")


def without_arcs(check, pin):
    text = text_of(check)
    start = text.index(f'pin("{pin}")')
    end = group_end(text, text.index("{", start))
    group = text[start:end]
    while "timing()" in group:
        arc = group.index("timing()")
        group = group[:arc] + group[group_end(group, group.index("{", arc)):]
    return text[:start] + group + text[end:]


def without_lines(check, pattern):
    lines = text_of(check).splitlines(keepends=True)
    kept = [line for line in lines if not re.search(pattern, line)]
    if len(kept) == len(lines):
        sys.exit(f"selftest: nothing in {check} matches {pattern}")
    return "".join(kept)


def without_nets(check, count):
    text = text_of(check)
    sections = text.split("\n*D_NET ")
    return "\n*D_NET ".join(sections[:1] + sections[1 + count:])


def with_topmetal2(check, where, datatype):
    """A 5 um TopMetal2 square on the datatype: at the outline's southwest corner, in the middle of the strap pair's
    corridor, or in open space 100 um inside the outline's southwest corner."""
    import tempfile
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(source_of(check))
    top = layout.top_cell()
    box = top.bbox()
    size = int(round(5.0 / layout.dbu))
    if where == "edge":
        corner = (box.left, box.bottom)
    elif where == "corridor":
        corner = (box.left + box.width() // 2, box.bottom + box.height() // 2 - size // 2)
    else:
        corner = (box.left + int(round(100.0 / layout.dbu)), box.bottom + int(round(100.0 / layout.dbu)))
    top.shapes(layout.layer(134, datatype)).insert(kdb.Box(corner[0], corner[1], corner[0] + size, corner[1] + size))
    with tempfile.TemporaryDirectory() as scratch:
        path = os.path.join(scratch, "damaged.gds")
        layout.write(path)
        with open(path, "rb") as channel:
            return channel.read()


def with_topmetal2_obstruction(check):
    text = text_of(check)
    match = re.search(r"^(\s*)OBS\s*$", text, re.M)
    if not match:
        sys.exit(f"selftest: no OBS section in {check}")
    indent = match.group(1)
    added = f"\n{indent}  LAYER TopMetal2 ;\n{indent}    RECT 0 0 100 100 ;"
    return text[:match.end()] + added + text[match.end():]


def swapped_flops(check):
    lines = text_of(check).splitlines(keepends=True)
    members = [index for index, line in enumerate(lines) if "( IN SCD )" in line]
    if len(members) < 12:
        sys.exit(f"selftest: too few flops in {check}")
    first, second = members[10], members[11]
    lines[first], lines[second] = lines[second], lines[first]
    return "".join(lines)


# each check and the damage it must catch
damages = [
    ("lef", "the second half cut off", lambda: truncate("lef")),
    ("lef", "a 100 um TopMetal2 obstruction added", lambda: with_topmetal2_obstruction("lef")),
    ("netlist", "the second half cut off", lambda: truncate("netlist")),
    ("netlist_pg", "the VDD connections removed", lambda: text_of("netlist_pg").replace(".VDD(VDD),", "")),
    ("gds", "the second half cut off", lambda: truncate("gds")),
    ("gds", "a 5 um TopMetal2 filler square in the strap pair's corridor", lambda: with_topmetal2("gds", "corridor", 22)),
    ("gds", "a 5 um TopMetal2 filler square at the outline's corner", lambda: with_topmetal2("gds", "edge", 22)),
    ("gds", "a 5 um drawn (not filler) TopMetal2 square inside the outline", lambda: with_topmetal2("gds", "inside", 0)),
    ("scandef", "two neighbouring flops of a chain swapped", lambda: swapped_flops("scandef")),
    ("liberty_slow", "the arcs of m_axis_pt_tvalid removed", lambda: without_arcs("liberty_slow", "m_axis_pt_tvalid")),
    ("liberty_typ", "the arcs of s_axis_tvalid removed", lambda: without_arcs("liberty_typ", "s_axis_tvalid")),
    ("liberty_fast", "the arcs of tdo removed", lambda: without_arcs("liberty_fast", "tdo")),
    ("liberty_typ", "its list of ports held by the functional constraints moved aside",
     lambda: without_held_list("liberty_typ", "typ")),
    ("liberty_fast", "the slow corner's model under the fast name",
     lambda: text_of("liberty_slow").replace(f"{design}_slow_1p08V_125C", f"{design}_fast_1p32V_m40C")),
    ("spef_slow", "the last 40% cut off", lambda: truncate("spef_slow", 0.6)),
    ("spef_typ", "the first 500 nets removed", lambda: without_nets("spef_typ", 500)),
    ("spef_fast", "the last 40% cut off", lambda: truncate("spef_fast", 0.6)),
    ("sdc_func", "the clock clk removed", lambda: without_lines("sdc_func", r"^create_clock -name clk ")),
    ("sdc_bist", "the case analysis on scan_mode removed", lambda: without_lines("sdc_bist", r"^set_case_analysis .*scan_mode")),
    ("sdc_shift", "the output delays of tdo removed", lambda: without_lines("sdc_shift", r"^set_output_delay .*\{tdo\}")),
    ("sdc_capture", "the input delays of scan_en removed", lambda: without_lines("sdc_capture", r"^set_input_delay .*\{scan_en\}")),
]

chosen = sys.argv[1:]
wrong = 0
for check, damage, make in damages:
    if chosen and check not in chosen:
        continue
    content = make()
    path = os.path.join(folder, os.path.basename(source_of(check)))
    with open(path, "wb" if isinstance(content, bytes) else "w") as channel:
        channel.write(content)
    passed, summary, seconds, reasons = run(check, path, os.path.join(folder, f"{check}.log"))
    verdict = "caught" if not passed else "MISSED"
    print(f"{check:12} {verdict:7} {seconds:5.0f} s  {damage}: {reasons[0] if reasons else summary}")
    wrong += passed
    os.remove(path)
    restore_held_lists()
print(f"handoff selftest: {'every damaged view failed its check' if not wrong else f'{wrong} damaged views passed'}")
sys.exit(1 if wrong else 0)
