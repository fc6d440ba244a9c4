#!/usr/bin/env python3
"""Write a metal-only change file that puts a spare buffer ahead of each
endpoint whose hold slack at FF lies under the margin in some mode, as
sign-off timed the base."""
import argparse
import csv
import os
import re
import sys

MODES = ("func", "shift", "bist")


def fail(message):
    sys.exit(f"hold_fix: {message}")


def read_slacks(folder, mode, corner, kind):
    # sign-off's table of every endpoint: slack, min or max, check, ..., slack in ns, endpoint, startpoint
    path = os.path.join(folder, mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"no sign-off timing table {path}")
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) < 7:
                fail(f"{path}: a slack line of {len(fields)} fields")
            slacks[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not slacks:
        fail(f"{path}: no {kind} slack")
    return slacks


def read_places(path):
    # instance origins from the base's DEF, in um
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path}: no units or no components")
    scale = float(units.group(1))
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1), re.S):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return places


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--timing", required=True, help="the timing folder of sign-off's run on the base")
parser.add_argument("--def", dest="def_file", required=True, help="the base's DEF")
parser.add_argument("--spares", required=True, help="the base's spare list (reports/base_spares.tsv)")
parser.add_argument("--margin", type=float, default=10.0, help="hold margin, ps")
parser.add_argument("--allowance", type=float, default=3.0,
                    help="added to the margin, for the shift of the mean-arrival reference after the ECO, ps")
parser.add_argument("--setup-floor", type=float, default=30.0,
                    help="setup slack at SS that an endpoint must keep before it is buffered, ps")
parser.add_argument("--out", required=True)
args = parser.parse_args()

hold = {}
setup = {}
for mode in MODES:
    for endpoint, (slack, start) in read_slacks(args.timing, mode, "FF", "min").items():
        if endpoint not in hold or slack < hold[endpoint][0]:
            hold[endpoint] = (slack, mode, start)
    for endpoint, (slack, start) in read_slacks(args.timing, mode, "SS", "max").items():
        if endpoint not in setup or slack < setup[endpoint][0]:
            setup[endpoint] = (slack, mode)
places = read_places(args.def_file)
with open(args.spares, newline="") as stream:
    spares = [row for row in csv.DictReader(stream, delimiter="\t") if row["free"] == "1"]
if not spares:
    fail("the spare list holds no free spare")

limit = args.margin + args.allowance
lines = []
missed = []
used = set()
for endpoint, (slack, mode, start) in sorted(hold.items(), key=lambda item: (item[1][0], item[0])):
    if slack >= limit:
        continue
    instance = endpoint.rsplit("/", 1)[0]
    if "/" not in endpoint or instance not in places:
        missed.append(f"{endpoint}: a port or a pin of no placed cell")
        continue
    setup_slack, setup_mode = setup.get(endpoint, (None, None))
    if setup_slack is None:
        missed.append(f"{endpoint}: no setup slack at SS")
        continue
    if setup_slack < args.setup_floor:
        missed.append(f"{endpoint}: setup {setup_slack:.1f} ps at SS is under {args.setup_floor:.0f} ps")
        continue
    x, y = places[instance]
    best = None
    for kind in ("BUFx2", "BUFx4"):
        free = [spare for spare in spares if spare["spare"] not in used and spare["master"].startswith(kind + "_")]
        if free:
            best = min(free, key=lambda spare: (abs(float(spare["x_um"]) - x) + abs(float(spare["y_um"]) - y),
                                                spare["spare"]))
            break
    if best is None:
        missed.append(f"{endpoint}: no free spare buffer left")
        continue
    used.add(best["spare"])
    distance = abs(float(best["x_um"]) - x) + abs(float(best["y_um"]) - y)
    lines.append(f"# {endpoint} from {start}: hold {slack:.1f} ps ({mode}, FF), setup {setup_slack:.1f} ps "
                 f"({setup_mode}, SS), {best['master']} {distance:.1f} um away")
    lines.append(f"buffer {best['spare']} {endpoint}")

with open(args.out, "w") as stream:
    stream.write(f"# {args.level}: hold margin ECO, metal only\n")
    stream.write("# generated by eco/hold_fix.py from sign-off's timing of the base (signoff run -D stage=base\n"
                 "# --only slack, timing/MODE/CORNER/sta.tsv), the base's DEF and its spare list\n")
    stream.write(f"# what: a spare buffer ahead of each endpoint under {limit:.1f} ps of hold at FF in any mode\n")
    stream.write(f"# reason: the hold margin of {args.margin:.0f} ps, plus {args.allowance:.0f} ps for the shift of "
                 "the port budgets' mean-arrival reference after the ECO\n")
    stream.write(f"# touched: {len(used)} spares and {len(used)} endpoint pins, the nets that drove those pins, "
                 "the spares' tie nets, and a new net for each spare (eco_SPARE)\n")
    for entry in missed:
        stream.write(f"# not buffered: {entry}\n")
    stream.write("\nkind metal\n\n")
    stream.write("\n".join(lines) + ("\n" if lines else ""))
print(f"hold_fix: {len(used)} endpoints buffered, {len(missed)} left, limit {limit:.1f} ps -> {args.out}")
