import argparse
import re

import numpy

from image_scale import write_png
from spine_image import cell_sizes, read_def

# one colour for each line of the level's spare_focus setting, in order
FOCUS_COLOURS = [(255, 255, 255), (40, 230, 40), (255, 60, 60), (255, 220, 0), (0, 210, 255),
                 (255, 140, 0), (200, 90, 255), (255, 120, 200), (140, 255, 190)]
CELL = (70, 70, 70)
MACRO = (25, 40, 90)
BACKGROUND = (0, 0, 0)


def focus_of(settings):
    # the queries and group counts, as flow/spares.tcl reads them
    text = open(settings).read()
    block = re.search(r"^set spare_focus \{(.*?)^\}", text, re.S | re.M)
    if not block:
        raise SystemExit(f"{settings}: no spare_focus")
    return [(query, int(count)) for query, count in re.findall(r"^\s*(\S+)\s+(\d+)\s*$", block.group(1), re.M)]


def main():
    parser = argparse.ArgumentParser(description="placed level with its spare groups coloured by query")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--dot", type=float, default=1.5, help="um drawn round each spare cell")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    die, cells, _ = read_def(arguments.def_file)
    focus = focus_of(arguments.settings)
    colours = []
    for index, (_, count) in enumerate(focus):
        colours += [FOCUS_COLOURS[index % len(FOCUS_COLOURS)]] * count

    scale = arguments.scale
    width = int(round((die[2] - die[0]) * scale))
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, width, 3), numpy.uint8)
    image[:, :] = BACKGROUND

    def fill(x0, y0, x1, y1, colour):
        column0 = max(0, int((x0 - die[0]) * scale))
        column1 = min(width, max(column0 + 1, int(round((x1 - die[0]) * scale))))
        row0 = max(0, int((die[3] - y1) * scale))
        row1 = min(height, max(row0 + 1, int(round((die[3] - y0) * scale))))
        if column0 < column1 and row0 < row1:
            image[row0:row1, column0:column1] = colour

    spares = []
    missing = set()
    for name, master, x, y, _ in cells:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if master.startswith(("TAPCELL", "FILLER")):
            continue
        group = re.match(r"spare_(\d+)_", name)
        if group:
            spares.append((int(group.group(1)), x, y, cell_width, cell_height))
        else:
            fill(x, y, x + cell_width, y + cell_height, MACRO if cell_width > 5 else CELL)
    if missing:
        raise SystemExit(f"no LEF size for {', '.join(sorted(missing))}")
    if not spares:
        raise SystemExit(f"{arguments.def_file}: no spare cell")
    groups = max(group for group, *_ in spares) + 1
    if groups != len(colours):
        raise SystemExit(f"{groups} spare groups placed, {len(colours)} in {arguments.settings}")
    for group, x, y, cell_width, cell_height in spares:
        dot = arguments.dot
        fill(x - dot, y - dot, x + cell_width + dot, y + cell_height + dot, colours[group])

    write_png(arguments.out, image)
    print(f"{arguments.out}: {width} x {height} pixels, {groups} spare groups, {len(spares)} spare cells")


if __name__ == "__main__":
    main()
