#!/usr/bin/env python3
"""Picture of the static IR drop of VDD and VSS side by side, on one colour scale."""

import argparse
import csv
import math
import struct
import sys
import zlib

import numpy as np

DEFAULT_DIE = "0,0,0,168.48,134.784,168.48,134.784,84.24,269.568,84.24,269.568,0"
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")

BACKGROUND = (255, 255, 255)
EMPTY_BIN = (222, 222, 222)
INK = (32, 32, 32)
OVER_LIMIT = (236, 0, 236)

# Colour scale stops, blue for no drop to dark red at the limit
SCALE_STOPS = [
    (0.00, (48, 70, 190)),
    (0.15, (40, 150, 245)),
    (0.30, (26, 220, 190)),
    (0.45, (110, 250, 95)),
    (0.60, (200, 240, 52)),
    (0.72, (250, 186, 57)),
    (0.85, (240, 100, 25)),
    (1.00, (140, 12, 4)),
]

# 5x7 glyphs as hex rows from the top, each row's bit 4 the leftmost pixel.
# Rows eight and nine hold the descenders.
GLYPHS = {
    " ": "00 00 00 00 00 00 00",
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C",
    "A": "0E 11 11 11 1F 11 11", "B": "1E 11 11 1E 11 11 1E", "C": "0E 11 10 10 10 11 0E",
    "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F", "F": "1F 10 10 1E 10 10 10",
    "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11", "I": "0E 04 04 04 04 04 0E",
    "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1F",
    "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0E 11 11 11 11 11 0E",
    "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D", "R": "1E 11 11 1E 14 12 11",
    "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0E",
    "V": "11 11 11 0A 0A 04 04", "W": "11 11 11 15 15 15 0A", "X": "11 11 0A 04 0A 11 11",
    "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "a": "00 00 0E 01 0F 11 0F", "b": "10 10 16 19 11 11 1E", "c": "00 00 0E 10 10 11 0E",
    "d": "01 01 0D 13 11 11 0F", "e": "00 00 0E 11 1F 10 0E", "f": "06 09 08 1C 08 08 08",
    "g": "00 00 0F 11 11 0F 01 11 0E", "h": "10 10 16 19 11 11 11", "i": "04 00 0C 04 04 04 0E",
    "j": "02 00 06 02 02 02 02 12 0C", "k": "10 10 12 14 18 14 12", "l": "0C 04 04 04 04 04 0E",
    "m": "00 00 1A 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0E 11 11 11 0E",
    "p": "00 00 1E 11 11 1E 10 10 10", "q": "00 00 0F 11 11 0F 01 01 01",
    "r": "00 00 16 19 10 10 10", "s": "00 00 0F 10 0E 01 1E", "t": "08 08 1C 08 08 09 06",
    "u": "00 00 11 11 11 13 0D", "v": "00 00 11 11 11 0A 04", "w": "00 00 11 11 15 15 0A",
    "x": "00 00 11 0A 04 0A 11", "y": "00 00 11 11 11 0F 01 11 0E", "z": "00 00 1F 02 04 08 1F",
    ".": "00 00 00 00 00 0C 0C", ",": "00 00 00 00 00 0C 0C 04 08", ":": "00 0C 0C 00 0C 0C 00",
    "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08", "[": "0E 08 08 08 08 08 0E",
    "]": "0E 02 02 02 02 02 0E", "%": "18 19 02 04 08 13 03", "-": "00 00 00 1F 00 00 00",
    "+": "00 04 04 1F 04 04 00", "/": "00 01 02 04 08 10 00", "_": "00 00 00 00 00 00 1F",
    "=": "00 00 1F 00 1F 00 00", ">": "08 04 02 01 02 04 08", "<": "02 04 08 10 08 04 02",
    "?": "0E 11 01 02 04 00 04", "'": "04 04 08 00 00 00 00", "*": "00 04 15 0E 15 04 00",
    "#": "0A 0A 1F 0A 1F 0A 0A", "\\": "00 10 08 04 02 01 00",
}

TEXT_SCALE = 2
GLYPH_ADVANCE = 6 * TEXT_SCALE
CAP_HEIGHT = 7 * TEXT_SCALE


class DropMapError(Exception):
    pass


# Inputs

def read_rail(path, rail, supply):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise DropMapError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        reader = csv.reader(handle)
        try:
            header = next(reader, None)
        except csv.Error as error:
            raise DropMapError("%s line 1: %s" % (path, error))
        if header is None:
            raise DropMapError("%s is empty" % path)
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise DropMapError("%s lacks the column%s %s (header %s)" % (
                path, "s" if len(missing) > 1 else "", ", ".join(missing), ",".join(header)))
        x_column, y_column, voltage_column = (header.index(name) for name in
                                              ("X location", "Y location", "Voltage"))
        instance_column = header.index("Instance")

        instances, values = [], []
        line = 1
        try:
            for line, row in enumerate(reader, start=2):
                if not row:
                    continue
                if len(row) != len(header):
                    raise DropMapError("%s line %d: %d fields where the header has %d" % (
                        path, line, len(row), len(header)))
                try:
                    point = (float(row[x_column]), float(row[y_column]), float(row[voltage_column]))
                except ValueError:
                    raise DropMapError("%s line %d: not a number in %s" % (path, line, ",".join(row)))
                if not all(math.isfinite(value) for value in point):
                    raise DropMapError("%s line %d: value out of range in %s" % (path, line, ",".join(row)))
                instances.append(row[instance_column])
                values.append(point)
        except csv.Error as error:
            raise DropMapError("%s line %d: %s" % (path, line + 1, error))
    if not values:
        raise DropMapError("%s has a header but no rows" % path)

    table = np.array(values)
    drop = supply - table[:, 2] if rail == "VDD" else table[:, 2]

    # A median drop of half the supply or more means the rails or the supply
    # were given wrongly, and the picture would be saturated.
    if np.median(drop) >= supply / 2:
        raise DropMapError("%s: median %s drop is %.0f mV of a %.3f V supply, check --vdd, --vss "
                           "and --supply" % (path, rail, np.median(drop) * 1e3, supply))
    return {"rail": rail, "x": table[:, 0], "y": table[:, 1], "drop": drop * 1e3,
            "instances": instances}


def parse_die(text):
    try:
        numbers = [float(part) for part in text.split(",")]
    except ValueError:
        raise DropMapError("--die %s: not a list of numbers" % text)
    if len(numbers) % 2 or len(numbers) < 6:
        raise DropMapError("--die needs at least three x,y pairs")
    return np.array(numbers).reshape(-1, 2)


# Geometry

def inside_polygon(polygon, xs, ys):
    grid_x, grid_y = np.meshgrid(xs, ys)
    inside = np.zeros(grid_x.shape, dtype=bool)
    for (xa, ya), (xb, yb) in zip(polygon, np.roll(polygon, -1, axis=0)):
        if ya == yb:
            continue
        spans = (ya > grid_y) != (yb > grid_y)
        crossing = xa + (grid_y - ya) * (xb - xa) / (yb - ya)
        inside ^= spans & (grid_x < crossing)
    return inside


def bin_maximum(rail, origin, bin_size, shape):
    columns = np.floor((rail["x"] - origin[0]) / bin_size).astype(int)
    rows = np.floor((rail["y"] - origin[1]) / bin_size).astype(int)
    kept = (columns >= 0) & (columns < shape[1]) & (rows >= 0) & (rows < shape[0])
    grid = np.full(shape, -np.inf)
    np.maximum.at(grid, (rows[kept], columns[kept]), rail["drop"][kept])
    grid[np.isneginf(grid)] = np.nan
    return grid, int(np.count_nonzero(~kept))


def scale_colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    stops = np.array([stop for stop, _ in SCALE_STOPS])
    colours = np.array([colour for _, colour in SCALE_STOPS], dtype=float)
    channels = [np.interp(fraction, stops, colours[:, channel]) for channel in range(3)]
    return np.stack(channels, axis=-1).round().astype(np.uint8)


def tick_step(limit):
    magnitude = 10 ** math.floor(math.log10(limit))
    for factor in (0.1, 0.2, 0.25, 0.5, 1, 2, 2.5, 5, 10):
        if limit / (factor * magnitude) <= 7.001:
            return factor * magnitude
    return 10 * magnitude


# Drawing

def text_width(text):
    return len(text) * GLYPH_ADVANCE - TEXT_SCALE


def draw_text(image, text, x, y, colour=INK):
    for character in text:
        rows = GLYPHS.get(character, GLYPHS["?"]).split()
        for row, bits in enumerate(rows):
            bits = int(bits, 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    top, left = y + row * TEXT_SCALE, x + column * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = colour
        x += GLYPH_ADVANCE


def draw_segment(image, start, end, colour, width=2):
    length = max(abs(end[0] - start[0]), abs(end[1] - start[1]))
    for step in np.linspace(0.0, 1.0, int(length * 4) + 2):
        x = start[0] + (end[0] - start[0]) * step
        y = start[1] + (end[1] - start[1]) * step
        left, top = int(math.floor(x - width / 2 + 0.5)), int(math.floor(y - width / 2 + 0.5))
        image[max(top, 0):max(top + width, 0), max(left, 0):max(left + width, 0)] = colour


def draw_marker(image, x, y):
    radius = 9
    top, left = int(round(y)) - radius - 3, int(round(x)) - radius - 3
    rows, columns = np.mgrid[top:top + 2 * radius + 7, left:left + 2 * radius + 7]
    distance = np.hypot(columns - x, rows - y)
    for low, high, colour in ((radius - 2.5, radius + 2.5, BACKGROUND), (radius - 1.2, radius + 1.2, INK)):
        ring = (distance >= low) & (distance <= high)
        ring &= (rows >= 0) & (rows < image.shape[0]) & (columns >= 0) & (columns < image.shape[1])
        image[rows[ring], columns[ring]] = colour
    for dx, dy in ((-4, 0), (4, 0), (0, -4), (0, 4)):
        draw_segment(image, (x, y), (x + dx, y + dy), INK, width=2)


def draw_panel(image, rail, polygon, layout, limit):
    left, top = layout["panel_left"], layout["top"]
    height, width = layout["panel_shape"]
    scale, bin_size, origin = layout["scale"], layout["bin_size"], layout["origin"]

    grid, outside = bin_maximum(rail, origin, bin_size, layout["bin_shape"])
    columns = np.floor((np.arange(width) + 0.5) / scale / bin_size).astype(int)
    rows = layout["bin_shape"][0] - 1 - np.floor((np.arange(height) + 0.5) / scale / bin_size).astype(int)
    values = grid[np.clip(rows, 0, grid.shape[0] - 1)][:, np.clip(columns, 0, grid.shape[1] - 1)]

    panel = np.empty((height, width, 3), dtype=np.uint8)
    panel[:] = BACKGROUND
    inside = layout["inside"]
    empty = np.isnan(values)
    panel[inside & empty] = EMPTY_BIN
    filled = inside & ~empty
    panel[filled] = scale_colours(values[filled] / limit)
    panel[filled & (values > limit)] = OVER_LIMIT
    image[top:top + height, left:left + width] = panel

    def to_pixel(x, y):
        return left + (x - origin[0]) * scale, top + height - (y - origin[1]) * scale

    for start, end in zip(polygon, np.roll(polygon, -1, axis=0)):
        draw_segment(image, to_pixel(*start), to_pixel(*end), INK)

    worst = int(np.argmax(rail["drop"]))
    draw_marker(image, *to_pixel(rail["x"][worst], rail["y"][worst]))
    heading = "%s worst %.1f mV at (%.1f, %.1f)" % (rail["rail"], rail["drop"][worst], rail["x"][worst],
                                                     rail["y"][worst])
    draw_text(image, heading, left, top - CAP_HEIGHT - 12)
    return {"worst": worst, "outside": outside,
            "over": int(np.count_nonzero(rail["drop"] > limit)), "count": len(rail["drop"])}


def draw_colour_bar(image, left, top, height, limit):
    width = 22
    swatch = 16
    bar_top = top + swatch + 18
    bar_height = height - swatch - 18
    fractions = 1.0 - (np.arange(bar_height) + 0.5) / bar_height
    image[bar_top:bar_top + bar_height, left:left + width] = scale_colours(fractions)[:, None, :]
    image[top:top + swatch, left:left + width] = OVER_LIMIT
    for frame_top, frame_height in ((top, swatch), (bar_top, bar_height)):
        corners = [(left, frame_top), (left + width, frame_top), (left + width, frame_top + frame_height),
                   (left, frame_top + frame_height)]
        for start, end in zip(corners, corners[1:] + corners[:1]):
            draw_segment(image, start, end, INK, width=1)
    draw_text(image, "> %g" % limit, left + width + 8, top + (swatch - CAP_HEIGHT) // 2)

    step = tick_step(limit)
    for index in range(int(math.floor(limit / step + 1e-9)) + 1):
        value = index * step
        y = bar_top + bar_height - value / limit * bar_height
        draw_segment(image, (left + width, y), (left + width + 5, y), INK, width=1)
        draw_text(image, "%g" % value, left + width + 8, int(round(y - CAP_HEIGHT / 2)))
    draw_text(image, "mV", left, top - CAP_HEIGHT - 12)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data +
                struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    try:
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                      chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    except OSError as error:
        raise DropMapError("cannot write %s: %s" % (path, error.strerror))


# Picture

def draw(args):
    if args.supply <= 0 or args.limit_mv <= 0 or args.bin <= 0:
        raise DropMapError("--supply, --limit-mv and --bin must be positive")
    polygon = parse_die(args.die)
    rails = [read_rail(args.vdd, "VDD", args.supply), read_rail(args.vss, "VSS", args.supply)]

    # Whole pixels per bin keep every bin the same size in the picture
    origin = polygon.min(axis=0)
    extent = polygon.max(axis=0) - origin
    bin_shape = (int(math.ceil(extent[1] / args.bin - 1e-9)), int(math.ceil(extent[0] / args.bin - 1e-9)))
    pixels_per_bin = max(1, int(round(args.panel_width / bin_shape[1])))
    scale = pixels_per_bin / args.bin
    panel_shape = (int(math.ceil(extent[1] * scale)), int(math.ceil(extent[0] * scale)))
    xs = origin[0] + (np.arange(panel_shape[1]) + 0.5) / scale
    ys = origin[1] + extent[1] - (np.arange(panel_shape[0]) + 0.5) / scale

    margin, gap = 28, 44
    title_top = 18
    top = title_top + CAP_HEIGHT + 22 + CAP_HEIGHT + 12
    bar_left = margin + 2 * panel_shape[1] + gap + 36
    label_width = text_width("> %g" % args.limit_mv)
    image_width = bar_left + 22 + 8 + label_width + margin
    notes_top = top + panel_shape[0] + 22
    image_height = notes_top + 2 * (CAP_HEIGHT + 10) + 8

    image = np.empty((image_height, image_width, 3), dtype=np.uint8)
    image[:] = BACKGROUND
    draw_text(image, args.title or "Static IR drop", margin, title_top)

    layout = {"top": top, "panel_shape": panel_shape, "scale": scale, "bin_size": args.bin,
              "origin": origin, "bin_shape": bin_shape, "inside": inside_polygon(polygon, xs, ys)}
    results = []
    for index, rail in enumerate(rails):
        layout["panel_left"] = margin + index * (panel_shape[1] + gap)
        results.append(draw_panel(image, rail, polygon, layout, args.limit_mv))
    draw_colour_bar(image, bar_left, top, panel_shape[0], args.limit_mv)

    notes = [
        "Maximum drop in %g um bins, supply %.3f V, grey bins hold no terminal" % (args.bin, args.supply),
        "Terminals above %g mV: %s" % (args.limit_mv, ", ".join(
            "%s %d of %d" % (rail["rail"], result["over"], result["count"])
            for rail, result in zip(rails, results))),
    ]
    for index, note in enumerate(notes):
        draw_text(image, note, margin, notes_top + index * (CAP_HEIGHT + 10))
    write_png(args.out, image)

    for rail, result in zip(rails, results):
        worst = result["worst"]
        print("%s worst %.2f mV at (%.3f, %.3f) %s, %d of %d terminals above %g mV" % (
            rail["rail"], rail["drop"][worst], rail["x"][worst], rail["y"][worst],
            rail["instances"][worst], result["over"], result["count"], args.limit_mv))
        if result["outside"]:
            print("drop_map: warning: %d %s terminals lie outside the die and are not shown" % (
                result["outside"], rail["rail"]), file=sys.stderr)
    print("wrote %s (%d x %d)" % (args.out, image_width, image_height))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", required=True, help="VDD.voltage.csv of the static drop analysis")
    parser.add_argument("--vss", required=True, help="VSS.voltage.csv of the static drop analysis")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", help="title line (\"Static IR drop\" by default)")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--limit-mv", type=float, default=14.0,
                        help="top of the colour scale in mV, 2%% of 0.7 V by default")
    parser.add_argument("--die", default=DEFAULT_DIE, help="die outline as x1,y1,x2,y2,... in um")
    parser.add_argument("--bin", type=float, default=1.08, help="side of a bin in um")
    parser.add_argument("--panel-width", type=int, default=540, help="approximate panel width in pixels")
    args = parser.parse_args()
    try:
        draw(args)
    except DropMapError as error:
        sys.exit("drop_map: %s" % error)


if __name__ == "__main__":
    main()
