#!/usr/bin/env python3
"""Writes a copy of the patched RTL with one mutant of out_pix's own clamp in mac_tree, and its file list."""
import argparse
import json
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCE = "build/codes/src/rtl"
CLAMP = "rtl/slice/mac_tree.sv"

LOWER_LIMIT = "if (scaled < 0) begin"
LOWER_VALUE = "clamped = 10'd0;"
UPPER_LIMIT = "end else if (scaled > 1023) begin"
UPPER_VALUE = "clamped = 10'd1023;"


def lower(value, limit, assigned):
    changes = []
    if limit:
        changes.append((LOWER_LIMIT, f"if (scaled < {value}) begin"))
    if assigned:
        changes.append((LOWER_VALUE, f"clamped = 10'd{value};"))
    return changes


def upper(value, limit, assigned):
    changes = []
    if limit:
        changes.append((UPPER_LIMIT, f"end else if (scaled > {value}) begin"))
    if assigned:
        changes.append((UPPER_VALUE, f"clamped = 10'd{value};"))
    return changes


# name: the changes, each a line of the clamp and its mutated text
MUTANTS = {
    "upper_limit_1022": upper(1022, True, False),
    "upper_value_1022": upper(1022, False, True),
    "upper_both_1022": upper(1022, True, True),
    **{f"lower_{where}_{value}": lower(value, where != "value", where != "limit")
       for value in (1, 2, 3) for where in ("limit", "value", "both")},
}
# not equivalent: the upper bound made 511 gives 511 where the patched RTL gives 1019
BAD = {"bad_upper_value_511": upper(511, False, True)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", required=True, help=", ".join(list(MUTANTS) + list(BAD)))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changes = {**MUTANTS, **BAD}.get(args.mutant)
    if changes is None:
        sys.exit(f"clamp_mutant: no mutant {args.mutant}")
    out = pathlib.Path(args.out)
    shutil.rmtree(out / "rtl", ignore_errors=True)
    shutil.copytree(ROOT / SOURCE, out / "rtl")

    path = out / CLAMP
    text = path.read_text()
    for line, mutated in changes:
        if text.count(line) != 1:
            sys.exit(f"clamp_mutant: {SOURCE}/slice/mac_tree.sv holds '{line}' {text.count(line)} times, not once")
        text = text.replace(line, mutated)
    path.write_text(text)

    # the slice's files as the patched design names them, the mutated copy in place of the copy
    files = json.load(open(ROOT / "designs/vaslui_slice_codes.json"))["files"]
    (out / "files.f").write_text("".join(str(out / "rtl" / f.removeprefix(SOURCE + "/")) + "\n" for f in files))
    print(f"{args.mutant}: " + "; ".join(f"'{line}' made '{mutated}'" for line, mutated in changes))


if __name__ == "__main__":
    main()
