import argparse
import re

import numpy

from image_scale import write_png
from spine_image import cell_sizes, read_def

CELL = (60, 60, 60)
MACRO = (25, 40, 90)
SPARE = (110, 110, 110)
HOLD = (0, 170, 255)
CODES = (255, 60, 60)
PIXEL = (255, 220, 0)
QUAD = (40, 230, 40)
BACKGROUND = (0, 0, 0)


def spares_of(change_file):
    # the spares that a change file's buffer and gate commands take
    names = set()
    for line in open(change_file):
        words = line.split("#", 1)[0].split()
        if len(words) >= 2 and words[0] in ("buffer", "gate"):
            names.add(words[1])
    if not names:
        raise SystemExit(f"{change_file}: takes no spare")
    return names


def main():
    parser = argparse.ArgumentParser(description="the slice with the spares of its change files marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold", required=True, help="the released hold change file")
    parser.add_argument("--codes", required=True, help="the reserved-codes change file")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--dot", type=float, default=1.5, help="um drawn round each marked cell")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    die, cells, _ = read_def(arguments.def_file)
    hold = spares_of(arguments.hold)
    codes = spares_of(arguments.codes)
    if hold & codes:
        raise SystemExit(f"spares in both change files: {' '.join(sorted(hold & codes))}")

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

    marked = []
    found = set()
    for name, master, x, y, _ in cells:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        cell_width, cell_height = sizes[master]
        if master.startswith(("TAPCELL", "FILLER")):
            continue
        if name in codes or name in hold:
            marked.append((CODES if name in codes else HOLD, x, y, cell_width, cell_height))
            found.add(name)
        elif re.match(r"u_mac_tree\.out_pix\[", name):
            marked.append((PIXEL, x, y, cell_width, cell_height))
        elif re.match(r"u_quad_out\.(early|quad_data)\[", name):
            marked.append((QUAD, x, y, cell_width, cell_height))
        elif name.startswith("spare_"):
            fill(x, y, x + cell_width, y + cell_height, SPARE)
        else:
            fill(x, y, x + cell_width, y + cell_height, MACRO if cell_width > 5 else CELL)
    missing = (hold | codes) - found
    if missing:
        raise SystemExit(f"{arguments.def_file}: no cell {' '.join(sorted(missing))}")
    for colour, x, y, cell_width, cell_height in sorted(marked, key=lambda item: item[0] == CODES):
        dot = arguments.dot
        fill(x - dot, y - dot, x + cell_width + dot, y + cell_height + dot, colour)

    write_png(arguments.out, image)
    print(f"{arguments.out}: {width} x {height} pixels, {len(codes)} spares of the clamp, {len(hold)} of the hold fix")


if __name__ == "__main__":
    main()
