#!/usr/bin/env python3
"""The record of the reserved-codes ECO of one grade: the change, the spares
and nets that it took, sign-off's frozen and equivalence results, the clamp's
paths and each level before and after, from the sign-off folders of a run."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
CORNERS = ("SS", "TT", "FF")


class RecordError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise RecordError(f"no file {path}")
    return path


def report(folder):
    data = json.loads(need(Path(folder) / "report.json").read_text())
    for key in ("name", "verdict", "figures", "checks"):
        if key not in data:
            raise RecordError(f"{folder}/report.json has no {key}")
    return data


def figure(data, name):
    if name not in data["figures"]:
        raise RecordError(f"the report of {data['name']} has no figure {name}")
    value = data["figures"][name]
    return value["value"] if isinstance(value, dict) else value


def check(data, name):
    if name not in data["checks"]:
        raise RecordError(f"the report of {data['name']} has no check {name}")
    return data["checks"][name]


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def change_summary(change_file, eco_log):
    gates = {}
    moves = 0
    for line in need(change_file).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "gate":
            if len(words) < 5:
                raise RecordError(f"{change_file}: short gate line '{line}'")
            gates.setdefault(words[2], []).append(words[1])
        elif words[0] == "move":
            moves += 1
    if not gates or not moves:
        raise RecordError(f"{change_file}: no gate or no move")
    log = need(eco_log).read_text()
    counts = re.search(r"^change file: (\d+) actions, (\d+) spares used, (\d+) nets rerouted$", log, re.M)
    violations = re.search(r"^router violations: (\d+)$", log, re.M)
    groups = re.findall(r"^spares used in (spare_\d+): (.*)$", log, re.M)
    if not counts or not violations or not groups:
        raise RecordError(f"{eco_log}: no change summary, router violations or spare groups")
    return gates, moves, [int(value) for value in counts.groups()], int(violations.group(1)), groups


def clamp_rows(folder):
    tables = {}
    for stage in ("base", "final"):
        for corner in ("ss", "ff"):
            path = need(Path(folder) / f"clamp_{stage}_{corner}.tsv")
            with open(path, newline="") as stream:
                rows = list(csv.DictReader(stream, delimiter="\t"))
            if len(rows) != 10:
                raise RecordError(f"{path}: {len(rows)} bits, 10 expected")
            tables[(stage, corner)] = {int(row["bit"]): row for row in rows}
    out = []
    for bit in range(10):
        out.append([f"``out_pix[{bit}]``",
                    f"{float(tables[('base', 'ss')][bit]['setup_ps']):.1f}",
                    f"{float(tables[('final', 'ss')][bit]['setup_ps']):.1f}",
                    f"{float(tables[('base', 'ff')][bit]['hold_ps']):.1f}",
                    f"{float(tables[('final', 'ff')][bit]['hold_ps']):.1f}"])
    worst = min(float(tables[("final", "ss")][bit]["setup_ps"]) for bit in range(10))
    return out, worst


def routes(def_file, names):
    # routed length and layers of each named net, from the DEF's NETS section
    text = need(def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if not units or start < 0 or end < 0:
        raise RecordError(f"{def_file}: no units or no NETS section")
    scale = float(units.group(1))
    found = {}
    for block in re.split(r"\n\s+- ", text[start:end])[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in names:
            continue
        length = 0.0
        layers = set()
        for layer, x0, y0, x1, y1 in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / scale
            layers.add(layer)
        found[name] = (length, sorted(layers))
    return found


def route_rows(changes, before_def, after_def):
    # every net that the change touched, from the stage's pin-by-pin report
    names = set()
    with open(need(changes), newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            for key in ("old_net", "new_net"):
                if row[key] != "-":
                    names.add(row[key].replace("\\", ""))
    if not names:
        raise RecordError(f"{changes}: no net")
    before = routes(before_def, names)
    after = routes(after_def, names)
    missing = sorted(name for name in names if name not in after)
    if missing:
        raise RecordError(f"{after_def}: no net {' '.join(missing[:5])}")
    rows = []
    for name in sorted(names):
        old = f"{before[name][0]:.1f}" if name in before else "new"
        length, layers = after[name]
        rows.append([f"``{name}``", old, f"{length:.1f}", ", ".join(layers) or "-"])
    return rows


def level_rows(before, after):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = [figure(data, f"setup_slack_{mode}_{corner}_ns") * 1000 for data in (before, after)]
            hold = [figure(data, f"hold_slack_{mode}_{corner}_ns") * 1000 for data in (before, after)]
            rows.append([f"setup, {mode}, {corner} (ps)", f"{setup[0]:+.1f}", f"{setup[1]:+.1f}"])
            rows.append([f"hold, {mode}, {corner} (ps)", f"{hold[0]:+.1f}", f"{hold[1]:+.1f}"])
    for name, label, form in (("power_mw", "power (mW)", "{:.2f}"), ("ir_drop_pct", "IR drop at peak (%)", "{:.3f}"),
                              ("placed_cells", "placed cells", "{:,}"), ("logic_cells", "logic cells", "{:,}"),
                              ("wire_length_um", "wire length (um)", "{:,.1f}"), ("vias", "vias", "{:,}"),
                              ("utilisation_pct", "utilization (%)", "{:.2f}"),
                              ("clock_latency_ns", "clock insertion at SS (ns)", "{:.4f}"),
                              ("clock_skew_ns", "clock skew (ns)", "{:.4f}")):
        rows.append([label, form.format(figure(before, name)), form.format(figure(after, name))])
    rows.append(["verdict", before["verdict"], after["verdict"]])
    return rows


def proof_items(data):
    out = []
    for name in ("equiv", "rtl", "frozen"):
        entry = check(data, name)
        items = "; ".join(f"{item['name']}: {item['text']}" for item in entry.get("items", []))
        out.append([f"``{data['name']}``", name, entry["status"], items or "-"])
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--base-run", required=True, help="the release run whose layouts the ECO starts from")
    parser.add_argument("--change", required=True)
    parser.add_argument("--eco-log", required=True)
    parser.add_argument("--clamp", required=True, help="folder of the clamp path reports")
    parser.add_argument("--changes", required=True, help="the stage's pin-by-pin change report")
    parser.add_argument("--def-before", required=True, help="the released slice's DEF")
    parser.add_argument("--def-after", required=True, help="the changed slice's DEF")
    parser.add_argument("--slice-before", required=True)
    parser.add_argument("--slice-after", required=True)
    parser.add_argument("--top-before", required=True)
    parser.add_argument("--top-after", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        gates, moves, (actions, spares, rerouted), violations, groups = change_summary(args.change, args.eco_log)
        clamp, worst = clamp_rows(args.clamp)
        touched = route_rows(args.changes, args.def_before, args.def_after)
        slice_before, slice_after = report(args.slice_before), report(args.slice_after)
        top_before, top_after = report(args.top_before), report(args.top_after)
        need(args.image)
        frozen = check(slice_after, "frozen")
        wire = figure(slice_after, "wire_length_um") - figure(slice_before, "wire_length_um")
        vias = figure(slice_after, "vias") - figure(slice_before, "vias")
        period = figure(slice_after, "period_ns") * 1000
    except (RecordError, json.JSONDecodeError, KeyError, ValueError) as error:
        sys.exit(f"codes record: {error}")

    kinds = ", ".join(f"{len(names)} {kind}" for kind, names in sorted(gates.items()))
    out = [heading(f"Reserved-codes ECO record, run {args.run}", "="),
           f"Run {args.run} at commit {args.commit}, grade {args.grade} ({period:.0f} ps). The ECO starts from the "
           f"layouts of that grade: its slice, which this run rebuilt equal to that of run {args.base_run}, and its top "
           f"database, and sign-off "
           f"gave ``{slice_after['name']}`` {slice_after['verdict']} and ``{top_after['name']}`` "
           f"{top_after['verdict']}.\n",
           heading("Change", "-"),
           f"The change file ``{args.change}`` takes {spares} spares ({kinds}) and moves {moves} load pins of "
           f"``u_quad_out``; {actions} commands in all. The stage rerouted {rerouted} nets with {violations} router "
           f"violations. The slice's wire length grew by {wire:.1f} um and its vias by {vias}.\n",
           table("Spares by group", ["Group", "Spares"], [[f"``{group}``", names] for group, names in groups]),
           table("Touched nets, routed length (um)", ["Net", "Before", "After", "Layers after"], touched),
           f"The picture ``{args.image}`` marks the spares of the clamp in red, those of the release's hold fix in "
           "blue, ``out_pix`` in yellow and the phase and quad registers in green.\n",
           heading("Frozen layout and equivalence", "-"),
           table("Frozen items of the slice against the released layout",
                 ["Item", "Status", "Result"],
                 [[item["name"], item["status"], item["text"]] for item in frozen.get("items", [])]),
           "Frozen figures of the slice: " + ", ".join(
               f"{name} {figure(slice_after, name)}" for name in
               ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")) + ".\n",
           table("Equivalence and frozen checks", ["Level", "Check", "Status", "Items"],
                 proof_items(slice_after) + proof_items(top_after)),
           heading("Clamp paths", "-"),
           "Each row is the worst path from one bit of ``out_pix`` to the phase and quad registers, func mode, "
           f"before and after the ECO. The worst setup slack after it is {worst:.1f} ps at SS.\n",
           table("Clamp paths (ps)", ["Start", "Setup SS before", "Setup SS after", "Hold FF before",
                                      "Hold FF after"], clamp),
           heading("Levels before and after", "-"),
           table(f"``{slice_before['name']}`` and ``{slice_after['name']}``", ["Figure", "Before", "After"],
                 level_rows(slice_before, slice_after)),
           table(f"``{top_before['name']}`` and ``{top_after['name']}``", ["Figure", "Before", "After"],
                 level_rows(top_before, top_after))]
    Path(args.out).write_text("\n".join(out))
    print(f"codes record: {args.out}")


if __name__ == "__main__":
    main()
