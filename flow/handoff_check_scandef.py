"""Reads the hand-off scan chain description back against the hand-off netlist.

Each of the eight chains must start at its scan_in port and stop at its scan_out port, and every hop must be a
wire in the netlist: a flop's scan data input (SCD) reaches the previous flop's named output, or the chain's
scan_in port, through buffers, delay cells and inverters only, and the chain's scan_out port reaches its last flop's
output the same way. Every scan flop of the netlist lies on exactly one chain. Prints a CHECK line with the verdict.
"""
import os
import re
import sys

design = os.environ.get("DESIGN", "noddy_clu")
path = os.environ["CHECK_FILE"]
netlist_path = os.path.join(os.environ["HANDOFF_DIR"], f"{design}.v")
chains_wanted = 8
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish():
    if failures:
        print(f"CHECK scandef {path}: {len(failures)} failures")
        sys.exit(1)
    print(f"CHECK scandef {path}: passed")
    sys.exit(0)


def plain(name):
    return name.replace("\\", "").strip()


# the netlist's instances and their connections
identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
instance_re = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(" + identifier + r")\s*\((.*?)\);", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
try:
    with open(netlist_path) as channel:
        netlist = channel.read()
except OSError as error:
    fail(f"cannot read the netlist: {error}")
    finish()
masters = {}
pins = {}
for match in instance_re.finditer(netlist):
    name = plain(match.group(2))
    masters[name] = match.group(1)
    pins[name] = {pin: plain(net) for pin, net in pin_re.findall(match.group(3))}
if not masters:
    fail(f"no instances read from {netlist_path}")
    finish()
scan_flop = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
passing = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+|inv_\d+)$")
outputs = {"Q", "Q_N", "X", "Y"}
driver = {}
for name, connections in pins.items():
    for pin, net in connections.items():
        if pin in outputs:
            driver[net] = (name, pin)
aliases = {plain(left): plain(right) for left, right in
           re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", netlist, re.M)}
flops = {name for name, master in masters.items() if scan_flop.match(master)}
print(f"netlist: {len(masters)} instances, {len(flops)} scan flops")


def source_of(net):
    """The scan flop output or the port that drives a net through passing cells: (instance, pin) or (port, None)."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in driver:
            return net, None
        name, pin = driver[net]
        if name in flops:
            return name, pin
        if not passing.match(masters[name]):
            return f"{name} ({masters[name]})", "other"
        net = pins[name].get("A")
        if net is None:
            return f"{name} without an input", "other"
    return f"a loop at {net}", "other"


# the description
try:
    with open(path) as channel:
        text = channel.read()
except OSError as error:
    fail(f"cannot read the description: {error}")
    finish()
body = re.search(r"^SCANCHAINS\s+(\d+)\s*;(.*?)^END SCANCHAINS", text, re.M | re.S)
if not body:
    fail("no SCANCHAINS section")
    finish()
declared = int(body.group(1))
entries = re.findall(r"-\s+(\S+)(.*?);", body.group(2), re.S)
if declared != chains_wanted or len(entries) != chains_wanted:
    fail(f"{len(entries)} chains described, {declared} declared, {chains_wanted} wanted")
placed = {}
for chain_name, chain_body in entries:
    start = re.search(r"\+\s*START\s+PIN\s+(\S+)", chain_body)
    stop = re.search(r"\+\s*STOP\s+PIN\s+(\S+)", chain_body)
    ordered = re.search(r"\+\s*ORDERED(.*?)(?=\+\s*STOP|\Z)", chain_body, re.S)
    if not (start and stop and ordered):
        fail(f"{chain_name}: no START, STOP or ORDERED")
        continue
    start_port, stop_port = plain(start.group(1)), plain(stop.group(1))
    index = re.match(r"scan_in\[(\d+)\]$", start_port)
    if not index or stop_port != f"scan_out[{index.group(1)}]":
        fail(f"{chain_name}: from {start_port} to {stop_port}, not from scan_in[N] to scan_out[N]")
        continue
    members = re.findall(r"(\S+)\s*\(\s*IN\s+(\w+)\s*\)\s*\(\s*OUT\s+(\w+)\s*\)", ordered.group(1))
    if not members:
        fail(f"{chain_name}: no flops")
        continue
    previous = (start_port, None)
    hops = 0
    for member, in_pin, out_pin in members:
        name = plain(member)
        if name not in flops:
            fail(f"{chain_name}: {name} is no scan flop of the netlist")
            break
        if name in placed:
            fail(f"{chain_name}: {name} is on {placed[name]} too")
            break
        placed[name] = chain_name
        if in_pin != "SCD" or out_pin not in ("Q", "Q_N"):
            fail(f"{chain_name}: {name} enters at {in_pin} and leaves at {out_pin}")
            break
        found = source_of(pins[name].get("SCD", ""))
        if found != previous:
            fail(f"{chain_name}: {name}/SCD is driven from {found[0]} {found[1] or ''}, "
                 f"not from {previous[0]} {previous[1] or ''}")
            break
        previous = (name, out_pin)
        hops += 1
    else:
        found = source_of(stop_port)
        if found != previous:
            fail(f"{chain_name}: {stop_port} is driven from {found[0]} {found[1] or ''}, not from the last flop")
        else:
            print(f"{chain_name}: {start_port} to {stop_port}, {hops} flops, every hop in the netlist")
missing = flops - set(placed)
if missing:
    fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
print(f"{len(placed)} of {len(flops)} scan flops described")
finish()
