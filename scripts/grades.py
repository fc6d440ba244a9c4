#!/usr/bin/env python3
"""Design descriptions of every speed grade, from the one source of the period.

constraints/grades.tcl gives the clock period of each grade. The standard
grade's descriptions, designs/vaslui_slice.json and designs/vaslui.json and
those of the reserved-codes ECO (designs/vaslui_slice_codes.json and
designs/vaslui_codes.json), are kept by hand except for the period of clk, which this script writes; each
other grade's descriptions (designs/LEVEL_GRADE.json) are generated from them,
equal but for that grade's period of clk. With --check nothing is written, and the exit
status is 1 where a description differs from what would be written.
"""
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("vaslui_slice", "vaslui", "vaslui_slice_codes", "vaslui_codes")


def grade_periods(path):
    """The grade_periods dictionary of grades.tcl, in ps."""
    text = path.read_text()
    found = re.findall(r"^set grade_periods \{([^}]*)\}\s*$", text, re.M)
    if len(found) != 1:
        raise SystemExit(f"{path}: expected one 'set grade_periods {{...}}' line, found {len(found)}")
    words = found[0].split()
    if len(words) % 2 or not words:
        raise SystemExit(f"{path}: grade_periods is not a list of grade and period pairs: {found[0]}")
    periods = {}
    for grade, period in zip(words[0::2], words[1::2]):
        if not re.fullmatch(r"[a-z]+", grade) or not re.fullmatch(r"[0-9]+", period):
            raise SystemExit(f"{path}: unreadable grade entry {grade} {period}")
        periods[grade] = int(period)
    if "standard" not in periods:
        raise SystemExit(f"{path}: no standard grade")
    return periods


CLOCK = re.compile(r'(\{"port": "clk", "period_ns": )([0-9.]+)(, "target_ns": )([0-9.]+)(\})')


def with_period(text, period_ps, where):
    """The description with the period and target of clk set, all else as it stands."""
    if len(CLOCK.findall(text)) != 1:
        raise SystemExit(f"{where}: expected one clock line on port clk")
    json.loads(text)
    value = f"{period_ps / 1000:g}"
    return CLOCK.sub(lambda m: m.group(1) + value + m.group(3) + value + m.group(5), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="write nothing; exit 1 where a description differs")
    parser.add_argument("--root", type=pathlib.Path, default=ROOT, help="project root (default: this checkout)")
    args = parser.parse_args()
    periods = grade_periods(args.root / "constraints/grades.tcl")
    stale = []
    for level in LEVELS:
        source = args.root / "designs" / f"{level}.json"
        template = source.read_text()
        for grade, period in periods.items():
            path = source if grade == "standard" else args.root / "designs" / f"{level}_{grade}.json"
            text = with_period(template, period, source)
            current = path.read_text() if path.exists() else None
            if current == text:
                print(f"current {path.relative_to(args.root)}: clk {period} ps")
                continue
            if args.check:
                print(f"STALE {path.relative_to(args.root)}: not as written from constraints/grades.tcl ({grade}, clk {period} ps)")
                stale.append(path)
            else:
                path.write_text(text)
                print(f"wrote {path.relative_to(args.root)}: clk {period} ps")
    made = {f"{level}_{grade}" for level in LEVELS for grade in periods if grade != "standard"}
    for path in sorted((args.root / "designs").glob("*.json")):
        if path.stem not in made and path.stem not in LEVELS:
            print(f"STALE {path.relative_to(args.root)}: no grade in constraints/grades.tcl makes it")
            stale.append(path)
    if stale:
        sys.exit(1)


if __name__ == "__main__":
    main()
