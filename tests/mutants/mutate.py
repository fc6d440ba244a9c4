#!/usr/bin/env python3
"""Write a copy of rtl/ with one of the top's surviving mutants and its file list."""
import json
import pathlib
import re
import shutil
import sys


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"mutate: {where} holds {text.count(old)} copies of the line to change")
    return text.replace(old, new)


def mutant_10(rtl):
    # router column 1 also passes stripe 3's beats on
    path = rtl / "top/stripe_router.sv"
    text = path.read_text()
    text = replace_once(text, "head.marker | head.stripe > 3'(EAST_SLICE) |",
                        "head.marker | head.stripe > (c == 1 ? 3'd2 : 3'(EAST_SLICE)) |", path)
    path.write_text(text)
    return []


def mutant_109(rtl):
    # u_slice2 alone takes a window whose chase result ignores take, so the
    # slice and window are copied under new names for that instance
    window = (rtl / "slice/window.sv").read_text()
    window = replace_once(window, "chase_ready <= chase_ok & ~take & ~read;",
                          "chase_ready <= chase_ok & ~read;", "window.sv")
    window = replace_once(window, "module window (", "module window_m109 (", "window.sv")
    (rtl / "slice/window_m109.sv").write_text(window)

    slice_text = (rtl / "slice/vaslui_slice.sv").read_text()
    slice_text = replace_once(slice_text, "module vaslui_slice", "module vaslui_slice_m109", "vaslui_slice.sv")
    slice_text, count = re.subn(r"^(\s*)window(\s+u_window\b)", r"\1window_m109\2", slice_text, count=1, flags=re.M)
    if count != 1:
        sys.exit("mutate: no window instance in vaslui_slice.sv")
    (rtl / "slice/vaslui_slice_m109.sv").write_text(slice_text)

    top = rtl / "top/vaslui.sv"
    text, count = re.subn(r"\bvaslui_slice(\s+u_slice2\b)", r"vaslui_slice_m109\1", top.read_text())
    if count != 1:
        sys.exit("mutate: no u_slice2 in vaslui.sv")
    top.write_text(text)
    return ["slice/window_m109.sv", "slice/vaslui_slice_m109.sv"]


# counts the cycles in which mutant 10 can act: column 1 holds a stripe 3
# beat without east while column 2 holds a head that does not leave
PROBE_10 = """
  int probe_beats = 0;
  int probe_behind = 0;
  int probe_hold = 0;
  int probe_hold_max = 0;
  always @(posedge clk) begin
    if (rst_n && !flush) begin
      if (col_valid[1] && !col_head[1].marker && col_head[1].stripe == 3'd3 && !col_head[1].east) begin
        probe_beats++;
        if ((col_valid[2] && !col_pop[2]) || !col_in_ready[2]) probe_behind++;
      end
      probe_hold = col_valid[2] && !col_pop[2] ? probe_hold + 1 : 0;
      if (probe_hold > probe_hold_max) probe_hold_max = probe_hold;
    end
  end
  final $display("M10 PROBE beats %0d behind %0d hold %0d", probe_beats, probe_behind, probe_hold_max);
"""

# a faulty router for the probe's own check: port 7, as if slice 7 were slow,
# refuses beats in three cycles of four, drawn by an LFSR
SLOW_PORT = """
  logic [15:0] slow_draw;
  always_ff @(posedge clk) slow_draw <= !rst_n ? 16'hace1 : {slow_draw[14:0], slow_draw[15] ^ slow_draw[13] ^ slow_draw[12] ^ slow_draw[10]};
"""


def probe(rtl, slow_port):
    path = rtl / "top/stripe_router.sv"
    text = path.read_text()
    end = text.rindex("endmodule")
    text = text[:end] + PROBE_10 + text[end:]
    if slow_port:
        text = replace_once(text, "  localparam logic [1:0] ROUTE_PIXEL", SLOW_PORT + "\n  localparam logic [1:0] ROUTE_PIXEL", path)
        # both port buffers, wide and narrow, take the same line
        port = ".block     (1'b0),\n        .in_valid  (port_in_valid[s]),"
        if text.count(port) != 2:
            sys.exit(f"mutate: {path} holds {text.count(port)} port buffers, not 2")
        text = text.replace(port, ".block     (s == 7 && slow_draw[1:0] != 2'd0),\n        .in_valid  (port_in_valid[s]),")
    path.write_text(text)


MUTANTS = {"10": mutant_10, "109": mutant_109}

arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
options = [word for word in sys.argv[1:] if word.startswith("--")]
if len(arguments) != 2 or arguments[0] not in MUTANTS or not set(options) <= {"--probe", "--slow-port"}:
    sys.exit(f"usage: mutate.py {{{','.join(MUTANTS)}}} OUT_DIR [--probe [--slow-port]]")
out = pathlib.Path(arguments[1]).resolve()
if out.exists():
    shutil.rmtree(out)
shutil.copytree("rtl", out / "rtl")
added = MUTANTS[arguments[0]](out / "rtl")
if "--probe" in options:
    if arguments[0] != "10":
        sys.exit("mutate: only mutant 10 has a probe")
    probe(out / "rtl", "--slow-port" in options)
files = [str(out / f) if f.startswith("rtl/") else f for f in json.load(open("designs/vaslui.json"))["files"]]
files += [str(out / "rtl" / f) for f in added]
(out / "files.txt").write_text("\n".join(files) + "\n")
