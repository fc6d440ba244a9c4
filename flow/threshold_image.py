import argparse

import numpy

from image_scale import write_png
from spine_image import cell_sizes, read_def

# threshold colours, by the master's suffix; flow/README.rst lists them
THRESHOLDS = [
    ("_SL", "SLVT", (255, 60, 60)),
    ("_L", "LVT", (255, 200, 0)),
    ("_R", "RVT", (60, 120, 255)),
]
MACRO_FILL = (40, 40, 40)
MACRO_EDGE = (150, 150, 150)
BACKGROUND = (0, 0, 0)


def threshold_of(master):
    for suffix, name, colour in THRESHOLDS:
        if master.endswith(suffix):
            return name, colour
    return None, None


def main():
    parser = argparse.ArgumentParser(description="placed cells coloured by threshold")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    die, cells, _ = read_def(arguments.def_file)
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

    counts = {name: 0 for _, name, _ in THRESHOLDS}
    missing = set()
    unknown = set()
    for name, master, x, y, orient in cells:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith(("fakeram", "fakeregfile")):
            fill(x, y, x + cell_width, y + cell_height, MACRO_FILL)
            line = 1 / scale
            fill(x, y, x + cell_width, y + line, MACRO_EDGE)
            fill(x, y + cell_height - line, x + cell_width, y + cell_height, MACRO_EDGE)
            fill(x, y, x + line, y + cell_height, MACRO_EDGE)
            fill(x + cell_width - line, y, x + cell_width, y + cell_height, MACRO_EDGE)
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        threshold, colour = threshold_of(master)
        if threshold is None:
            unknown.add(master)
            continue
        counts[threshold] += 1
        fill(x, y, x + cell_width, y + cell_height, colour)
    if missing:
        raise SystemExit(f"no LEF size for {', '.join(sorted(missing))}")
    if unknown:
        raise SystemExit(f"no threshold for {', '.join(sorted(unknown))}")

    write_png(arguments.out, image)
    total = sum(counts.values())
    shares = ", ".join(f"{name} {count} ({100 * count / max(1, total):.1f}%)" for name, count in counts.items())
    print(f"{arguments.out}: {width} x {height} pixels, {total} cells: {shares}")


if __name__ == "__main__":
    main()
