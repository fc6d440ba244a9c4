#!/usr/bin/env python3
"""Formal check that the router state mutant 10 needs is never reached from reset."""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HARNESS = ROOT / "tests/mutants/m10_formal.sv"

# the datapath, memories, TAP and output packer are cut: their outputs become free inputs
CUT_ALWAYS = ["tap", "clk_gate", "lb_ram", "coef_ram", "mac_tree", "coef_fetch", "grad_tensor",
              "eigen_hash", "cfg_regs", "quad_out", "mbist", "out_pack"]

# the state proof also cuts the packet decoder, the row sequencer and the command broadcast,
# whose outputs then follow only the rules that the cut check proves
CUT_STATE = ["in_stage", "pkt_decode", "row_seq", "cfg_bcast"]

# the read chase is free, so a window may read any column whose row has started
CUT_WIRES = [f"u_vaslui.u_slice{s}.{wire}" for s in range(8) for wire in ("fill_valid", "fill_slot", "fill_col", "fill_pending")]
DEPTH = 50


def strip_assertions(rtl):
    # the front end reads no concurrent assertions, so the copy drops the units' own checks
    removed = 0
    for path in sorted(rtl.rglob("*.sv")):
        text = path.read_text()
        blocks = re.findall(r"^[ \t]*initial begin\n(?:[ \t]*\w+[ \t]*:[ \t]*assert \(.*\);\n)+[ \t]*end\n", text, flags=re.M)
        removed += sum(block.count("assert (") for block in blocks)
        for block in blocks:
            text = text.replace(block, "")
        text, lines = re.subn(r"^[ \t]*\w+[ \t]*:[ \t]*assert property \(.*\);\n", "", text, flags=re.M)
        removed += lines
        path.write_text(text)
    left = [str(p) for p in rtl.rglob("*.sv") if re.search(r"\bassert\b", re.sub(r"//.*", "", p.read_text()))]
    if left:
        sys.exit(f"proof10: assertions left in {', '.join(left)}")
    return removed


def slow_port(rtl):
    # faulty router: port 4 may refuse beats in any cycle, as a slice that is slow without bound
    path = rtl / "top/stripe_router.sv"
    text = path.read_text()
    port = ".block     (1'b0),\n        .in_valid  (port_in_valid[s]),"
    if text.count(port) != 2:
        sys.exit(f"proof10: {path} holds {text.count(port)} port buffers, not 2")
    text = text.replace(port, ".block     (s == 4 && slow),\n        .in_valid  (port_in_valid[s]),")
    text = text.replace("  localparam logic [1:0] ROUTE_PIXEL", "  logic slow;\n\n  localparam logic [1:0] ROUTE_PIXEL", 1)
    path.write_text(text)


def sby_file(files, defines, cut, wires, mode, engines, timeout, depth=None):
    read = " ".join(files + ["m10_formal.sv"] + [f"-D {d}" for d in defines] + ["--top m10_top"] +
                    [f"--blackboxed-module {m}" for m in cut])
    options = [f"mode {mode}", f"timeout {timeout}"] + ([f"depth {depth}"] if depth else [])
    script = [f"read_slang {read}", "hierarchy -top m10_top", "flatten", "delete " + " ".join(f"t:{m}" for m in cut)]
    if wires:
        script += ["cd m10_top"] + [f"connect -unset {w}" for w in wires] + ["cd"]
    # cut outputs become free inputs before any optimization sees them
    script += ["setundef -undriven -anyseq", "opt -full"]
    return "\n".join(["[options]", *options, "", "[engines]", *engines, "", "[script]", *script, "",
                      "[files]", *[f"{f} {f}" for f in files], str(HARNESS), ""])


def run(work, name, text):
    (work / f"{name}.sby").write_text(text)
    start = time.time()
    subprocess.run(["sby", "-f", f"{name}.sby"], cwd=work, stdout=open(work / f"{name}.log", "w"), stderr=subprocess.STDOUT)
    status = work / name / "status"
    result = status.read_text().split()[0] if status.exists() else "ERROR"
    return result, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/mutants/proof10")
    parser.add_argument("--slow-port", action="store_true")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a task may run")
    args = parser.parse_args()

    if not shutil.which("sby"):
        print("FAIL no sby on PATH")
        return 2
    work = ROOT / args.work
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", work / "rtl")
    removed = strip_assertions(work / "rtl")
    if args.slow_port:
        slow_port(work / "rtl")
    files = json.load(open(ROOT / "designs/vaslui.json"))["files"]
    print(f"rtl copy: {removed} unit assertions removed{', port 4 refuses beats at will' if args.slow_port else ''}", flush=True)

    tasks = [
        ("cut_check", ["M10_CUT_CHECK"], CUT_ALWAYS, [], "prove", ["smtbmc yices"], 12, "PASS"),
        ("cover", ["M10_CUT", "M10_COVER"], CUT_ALWAYS + CUT_STATE, CUT_WIRES, "cover", ["smtbmc yices"], 40, "PASS"),
        ("state", ["M10_CUT"], CUT_ALWAYS + CUT_STATE, CUT_WIRES, "prove", ["smtbmc yices"], DEPTH, "PASS"),
    ]
    status = 0
    for name, defines, cut, wires, mode, engines, depth, expected in tasks:
        result, seconds = run(work, name, sby_file(files, defines, cut, wires, mode, engines, args.timeout, depth))
        print(f"{name}: {result} in {seconds:.0f} s ({args.work}/{name}/logfile.txt)", flush=True)
        # only the state itself may fail with a counterexample; a broken rule or cover leaves no proof
        if name == "state" and result == "FAIL":
            status = max(status, 1)
        elif result != expected:
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
