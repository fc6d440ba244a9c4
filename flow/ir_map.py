import argparse
import math
import os
import sys

import numpy

from image_scale import write_png

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MAP_WIDTH = 600
SCALE = 2
MARGIN = 12
EMPTY = (150, 150, 150)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# viridis, sampled at five points
RAMP = numpy.array([
    [68, 1, 84],
    [59, 82, 139],
    [33, 145, 140],
    [94, 201, 98],
    [253, 231, 37],
], float)

# 5 x 7 glyphs
FONT = {
    "0": [" ### ", "#   #", "#  ##", "# # #", "##  #", "#   #", " ### "],
    "1": ["  #  ", " ##  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "2": [" ### ", "#   #", "    #", "   # ", "  #  ", " #   ", "#####"],
    "3": ["#####", "   # ", "  #  ", "   # ", "    #", "#   #", " ### "],
    "4": ["   # ", "  ## ", " # # ", "#  # ", "#####", "   # ", "   # "],
    "5": ["#####", "#    ", "#### ", "    #", "    #", "#   #", " ### "],
    "6": ["  ## ", " #   ", "#    ", "#### ", "#   #", "#   #", " ### "],
    "7": ["#####", "    #", "   # ", "  #  ", " #   ", " #   ", " #   "],
    "8": [" ### ", "#   #", "#   #", " ### ", "#   #", "#   #", " ### "],
    "9": [" ### ", "#   #", "#   #", " ####", "    #", "   # ", " ##  "],
    ".": ["     ", "     ", "     ", "     ", "     ", " ##  ", " ##  "],
    ",": ["     ", "     ", "     ", "     ", " ##  ", "  #  ", " #   "],
    "%": ["##   ", "##  #", "   # ", "  #  ", " #   ", "#  ##", "   ##"],
    "(": ["   # ", "  #  ", " #   ", " #   ", " #   ", "  #  ", "   # "],
    ")": [" #   ", "  #  ", "   # ", "   # ", "   # ", "  #  ", " #   "],
    "-": ["     ", "     ", "     ", "#####", "     ", "     ", "     "],
    "+": ["     ", "  #  ", "  #  ", "#####", "  #  ", "  #  ", "     "],
    ":": ["     ", " ##  ", " ##  ", "     ", " ##  ", " ##  ", "     "],
    "_": ["     ", "     ", "     ", "     ", "     ", "     ", "#####"],
    " ": ["     "] * 7,
    "D": ["#### ", "#   #", "#   #", "#   #", "#   #", "#   #", "#### "],
    "S": [" ####", "#    ", "#    ", " ### ", "    #", "    #", "#### "],
    "V": ["#   #", "#   #", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "a": ["     ", "     ", " ### ", "    #", " ####", "#   #", " ####"],
    "b": ["#    ", "#    ", "# ## ", "##  #", "#   #", "#   #", "#### "],
    "c": ["     ", "     ", " ### ", "#    ", "#    ", "#   #", " ### "],
    "d": ["    #", "    #", " ## #", "#  ##", "#   #", "#   #", " ####"],
    "e": ["     ", "     ", " ### ", "#   #", "#####", "#    ", " ### "],
    "f": ["  ## ", " #  #", " #   ", "###  ", " #   ", " #   ", " #   "],
    "g": ["     ", "     ", " ####", "#   #", " ####", "    #", " ### "],
    "h": ["#    ", "#    ", "# ## ", "##  #", "#   #", "#   #", "#   #"],
    "i": ["  #  ", "     ", " ##  ", "  #  ", "  #  ", "  #  ", " ### "],
    "k": ["#    ", "#    ", "#  # ", "# #  ", "##   ", "# #  ", "#  # "],
    "l": [" ##  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "m": ["     ", "     ", "## # ", "# # #", "# # #", "#   #", "#   #"],
    "n": ["     ", "     ", "# ## ", "##  #", "#   #", "#   #", "#   #"],
    "o": ["     ", "     ", " ### ", "#   #", "#   #", "#   #", " ### "],
    "p": ["     ", "     ", "#### ", "#   #", "#### ", "#    ", "#    "],
    "q": ["     ", "     ", " ####", "#   #", " ####", "    #", "    #"],
    "r": ["     ", "     ", "# ## ", "##  #", "#    ", "#    ", "#    "],
    "s": ["     ", "     ", " ####", "#    ", " ### ", "    #", "#### "],
    "t": [" #   ", " #   ", "###  ", " #   ", " #   ", " #  #", "  ## "],
    "u": ["     ", "     ", "#   #", "#   #", "#   #", "#  ##", " ## #"],
    "v": ["     ", "     ", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "w": ["     ", "     ", "#   #", "#   #", "# # #", "# # #", " # # "],
    "x": ["     ", "     ", "#   #", " # # ", "  #  ", " # # ", "#   #"],
    "y": ["     ", "     ", "#   #", "#   #", " ####", "    #", " ### "],
}


def text_width(text):
    return len(text) * 6 * SCALE


def draw_text(image, x, y, text, colour=BLACK):
    for index, char in enumerate(text):
        if char not in FONT:
            raise SystemExit(f"ir_map.py: no glyph for {char!r}")
        for row, line in enumerate(FONT[char]):
            for column, bit in enumerate(line):
                if bit == "#":
                    left = x + (index * 6 + column) * SCALE
                    top = y + row * SCALE
                    image[top:top + SCALE, left:left + SCALE] = colour


def box(image, area, centre_x, centre_y, half_width, half_height, colour):
    top, bottom, left, right = area
    image[max(top, centre_y - half_height):min(bottom, centre_y + half_height + 1),
          max(left, centre_x - half_width):min(right, centre_x + half_width + 1)] = colour


def colours(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.minimum(position.astype(int), len(RAMP) - 2)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[low + 1] * weight).round().astype(numpy.uint8)


def nice_step(top):
    magnitude = 10 ** math.floor(math.log10(top / 5))
    for factor in (1, 2, 2.5, 5, 10):
        if top / (factor * magnitude) <= 6:
            return factor * magnitude
    return 10 * magnitude


def read_rail(path):
    if not os.path.isfile(path):
        raise SystemExit(f"ir_map.py: no file {path}")
    with open(path) as handle:
        header = handle.readline().strip().split(",")
    if header != COLUMNS:
        raise SystemExit(f"ir_map.py: {path} has columns {header}, expected {COLUMNS}")
    try:
        points = numpy.loadtxt(path, delimiter=",", skiprows=1, usecols=(3, 4, 5), ndmin=2)
    except ValueError as error:
        raise SystemExit(f"ir_map.py: {path} does not parse: {error}")
    if len(points) == 0:
        raise SystemExit(f"ir_map.py: {path} has no rows")
    if not numpy.isfinite(points).all():
        raise SystemExit(f"ir_map.py: {path} holds values that are not numbers")
    names = numpy.loadtxt(path, delimiter=",", skiprows=1, usecols=(0,), dtype=str, ndmin=1)
    if len(names) != len(points):
        raise SystemExit(f"ir_map.py: {path} has {len(names)} names for {len(points)} rows")
    return points, names


def draw_map(level, rail, rail_points, supply, die, bin_um, out):
    points, names = rail_points
    x, y, volts = points.T
    drop = supply - volts if rail == "VDD" else volts
    # a fill or tap cell draws nothing, so where one ties with a working cell
    # at the worst drop, the working cell is named, as sign-off names it
    tied = numpy.flatnonzero(drop == drop.max())
    working = [index for index in tied if not str(names[index]).startswith(("FILLER", "PHY_EDGE", "TAP"))]
    worst = int(working[0] if working else tied[0])
    worst_mv = 1000 * drop[worst]
    worst_pct = 100 * drop[worst] / supply
    print(f"{level} {rail}: {len(drop)} pins, worst drop {worst_mv:.3f} mV ({worst_pct:.3f}% of {supply} V) "
          f"at {x[worst]:.3f} {y[worst]:.3f} um, mean {1000 * drop.mean():.3f} mV")

    width_um, height_um = die
    if x.min() < 0 or y.min() < 0 or x.max() > width_um or y.max() > height_um:
        raise SystemExit(f"ir_map.py: pins of {rail} lie outside the die of {width_um} x {height_um} um")
    columns = max(1, math.ceil(width_um / bin_um))
    rows = max(1, math.ceil(height_um / bin_um))
    column = numpy.minimum((x / bin_um).astype(int), columns - 1)
    row = numpy.minimum((y / bin_um).astype(int), rows - 1)
    bins = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(bins, row * columns + column, drop)
    bins = bins.reshape(rows, columns)[::-1]

    top_mv = max(worst_mv, 1e-3)
    step = nice_step(top_mv)
    top_mv = math.ceil(top_mv / step - 1e-9) * step
    digits = max(0, -math.floor(math.log10(step) + 1e-9))
    if step * 10 ** digits % 1:
        digits += 1

    pixel = max(1, round(MAP_WIDTH / columns))
    map_width = columns * pixel
    map_height = rows * pixel
    glyph = 7 * SCALE
    labels = [f"{tick * step:.{digits}f}" for tick in range(round(top_mv / step) + 1)]
    labels[-1] += " mV"
    title = f"{level} {rail}: worst drop {worst_mv:.2f} mV, {worst_pct:.2f}% of {supply:g} V"
    footer = [
        f"die {width_um:g} x {height_um:g} um, worst pin of each {bin_um:g} um bin",
        "grey: no pins, square: a macro or slice, +: worst",
    ]
    bar_left = MARGIN + map_width + 3 * MARGIN
    image_width = max(bar_left + 18 + 6 + max(text_width(label) for label in labels),
                      MARGIN + max(text_width(line) for line in [title] + footer)) + MARGIN
    map_top = MARGIN + 3 * glyph
    image_height = map_top + map_height + MARGIN + 2 * (glyph + 4) + MARGIN
    image = numpy.full((image_height, image_width, 3), 255, numpy.uint8)

    draw_text(image, MARGIN, MARGIN, title)
    filled = numpy.isfinite(bins)
    tiles = numpy.empty((rows, columns, 3), numpy.uint8)
    tiles[:] = EMPTY
    tiles[filled] = colours(1000 * bins[filled] / top_mv)
    tiles = tiles.repeat(pixel, axis=0).repeat(pixel, axis=1)
    image[map_top - 1:map_top + map_height + 1, MARGIN - 1:MARGIN + map_width + 1] = BLACK
    image[map_top:map_top + map_height, MARGIN:MARGIN + map_width] = tiles
    for index, line in enumerate(footer):
        draw_text(image, MARGIN, map_top + map_height + MARGIN + index * (glyph + 4), line)

    # the table gives a macro or a slice as one pin at its centre, so a bin
    # without filled neighbours is drawn as a square large enough to read
    padded = numpy.pad(filled, 1)
    neighbours = sum(numpy.roll(numpy.roll(padded, dy, 0), dx, 1)
                     for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx)[1:-1, 1:-1]
    area = (map_top, map_top + map_height, MARGIN, MARGIN + map_width)
    for row_index, column_index in zip(*numpy.nonzero(filled & (neighbours == 0))):
        centre_x = MARGIN + column_index * pixel + pixel // 2
        centre_y = map_top + row_index * pixel + pixel // 2
        box(image, area, centre_x, centre_y, 4, 4, BLACK)
        box(image, area, centre_x, centre_y, 3, 3, colours(numpy.array(1000 * bins[row_index, column_index] / top_mv)))

    # worst pin, four black ticks edged in white around its bin
    centre_x = MARGIN + min(int(x[worst] / bin_um), columns - 1) * pixel + pixel // 2
    centre_y = map_top + (rows - 1 - min(int(y[worst] / bin_um), rows - 1)) * pixel + pixel // 2
    for colour, half_length, half_width in ((WHITE, 4, 1), (BLACK, 3, 0)):
        for side in (-1, 1):
            box(image, area, centre_x + side * 10, centre_y, half_length, half_width, colour)
            box(image, area, centre_x, centre_y + side * 10, half_width, half_length, colour)

    # scale bar
    fractions = numpy.linspace(1, 0, map_height)
    image[map_top:map_top + map_height, bar_left:bar_left + 18] = colours(fractions)[:, None, :]
    image[map_top - 1, bar_left - 1:bar_left + 19] = BLACK
    image[map_top + map_height, bar_left - 1:bar_left + 19] = BLACK
    image[map_top - 1:map_top + map_height + 1, bar_left - 1] = BLACK
    image[map_top - 1:map_top + map_height + 1, bar_left + 18] = BLACK
    for tick, label in enumerate(labels):
        level_y = map_top + map_height - 1 - round(tick * step / top_mv * (map_height - 1))
        image[level_y, bar_left + 18:bar_left + 23] = BLACK
        text_y = min(max(level_y - glyph // 2, map_top - glyph // 2), image_height - glyph)
        draw_text(image, bar_left + 26, text_y, label)

    write_png(out, image)
    print(f"wrote {out} ({image_width} x {image_height} px, {os.path.getsize(out)} bytes)")


def main():
    parser = argparse.ArgumentParser(description="static IR drop maps from sign-off's voltage tables")
    parser.add_argument("ir_dir", help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("level", help="design name for the title and the file names")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--bin", type=float, default=1.0, help="bin edge in um")
    parser.add_argument("--supply", type=float, default=0.63, help="supply in V")
    parser.add_argument("--out", default="doc/images", help="folder of the pictures")
    args = parser.parse_args()

    rails = {rail: read_rail(os.path.join(args.ir_dir, f"{rail}.voltage.csv")) for rail in ("VDD", "VSS")}
    os.makedirs(args.out, exist_ok=True)
    for rail, points in rails.items():
        out = os.path.join(args.out, f"ir_{args.level}_{rail.lower()}.png")
        draw_map(args.level, rail, points, args.supply, args.die, args.bin, out)


if __name__ == "__main__":
    sys.exit(main())
