#!/usr/bin/env python3
"""Before-and-after timing of each level's ECO, from sign-off's timing of the
base and of the final layout, as an .rst record."""
import argparse
import json
import os
import re
import sys
from pathlib import Path

from grades import grade_periods

LEVELS = ("vaslui_slice", "vaslui")
MODES = ("func", "shift", "bist")
CORNERS = ("SS", "TT", "FF")


class RecordError(Exception):
    pass


def read_table(folder, mode, corner):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file() or path.stat().st_size == 0:
        raise RecordError(f"missing or empty file {path}")
    worst = {}
    slacks = {"min": {}, "max": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2]) * 1000.0
            elif fields[0] == "slack":
                if len(fields) < 7 or fields[1] not in slacks:
                    raise RecordError(f"{path}:{number}: a slack line that does not parse")
                slacks[fields[1]][fields[5]] = float(fields[4]) * 1000.0
    for kind in ("min", "max"):
        if kind not in worst:
            raise RecordError(f"{path}: no worst {kind} slack")
    return worst, slacks


def check_period(folder, period_ps):
    path = Path(folder) / "report.json"
    try:
        period = float(json.loads(path.read_text())["figures"]["period_clk_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise RecordError(f"no clk period in {path}: {error!r}") from None
    if abs(period * 1000.0 - period_ps) > 1e-6:
        raise RecordError(f"{path}: clk at {period:g} ns, not the grade's {period_ps} ps")


def read_changes(path):
    if not path.is_file():
        raise RecordError(f"no change file {path}")
    changes = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = re.sub(r"#.*$", "", line).split()
        if words and words[0] == "buffer":
            if len(words) != 3:
                raise RecordError(f"{path}:{number}: a buffer line of {len(words)} words")
            changes.append((words[1], words[2]))
    if not changes:
        raise RecordError(f"{path} buffers no endpoint")
    return changes


def level_record(level, base, final, changes, period_ps):
    timing = {}
    for stage, folder in (("base", base), ("final", final)):
        for mode in MODES:
            for corner in CORNERS:
                timing[stage, mode, corner] = read_table(folder, mode, corner)
        check_period(folder, period_ps)
    out = [f".. list-table:: ``{level}``, worst slack by mode and corner (ps), base and after the ECO",
           "   :header-rows: 1", "",
           "   * - Mode", "     - Corner", "     - Setup, base", "     - Setup, ECO",
           "     - Hold, base", "     - Hold, ECO"]
    for mode in MODES:
        for corner in CORNERS:
            before = timing["base", mode, corner][0]
            after = timing["final", mode, corner][0]
            out += [f"   * - {mode}", f"     - {corner}", f"     - {before['max']:+.1f}", f"     - {after['max']:+.1f}",
                    f"     - {before['min']:+.1f}", f"     - {after['min']:+.1f}"]
    out += ["", f".. list-table:: ``{level}``, endpoints that the ECO buffered: hold at FF and setup at SS, "
            "worst mode (ps)", "   :header-rows: 1", "",
            "   * - Endpoint", "     - Spare", "     - Hold, base", "     - Hold, ECO",
            "     - Setup, base", "     - Setup, ECO"]
    losses = []
    for spare, endpoint in changes:
        row = []
        for kind, corner in (("min", "FF"), ("max", "SS")):
            for stage in ("base", "final"):
                values = [timing[stage, mode, corner][1][kind].get(endpoint) for mode in MODES]
                values = [value for value in values if value is not None]
                if not values:
                    raise RecordError(f"{level}: no {kind} slack of {endpoint} at {corner} in the {stage} timing")
                row.append(min(values))
        losses.append(row[2] - row[3])
        out += [f"   * - ``{endpoint}``", f"     - ``{spare}``"] + [f"     - {value:+.1f}" for value in row]
    out += ["", f"The {len(changes)} buffered endpoints lost {min(losses):.1f} to {max(losses):.1f} ps of setup at SS, "
            "the delay of the spare and its wires.", ""]
    return out


def grade_period(grade):
    source = Path(__file__).resolve().parent.parent / "constraints" / "grades.tcl"
    try:
        periods = grade_periods(source)
    except (OSError, SystemExit) as error:
        raise RecordError(f"no periods from {source}: {error}") from None
    if grade not in periods:
        raise RecordError(f"{source} has no grade {grade}")
    return periods[grade]


def main():
    parser = argparse.ArgumentParser(prog="eco_record.py")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--grade", default=os.environ.get("GRADE") or "standard",
                        help="speed grade of the levels (default: GRADE, or standard)")
    parser.add_argument("--base", required=True, help="folder of the sign-off timing of the bases, one per level")
    parser.add_argument("--final", required=True, help="folder of the sign-off runs, one per level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = [f".. generated by scripts/eco_record.py from run {args.run} at commit {args.commit}", "",
            f"ECO record, run {args.run}", "=" * len(f"ECO record, run {args.run}"), "",
            "Each level's base is its routed and filled layout before the change file in ``eco/``. "
            "Both columns are sign-off's timing, of the base (``-D stage=base --only slack``) and of the "
            "signed-off layout.", ""]
    try:
        period_ps = grade_period(args.grade)
        suffix = ""
        changes = Path("eco")
        if args.grade != "standard":
            suffix = f"_{args.grade}"
            changes = changes / args.grade
            text += [f"The levels are those of the {args.grade} grade, clk at {period_ps} ps, with the change "
                     f"files of ``{changes}/``.", ""]
        for level in LEVELS:
            name = level + suffix
            text += level_record(name, os.path.join(args.base, name), os.path.join(args.final, name),
                                 read_changes(changes / f"{level}.eco"), period_ps)
    except RecordError as error:
        print(f"eco_record.py: {error}", file=sys.stderr)
        sys.exit(1)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text))
    print(f"wrote {args.out}")


main()
