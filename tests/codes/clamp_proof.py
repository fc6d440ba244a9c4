#!/usr/bin/env python3
"""Proves mutants of out_pix's own clamp in mac_tree equal to the patched RTL at the slice's ports."""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests/mutants"))
sys.path.insert(0, str(ROOT / "tests/codes"))

import clamp_mutant  # noqa: E402
from proof10 import strip_assertions  # noqa: E402

BOXES = ("ICGx1_ASAP7_75t_R", "fakeram_256x64", "fakeregfile_128x64")
# the mutated register and the clamp ahead of it stay unpaired, so that
# nothing assumes them equal
UNPAIRED = ("out_pix", "u_mac_tree.out_pix", "u_quad_out.out_pix", "u_mac_tree.clamped")
# out_pix is read only in the cycle after it is loaded, so two steps carry
# the induction past it
STEPS = 2


def script(gold, gate, work):
    lines = []
    for name, files in (("gold", gold), ("gate", gate)):
        lines += [
            f"read_slang {' '.join(files)} {ROOT / 'tests/codes/boxes.sv'} --top vaslui_slice",
            "hierarchy -top vaslui_slice",
            "proc",
            "memory",
            "flatten",
            # the boxes are compared at their pins: their outputs become inputs
            # of both designs, which equiv_make pairs by name, and their
            # inputs become outputs, which it proves equal. An undriven
            # output would read as 0 on both sides, and prove nothing.
            "select -set box " + " ".join(f"t:{box}" for box in BOXES),
            "select -set box_out @box %co w:* %i",
            "select -set box_in @box %ci w:* %i i:* %d @box_out %d",
            "select -assert-min 10 @box_out",
            "select -assert-min 10 @box_in",
            "expose -input @box_out",
            "expose @box_in",
            "delete @box",
            "opt_clean",
            f"rename vaslui_slice {name}",
            f"design -stash {name}",
        ]
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        f"equiv_make -blacklist {work / 'unpaired.txt'} gold gate equiv",
        "hierarchy -top equiv",
        f"equiv_simple -seq {STEPS}",
        f"equiv_induct -seq {STEPS}",
        "equiv_status",
    ]
    return "\n".join(lines) + "\n"


def prove(name, timeout):
    work = ROOT / "build/codes/proofs" / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.time()
    if subprocess.run([sys.executable, str(ROOT / "tests/codes/clamp_mutant.py"), "--mutant", name, "--out", str(work)]).returncode:
        return 2
    shutil.copytree(ROOT / clamp_mutant.SOURCE, work / "gold")
    removed = strip_assertions(work / "gold"), strip_assertions(work / "rtl")
    if removed[0] != removed[1]:
        print(f"{name}: {removed[0]} and {removed[1]} assertions removed, which differ")
        return 2
    gold = [str(work / "gold" / path.removeprefix(clamp_mutant.SOURCE + "/"))
            for path in json.load(open(ROOT / "designs/vaslui_slice_codes.json"))["files"]]
    gate = (work / "files.f").read_text().split()
    (work / "unpaired.txt").write_text("\n".join(UNPAIRED) + "\n")
    (work / "proof.ys").write_text(script(gold, gate, work))

    try:
        run = subprocess.run(["yosys", "-q", "-l", str(work / "proof.log"), str(work / "proof.ys")],
                             stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=timeout)
        code = run.returncode
    except subprocess.TimeoutExpired:
        code = "a time-out"
    seconds = time.time() - start
    log = (work / "proof.log").read_text() if (work / "proof.log").exists() else ""
    status = re.search(r"Found (\d+) \$equiv cells in equiv:\n\s+Of those cells (\d+) are proven and (\d+) are unproven", log)
    if code != 0 or not status:
        print(f"{name}: no answer ({'yosys exit ' + str(code) if code != 0 else 'no equiv_status'}) in {seconds:.0f} s")
        return 2

    cells, proven, left = (int(value) for value in status.groups())
    unproven = re.findall(r"Unproven \$equiv \S+: (.*)", log)
    print(f"{name}: {'proved' if not left else 'not proved'}, {proven} of {cells} signals equal, in {seconds:.0f} s "
          f"({work.relative_to(ROOT)}/proof.log)")
    for signals in unproven[:10]:
        print(f"  unproven: {signals}")
    return 0 if not left else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", nargs="+", help=", ".join(list(clamp_mutant.MUTANTS) + list(clamp_mutant.BAD)))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a proof may run")
    args = parser.parse_args()
    if not shutil.which("yosys"):
        print("FAIL no yosys on PATH")
        return 2
    return max(prove(name, args.timeout) for name in args.mutants)


if __name__ == "__main__":
    sys.exit(main())
