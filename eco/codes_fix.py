#!/usr/bin/env python3
"""Write the change file of the reserved output codes: the clamp of
u_mac_tree.out_pix to 4..1019, built from free spare gates of the released
slice, ahead of the phase and quad registers of u_quad_out."""
import argparse
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}
PIXEL = r"u_mac_tree\.out_pix\[(\d)\]\$_DFFE_PP_"
QUAD = "u_quad_out."


def fail(message):
    sys.exit(f"codes_fix: {message}")


def read_netlist(path):
    # cells with their pins, and the loads and driver of each net
    text = open(path).read()
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)", body):
            net = net.strip().lstrip("\\")
            if net:
                pins[pin] = net
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"{path}: no cells")
    return cells, loads, drivers


def read_places(path):
    # instance origins from the DEF, in um
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path}: no units or no components")
    scale = float(units.group(1))
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1), re.S):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return places


def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


def inverts(master):
    return master.startswith("INV")


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True, help="the released layout's netlist")
parser.add_argument("--def", dest="def_file", required=True, help="the released layout's DEF")
parser.add_argument("--out", required=True)
args = parser.parse_args()

cells, loads, drivers = read_netlist(args.netlist)
places = read_places(args.def_file)

# the pixel bits: each net that carries a bit, with its polarity, through
# buffers and inverters from the register's output
bit_nets = {}
for name, (master, pins) in cells.items():
    match = re.fullmatch(PIXEL, name)
    if not match:
        continue
    bit = int(match.group(1))
    if "Q" in pins:
        start = (pins["Q"], True)
    elif "QN" in pins:
        start = (pins["QN"], False)
    else:
        fail(f"{name} drives no net")
    nets = {}
    queue = [start]
    while queue:
        net, polarity = queue.pop()
        nets[net] = polarity
        for load, pin in loads[net]:
            load_master, load_pins = cells[load]
            if is_repeater(load_master) and "Y" in load_pins:
                queue.append((load_pins["Y"], polarity != inverts(load_master)))
    bit_nets[bit] = (name, nets)
if sorted(bit_nets) != list(range(10)):
    fail(f"found the registers of bits {sorted(bit_nets)} of out_pix, not 0 to 9")


# the clamp goes in at the pins of u_quad_out, the registers and their
# enable gates, so the repeaters of each bit keep the raw value, which the
# clamp's own gates then read at the nets that fed those pins
moves = {}
taps = {}
for bit in range(10):
    name, nets = bit_nets[bit]
    cuts = []
    for net, polarity in nets.items():
        for load, pin in loads[net]:
            if load.startswith(QUAD):
                cuts.append((load, pin, net, polarity))
    if not cuts:
        fail(f"out_pix[{bit}] reaches no cell of u_quad_out")
    true_nets = sorted({cut[2] for cut in cuts if cut[3]})
    if not true_nets:
        fail(f"out_pix[{bit}] reaches u_quad_out on no net of true polarity")
    taps[bit] = max(true_nets, key=lambda net: (sum(1 for cut in cuts if cut[2] == net), net))
    if bit <= 2:
        moves[bit] = sorted(cuts)

quad_loads = [cut[0] for bit in (0, 1, 2) for cut in moves[bit] if cut[0] in places]
anchor = (sum(places[name][0] for name in quad_loads) / len(quad_loads),
          sum(places[name][1] for name in quad_loads) / len(quad_loads))


def distance(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


# free spares by group, groups by distance from the anchor
groups = defaultdict(dict)
for name, (master, pins) in cells.items():
    match = re.fullmatch(r"(spare_\d+)_\d+", name)
    if not match or name not in places:
        continue
    group = match.group(1)
    inputs = [net for pin, net in pins.items() if pin not in OUTPUTS]
    output_open = not any(pin in OUTPUTS for pin in pins)
    free = output_open and all(re.fullmatch(group + r"_low\d", net) for net in inputs)
    if free:
        stem = master.split("_")[0]
        groups[group].setdefault(stem, []).append(name)
ranked = sorted(groups, key=lambda group: (distance(places[min(
    name for names in groups[group].values() for name in names)], anchor), group))
pairs = [group for group in ranked if groups[group].get("NAND2x1") and groups[group].get("NOR2x1")]
if len(pairs) < 7:
    fail(f"{len(pairs)} groups with a free NAND2 and NOR2, and the clamp needs 7")
chosen = pairs[:7]


def take(stem, order):
    for group in order:
        names = groups[group].get(stem, [])
        if names:
            return names.pop(0)
    fail(f"no free {stem} in the chosen groups")


# the nets of the clamp, with the gates that drive them
lines = []
plan = [
    # level 1: pairs of bits 9 to 2, in the four farther groups
    ("NOR2", "codes_zero_98", {"A": taps[9], "B": taps[8]}, 3),
    ("NOR2", "codes_zero_76", {"A": taps[7], "B": taps[6]}, 4),
    ("NOR2", "codes_zero_54", {"A": taps[5], "B": taps[4]}, 5),
    ("NOR2", "codes_zero_32", {"A": taps[3], "B": taps[2]}, 6),
    ("NAND2", "codes_ones_98", {"A": taps[9], "B": taps[8]}, 3),
    ("NAND2", "codes_ones_76", {"A": taps[7], "B": taps[6]}, 4),
    ("NAND2", "codes_ones_54", {"A": taps[5], "B": taps[4]}, 5),
    ("NAND2", "codes_ones_32", {"A": taps[3], "B": taps[2]}, 6),
    # level 2: any of four bits set, all of four bits set
    ("NAND2", "codes_any_high", {"A": "codes_zero_98", "B": "codes_zero_76"}, 1),
    ("NAND2", "codes_any_low", {"A": "codes_zero_54", "B": "codes_zero_32"}, 2),
    ("NOR2", "codes_all_high", {"A": "codes_ones_98", "B": "codes_ones_76"}, 1),
    ("NOR2", "codes_all_low", {"A": "codes_ones_54", "B": "codes_ones_32"}, 2),
    # level 3: bits 9 to 2 all zero (low) and not all one (not high), in the
    # nearest group
    ("NOR2", "codes_low", {"A": "codes_any_high", "B": "codes_any_low"}, 0),
    ("NAND2", "codes_high_n", {"A": "codes_all_high", "B": "codes_all_low"}, 0),
    ("INV", "codes_low_n", {"A": "codes_low"}, 0),
    ("INV", "codes_high", {"A": "codes_high_n"}, 0),
]
masters = {"NOR2": "NOR2x1", "NAND2": "NAND2x1", "INV": "INVx2", "AO22": "AO22x1", "AOI22": "AOI22x1"}
gates = []
for kind, net, inputs, slot in plan:
    if kind in ("NAND2", "NOR2"):
        spare = take(masters[kind], [chosen[slot]])
    else:
        spare = take(masters[kind], [chosen[slot]] + chosen)
    gates.append((spare, kind, net, inputs))

# the bit fixes: bit 2 is low | (bit & !high), bits 1 and 0 are
# high | (bit & !low); a load on a net of inverted polarity takes the
# and-or-invert form
fixes = {2: ("codes_low", "codes_high_n"), 1: ("codes_high", "codes_low_n"), 0: ("codes_high", "codes_low_n")}
move_lines = []
for bit in (2, 1, 0):
    force, keep = fixes[bit]
    for polarity in (True, False):
        cuts = [cut for cut in moves[bit] if cut[3] == polarity]
        if not cuts:
            continue
        kind = "AO22" if polarity else "AOI22"
        net = f"codes_pix{bit}" if polarity else f"codes_pix{bit}_n"
        spare = take(masters[kind], chosen)
        gates.append((spare, kind, net, {"A1": force, "A2": force, "B1": taps[bit], "B2": keep}))
        for load, pin, old, _ in cuts:
            move_lines.append((load, pin, old, net, bit))

with open(args.out, "w") as stream:
    stream.write(f"# {args.level}: reserved output codes, metal only\n")
    stream.write("# generated by eco/codes_fix.py from the released layout's netlist and DEF\n")
    stream.write("# what: out_pix clamped to 4..1019 ahead of the phase and quad registers of u_quad_out\n")
    stream.write("# reason: codes 0 to 3 and 1020 to 1023 are the timing reference words of serial video links\n")
    stream.write(f"# groups: {' '.join(chosen)}, nearest first to ({anchor[0]:.1f}, {anchor[1]:.1f}) um, "
                 "the centre of the moved pins\n")
    stream.write(f"# touched: {len(gates)} spares, their tie nets, {len(move_lines)} load pins and the nets "
                 "that they leave, and the new nets below\n")
    stream.write("\nkind metal\n\n")
    stream.write("# nets\n")
    for spare, kind, net, inputs in gates:
        stream.write(f"net {net}\n")
    stream.write("\n# gates\n")
    for spare, kind, net, inputs in gates:
        where = places[spare]
        pins = " ".join(f"{pin}={value}" for pin, value in inputs.items())
        stream.write(f"gate {spare} {kind} {net} {pins}\n")
    stream.write("\n# loads\n")
    for load, pin, old, net, bit in move_lines:
        stream.write(f"# out_pix[{bit}] on {old}, {distance(places.get(load, anchor), anchor):.1f} um from the centre\n")
        stream.write(f"move {load}/{pin} {net}\n")
print(f"codes_fix: {len(gates)} spares in {len(chosen)} groups, {len(move_lines)} loads moved -> {args.out}")
for bit in range(10):
    print(f"codes_fix: out_pix[{bit}] tapped at {taps[bit]}")
