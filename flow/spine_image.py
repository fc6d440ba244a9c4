import argparse
import re

import numpy

from image_scale import write_png

# unit colours, first match wins; flow/README.rst lists them
UNITS = [
    ("u_in_stage.", (40, 210, 40)),
    ("u_pkt_decode.", (235, 205, 0)),
    ("u_tap.", (170, 90, 230)),
    ("u_clk_rst.", (255, 255, 255)),
    ("u_stripe_router.", (0, 200, 235)),
    ("u_row_seq.", (255, 140, 0)),
    ("u_cfg_bcast.", (235, 40, 40)),
    ("u_out_pack.g_fifo", (70, 100, 255)),
    ("u_out_pack.", (235, 70, 200)),
]
OTHER = (120, 120, 120)
SLICE_FILL = (28, 30, 40)
SLICE_EDGE = (150, 150, 150)
BACKGROUND = (0, 0, 0)


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    cells = []
    pattern = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, section):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    regions = []
    if "\nREGIONS" in text:
        start = text.index("\nREGIONS")
        section = text[start:text.index("END REGIONS", start)]
        for match in re.finditer(r"- (\S+) ((?:\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ?)+)", section):
            numbers = [int(value) / units for value in re.findall(r"-?\d+", match.group(2))]
            for index in range(0, len(numbers), 4):
                regions.append((match.group(1), numbers[index:index + 4]))
    return die, cells, regions


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def main():
    parser = argparse.ArgumentParser(description="placed spine, cells coloured by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--margin", type=float, default=20.0, help="um shown beyond the spine band")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    die, cells, regions = read_def(arguments.def_file)
    slices = [cell for cell in cells if sizes.get(cell[1], (0, 0))[0] > 50]
    if not slices:
        raise SystemExit(f"{arguments.def_file}: no slice placed")

    # the window is the band between the two slice rows, and a margin of each row
    lower_top = max(y + sizes[master][1] for _, master, _, y, _ in slices if y < die[3] / 2)
    upper_bottom = min(y for _, _, _, y, _ in slices if y > die[3] / 2)
    window_y0 = lower_top - arguments.margin
    window_y1 = upper_bottom + arguments.margin
    scale = arguments.scale
    width = int(round((die[2] - die[0]) * scale))
    height = int(round((window_y1 - window_y0) * scale))
    image = numpy.zeros((height, width, 3), numpy.uint8)
    image[:, :] = BACKGROUND

    def fill(x0, y0, x1, y1, colour):
        column0 = max(0, int((x0 - die[0]) * scale))
        column1 = min(width, max(column0 + 1, int(round((x1 - die[0]) * scale))))
        row0 = max(0, int((window_y1 - y1) * scale))
        row1 = min(height, max(row0 + 1, int(round((window_y1 - y0) * scale))))
        if column0 < column1 and row0 < row1:
            image[row0:row1, column0:column1] = colour

    def outline(x0, y0, x1, y1, colour):
        line = 1 / scale
        fill(x0, y0, x1, y0 + line, colour)
        fill(x0, y1 - line, x1, y1, colour)
        fill(x0, y0, x0 + line, y1, colour)
        fill(x1 - line, y0, x1, y1, colour)

    for _, master, x, y, _ in slices:
        slice_width, slice_height = sizes[master]
        fill(x, y, x + slice_width, y + slice_height, SLICE_FILL)
        outline(x, y, x + slice_width, y + slice_height, SLICE_EDGE)

    missing = set()
    for name, master, x, y, _ in cells:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if cell_width > 50 or master.startswith(("TAPCELL", "FILLER")):
            continue
        fill(x, y, x + cell_width, y + cell_height, colour_of(name))
    if missing:
        raise SystemExit(f"no LEF size for {', '.join(sorted(missing))}")

    # guide boxes dashed in white
    for _, (x0, y0, x1, y1) in regions:
        step = 4 / scale
        position = x0
        while position < x1:
            fill(position, y0, min(position + step, x1), y0 + 1 / scale, (255, 255, 255))
            fill(position, y1 - 1 / scale, min(position + step, x1), y1, (255, 255, 255))
            position += 2 * step
        position = y0
        while position < y1:
            fill(x0, position, x0 + 1 / scale, min(position + step, y1), (255, 255, 255))
            fill(x1 - 1 / scale, position, x1, min(position + step, y1), (255, 255, 255))
            position += 2 * step

    write_png(arguments.out, image)
    print(f"{arguments.out}: {width} x {height} pixels, {len(cells)} cells, {len(regions)} guide boxes")


if __name__ == "__main__":
    main()
