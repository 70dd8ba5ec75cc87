#!/usr/bin/env python3
"""Picture of a placed or routed DEF: the outline, the macros by role and the cells by unit,
and with --mark, the cells that a list names (the cells that a timing ECO touched, say);
with --nets, the routed wires of listed nets, and with --window, a detail of the die."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_rate_recovery", "rate recovery", 0x4E79A7),
    ("u_scl_decoder", "SCL decoder", 0xF28E2B),
    ("u_dci_extract", "DCI extraction", 0x59A14F),
    ("u_beam_sched", "beam scheduler", 0xE15759),
    ("u_regbank", "register bank", 0xB07AA1),
    ("u_core_bridge", "core bridge", 0x76B7B2),
    ("other", "added by the layout", 0x8C8C8C),
]

# Instance name pattern and label of each macro role, on names with the escapes
# removed and "/" read as "."
MACRO_ROLES = [
    (r"^u_rate_recovery\..*slot_buffers?\..*g_buffer\[(\d+)\]\.g_parity\[(\d+)\]\.",
     lambda match: "slot buffer %s\n%s" % (match.group(1), ("even", "odd")[int(match.group(2)) % 2])),
    (r"^u_rate_recovery\..*queue.*\[(\d+)\]\.", lambda match: "queue %s" % match.group(1)),
    (r"^u_scl_decoder\.u_mask\.", lambda match: "mask"),
    (r"^u_scl_decoder\.g_path\[(\d+)\]\.u_mem\.", lambda match: "path %s" % match.group(1)),
    (r"^u_dci_extract\..*\[(\d+)\]\.u_traceback_ram\.", lambda match: "traceback %s" % match.group(1)),
    (r"^u_beam_sched\.u_schedule_ram\.", lambda match: "schedule"),
]

SKIPPED_MASTERS = ("TAPCELL", "FILLER", "DECAP")
MACRO_MASTERS = ("fakeram", "fakeregfile")
SWAPPING_ORIENTS = ("E", "W", "FE", "FW")

# Cell density bands of the shading, as lower bounds, and how strongly each
# band shows its unit colour. Bins below the first band stay blank, so lone
# buffers in the channels do not show as grey blots.
DENSITY_BANDS = [(0.08, 0.30), (0.25, 0.50), (0.45, 0.75), (0.65, 1.00)]

MARK = 0x000000
# Marked cells are drawn at least this wide, in um, so that single cells show.
MARK_SIDE = 0.9
WIRE = 0xD01010

BACKGROUND = 0xFFFFFF
DIE_FILL = 0xF3F3F3
INK = 0x202020


class PictureError(Exception):
    pass


def blend(colour, strength, base=0xFFFFFF):
    channels = []
    for shift in (16, 8, 0):
        top, bottom = (colour >> shift) & 0xFF, (base >> shift) & 0xFF
        channels.append(int(round(bottom + (top - bottom) * strength)))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    files = []
    for path in paths:
        files.extend(sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path])
    for path in files:
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            raise PictureError("cannot read LEF %s: %s" % (path, error.strerror))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"\bCLASS\s+BLOCK\b", body):
                blocks.add(name)
    return sizes, blocks


def statements(handle):
    """Yields each statement of a DEF, up to its semicolon, with the line it starts on."""
    pending, start = [], 0
    for number, line in enumerate(handle, 1):
        if not pending:
            start = number
            # Section ends carry no semicolon.
            if line.lstrip().startswith("END "):
                yield start, line
                continue
        pending.append(line)
        if ";" in line:
            yield start, " ".join(pending)
            pending = []
    if pending and "".join(pending).strip():
        yield start, " ".join(pending)


def read_def(path):
    """Reads the header and COMPONENTS of a DEF, and stops there."""
    design = {"name": None, "units": None, "die": None, "components": []}
    in_components = False
    finished = False
    try:
        # Nothing after COMPONENTS is drawn, but a file cut short anywhere is refused.
        with open(path, "rb") as handle:
            handle.seek(0, os.SEEK_END)
            handle.seek(max(0, handle.tell() - 4096))
            ending = handle.read().decode("ascii", "replace")

        with open(path, errors="replace") as handle:
            for number, text in statements(handle):
                words = text.split()
                if not words:
                    continue
                if in_components:
                    if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                        finished = True
                        break
                    if not text.rstrip().endswith(";"):
                        break
                    if words[0] != "-":
                        raise PictureError("%s:%d: unreadable component" % (path, number))
                    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                    if place:
                        design["components"].append((words[1], words[2], int(place.group(2)),
                                                     int(place.group(3)), place.group(4)))
                elif words[0] == "DESIGN" and len(words) > 1:
                    design["name"] = words[1]
                elif words[0] == "UNITS" and re.match(r"^\d+$", words[-2]):
                    design["units"] = float(words[-2])
                elif words[0] == "DIEAREA":
                    design["die"] = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                elif words[0] == "COMPONENTS":
                    in_components = True
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    break
    except OSError as error:
        raise PictureError("cannot read DEF %s: %s" % (path, error.strerror))

    if design["units"] is None or not design["die"]:
        raise PictureError("%s has no UNITS or DIEAREA, so it is not a DEF this script can read" % path)
    if not in_components:
        raise PictureError("%s has no COMPONENTS section" % path)
    if not finished:
        raise PictureError("%s ends inside COMPONENTS (truncated file?)" % path)
    if not re.search(r"^\s*END\s+DESIGN\b", ending, re.M):
        raise PictureError("%s does not end with END DESIGN (truncated file?)" % path)
    if not design["components"]:
        raise PictureError("%s has no placed components" % path)
    return design


def read_net_wires(path, names, units, width):
    """Routed wires of the named nets in a DEF's NETS section, as paths of the given width."""
    wanted = set(names)
    found = {}
    in_nets = False
    with open(path, errors="replace") as handle:
        for number, text in statements(handle):
            words = text.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if not in_nets:
                continue
            if words[0] == "END":
                break
            if words[0] != "-" or words[1].replace("\\", "") not in wanted:
                continue
            paths = []
            for segment in re.split(r"\+\s+ROUTED|\bNEW\b", text)[1:]:
                points, last = [], None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", segment):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    points.append(db.Point(x, y))
                if len(points) > 1:
                    paths.append(db.Path(points, int(round(width * units))))
            found[words[1].replace("\\", "")] = paths
    missing = sorted(wanted - set(found))
    if missing:
        raise PictureError("%d of %d nets to draw are not in the DEF's NETS (%s)"
                           % (len(missing), len(wanted), missing[0]))
    unrouted = sorted(name for name, paths in found.items() if not paths)
    if unrouted:
        raise PictureError("%d nets to draw have no routed wire (%s)" % (len(unrouted), unrouted[0]))
    return [path for paths in found.values() for path in paths]


def die_polygon(points):
    # Two points are the corners of a rectangle.
    if len(points) == 2:
        (left, bottom), (right, top) = points
        return db.Polygon(db.Box(left, bottom, right, top))
    return db.Polygon([db.Point(x, y) for x, y in points])


def unit_of(name):
    head = re.split(r"[./]", name.replace("\\", ""), 1)[0]
    for unit, _, _ in UNITS:
        if unit == head:
            return unit
    return "other"


def macro_label(name):
    clean = name.replace("\\", "").replace("/", ".")
    for pattern, label in MACRO_ROLES:
        match = re.search(pattern, clean)
        if match:
            return label(match).upper()
    return None


def text_region(text, height, dbu):
    """Text as polygons, lines centred on the origin, letters height tall (in um)."""
    generator = db.TextGenerator.default_generator()
    magnification = height / 0.7
    lines = text.split("\n")
    pitch = height * 1.5
    region = db.Region()
    for index, line in enumerate(lines):
        shapes = generator.text(line, dbu, magnification)
        box = shapes.bbox()
        baseline = ((len(lines) - 1) / 2.0 - index) * pitch - height / 2.0
        region += shapes.moved(-box.center().x, int(round(baseline / dbu)))
    return region


def text_size(text, height):
    lines = text.split("\n")
    width = max(len(line) for line in lines) * height * 6 / 7.0
    return width, height + (len(lines) - 1) * height * 1.5


def place_label(text, box, height, dbu):
    """Label centred in a macro: across it if it fits, otherwise along it, shrunk if needed."""
    pad = 0.3 * height + 0.4
    room_x, room_y = box.width() * dbu - 2 * pad, box.height() * dbu - 2 * pad
    width, tall = text_size(text, height)
    across = min(1.0, room_x / width, room_y / tall)
    along = min(1.0, room_y / width, room_x / tall)
    centre = db.Trans(box.center().x, box.center().y)
    if across >= along:
        return text_region(text, height * across, dbu).transformed(centre)
    return text_region(text, height * along, dbu).transformed(centre * db.Trans.R90)


def read_placement(design, sizes, blocks, bin_size):
    """Macro boxes with their labels, and the cell area of every unit in each density bin."""
    macros, bins, missing, unlabelled, cells = [], {}, set(), [], {}
    cell_counts = dict((unit, 0) for unit, _, _ in UNITS)
    units = design["units"]
    for name, master, x, y, orient in design["components"]:
        if master.startswith(SKIPPED_MASTERS):
            continue
        size = sizes.get(master)
        if size is None:
            missing.add(master)
            continue
        width, height = int(round(size[0] * units)), int(round(size[1] * units))
        if orient in SWAPPING_ORIENTS:
            width, height = height, width
        unit = unit_of(name)
        if master in blocks or master.startswith(MACRO_MASTERS):
            label = macro_label(name)
            if label is None:
                unlabelled.append("%s (%s)" % (name, master))
            macros.append((db.Box(x, y, x + width, y + height), label, unit))
            continue
        cell_counts[unit] += 1
        cells[name.replace("\\", "")] = db.Box(x, y, x + width, y + height)
        key = ((x + width // 2) // bin_size, (y + height // 2) // bin_size)
        areas = bins.setdefault(key, {})
        areas[unit] = areas.get(unit, 0) + width * height

    if missing:
        raise PictureError("no LEF size for %d masters (%s); give their LEFs with --lef"
                           % (len(missing), ", ".join(sorted(missing)[:4])))
    if not macros:
        raise PictureError("the DEF places no macro")
    if unlabelled:
        raise PictureError("%d macro(s) match no role: %s" % (len(unlabelled), ", ".join(unlabelled[:4])))
    return macros, bins, cell_counts, cells


def read_marks(path, cells):
    """Boxes of the cells that a list names, by the last word of each line. A name that
    the DEF does not place is refused, so that a stale list cannot draw a partial picture."""
    try:
        with open(path) as handle:
            names = [line.split()[-1].replace("\\", "") for line in handle if line.strip()]
    except OSError as error:
        raise PictureError("cannot read the mark list %s: %s" % (path, error.strerror))
    if not names:
        raise PictureError("the mark list %s names no cell" % path)
    unknown = [name for name in names if name not in cells]
    if unknown:
        raise PictureError("%d of %d marked cells are not placed cells of the DEF (%s)"
                           % (len(unknown), len(names), ", ".join(unknown[:3])))
    return [cells[name] for name in sorted(set(names))]


def shade_bins(bins, bin_size):
    """Unit and density band of each bin, taken over the bin and its eight neighbours so that
    single buffers do not speckle the picture."""
    around = [(dx, dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]
    shades = {}
    for column, row in set((column + dx, row + dy) for column, row in bins for dx, dy in around):
        areas = {}
        for neighbour in ((column + dx, row + dy) for dx, dy in around):
            for unit, area in bins.get(neighbour, {}).items():
                areas[unit] = areas.get(unit, 0) + area
        unit = max(areas, key=areas.get)
        density = sum(areas.values()) / (9.0 * bin_size * bin_size)
        levels = [level for level, (floor, _) in enumerate(DENSITY_BANDS) if density >= floor]
        if levels:
            shades[(column, row)] = (unit, levels[-1])
    return shades


class Picture:
    """A layout view holding one layer a colour, stacked in the order they are asked for."""

    def __init__(self, dbu, oversampling):
        self.view = lay.LayoutView()
        self.index = self.view.create_layout(True)
        cellview = self.view.cellview(self.index)
        self.layout = cellview.layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("PICTURE")
        cellview.cell = self.top
        self.oversampling = oversampling
        self.layers = {}

    def shapes(self, fill, frame=None, width=0):
        key = (fill, frame, width)
        if key not in self.layers:
            target = self.layout.layer(len(self.layers) + 1, 0)
            properties = lay.LayerProperties()
            properties.source_cellview = self.index
            properties.source_layer_index = target
            properties.dither_pattern = 1 if fill is None else 0
            properties.fill_color = BACKGROUND if fill is None else fill
            properties.frame_color = properties.fill_color if frame is None else frame
            properties.width = width * self.oversampling
            self.view.insert_layer(self.view.end_layers(), properties)
            self.layers[key] = self.top.shapes(target)
        return self.layers[key]

    def save(self, path, width, frame):
        self.view.set_config("background-color", "#%06x" % BACKGROUND)
        self.view.set_config("grid-visible", "false")
        self.view.set_config("grid-show-ruler", "false")
        self.view.max_hier()
        height = int(round(width * frame.height() / frame.width()))
        try:
            self.view.save_image_with_options(path, width, height, 0, self.oversampling, 0, frame, False)
        except RuntimeError as error:
            raise PictureError("cannot write %s: %s" % (path, error))


def legend_place(die, size, gap):
    """Lower-left corner for the legend in a corner of the bounding box that the die leaves free."""
    box = die.bbox()
    free = db.Region(box) - db.Region(die)
    width, height = size
    corners = [(box.right - gap - width, box.top - gap - height), (box.right - gap - width, box.bottom + gap),
               (box.left + gap, box.top - gap - height), (box.left + gap, box.bottom + gap)]
    for x, y in corners:
        candidate = db.Region(db.Box(x - gap, y - gap, x + width + gap, y + height + gap))
        if (candidate - free).is_empty():
            return x, y
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", help="title line (the DEF's design name by default)")
    parser.add_argument("--lef", nargs="+", default=[],
                        help="LEF files, or folders of them, for the cell and macro sizes")
    parser.add_argument("--width", type=int, default=1300, help="picture width in pixels")
    parser.add_argument("--bin", type=float, default=1.08, help="side of a density bin in um")
    parser.add_argument("--mark", help="list of cells to draw in black, one a line, the name last")
    parser.add_argument("--mark-label", default="marked cells", help="legend entry of the marked cells")
    parser.add_argument("--nets", help="list of nets whose routed wires are drawn on top, one a line")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this window, in um, with no legend")
    args = parser.parse_args()
    try:
        draw(args)
    except PictureError as error:
        sys.exit("layout_picture: %s" % error)


def draw(args):
    sizes, blocks = read_lef_sizes(args.lef)
    design = read_def(args.def_path)
    units = design["units"]
    dbu = 1.0 / units
    bin_size = int(round(args.bin * units))
    macros, bins, cell_counts, cells = read_placement(design, sizes, blocks, bin_size)
    marks = read_marks(args.mark, cells) if args.mark else []
    die = die_polygon(design["die"])
    colours = dict((unit, colour) for unit, _, colour in UNITS)
    picture = Picture(dbu, oversampling=3)

    # Letters about 11 pixels tall when the die fills the width
    label_height = 11.0 * die.bbox().width() * dbu * 1.06 / args.width

    # Die and cells
    picture.shapes(DIE_FILL).insert(die)
    bands = {}
    for (column, row), shade in shade_bins(bins, bin_size).items():
        box = db.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)
        bands.setdefault(shade, db.Region()).insert(box)
    inside = db.Region(die)
    for unit, _, colour in UNITS:
        for band, (_, strength) in enumerate(DENSITY_BANDS):
            if (unit, band) in bands:
                shapes = picture.shapes(blend(colour, strength, DIE_FILL))
                shapes.insert((bands[(unit, band)] & inside).merged())
    picture.shapes(None, INK, 2).insert(die)

    # Macros, drawn a little inside their outline so that abutting ones stay apart
    inset = int(round(0.35 * units))
    labels = db.Region()
    for box, label, unit in macros:
        picture.shapes(*macro_colours(colours[unit]), width=2).insert(box.enlarged(-inset, -inset))
        labels += place_label(label, box, label_height, dbu)
    picture.shapes(INK).insert(labels)

    # Marked cells on top, each at least MARK_SIDE wide about its centre
    side = int(round(MARK_SIDE * units))
    marked = db.Region()
    for box in marks:
        centre = box.center()
        marked.insert(db.Box(centre.x - max(side, box.width()) // 2, centre.y - max(side, box.height()) // 2,
                             centre.x + max(side, box.width()) // 2, centre.y + max(side, box.height()) // 2))
    if marks:
        picture.shapes(MARK).insert(marked.merged())

    # Wires of the listed nets, over everything
    if args.nets:
        try:
            with open(args.nets) as handle:
                names = [line.split()[-1] for line in handle if line.strip()]
        except OSError as error:
            raise PictureError("cannot read the net list %s: %s" % (args.nets, error.strerror))
        if not names:
            raise PictureError("the net list %s names no net" % args.nets)
        for path in read_net_wires(args.def_path, names, units, 0.25):
            picture.shapes(WIRE).insert(path)

    if args.window:
        x0, y0, x1, y1 = args.window
        if x1 <= x0 or y1 <= y0:
            raise PictureError("the window %s is empty" % " ".join(map(str, args.window)))
        picture.save(args.out, args.width, db.DBox(x0, y0, x1, y1))
        return

    title = args.title or design["name"] or os.path.basename(args.def_path)
    box = die.bbox()
    summary = "%.3f x %.3f um, %s cells, %d macros" % (box.width() * dbu, box.height() * dbu,
                                                    format(sum(cell_counts.values()), ","), len(macros))
    mark_note = "%s: %s" % (args.mark_label, format(len(marks), ",")) if marks else None
    extent = draw_legend(picture, die, [title, summary], cell_counts, args.bin, label_height, mark_note)

    margin = 0.03 * max(extent.width(), extent.height())
    picture.save(args.out, args.width, extent.enlarged(margin, margin))


def macro_colours(colour):
    return blend(colour, 0.15), blend(colour, 0.65, 0x000000)


def draw_legend(picture, die, heading, cell_counts, bin_side, label_height, mark_note=None):
    """Draws the legend in a free corner of the die's bounding box, shrunk a little if needed, or
    beside the die. Gives the box of die and legend in um."""
    dbu = picture.layout.dbu
    for scale in (1.0, 0.85, 0.7, 1.0):
        legend, swatches, bounds = build_legend(heading, cell_counts, bin_side, label_height * scale, dbu,
                                                mark_note)
        gap = int(round(1.5 * label_height * scale / dbu))
        place = legend_place(die, (bounds.width(), bounds.height()), gap)
        if place:
            break
    if not place:
        box = die.bbox()
        place = (box.right + 2 * gap, box.top - bounds.height())

    shift = db.Trans(place[0] - bounds.left, place[1] - bounds.bottom)
    for fill, frame, shape in swatches:
        picture.shapes(fill, frame, 2 if frame else 0).insert(shape.transformed(shift))
    picture.shapes(INK).insert(legend.transformed(shift))
    return (die.bbox() + bounds.transformed(shift)).to_dtype(dbu)


def build_legend(heading, cell_counts, bin_side, label_height, dbu, mark_note=None):
    step = int(round(label_height * 2.0 / dbu))
    swatch = int(round(label_height * 1.4 / dbu))
    text_x = swatch + int(round(label_height / dbu))
    legend = db.Region()
    swatches = []

    def text_line(text, height, x, y):
        region = text_region(text.upper(), height, dbu)
        return region.moved(x - region.bbox().left, y - region.bbox().center().y)

    def swatch_at(x, y):
        return db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2)

    # Title and size
    y = 0
    legend += text_line(heading[0], label_height * 1.5, 0, y)
    y -= step
    legend += text_line(heading[1], label_height * 0.9, 0, y)
    y -= int(step * 1.5)

    # Units, with their cell counts in a column
    shown = [(unit, name, colour) for unit, name, colour in UNITS if cell_counts[unit]]
    count_x = 0
    for unit, name, _ in shown:
        count_x = max(count_x, text_x + text_line(name, label_height, 0, 0).bbox().width()
                      + text_line(format(cell_counts[unit], ","), label_height, 0, 0).bbox().width())
    count_x += int(round(2 * label_height / dbu))
    for unit, name, colour in shown:
        swatches.append((colour, None, swatch_at(0, y)))
        legend += text_line(name, label_height, text_x, y)
        count = text_line(format(cell_counts[unit], ","), label_height, 0, y)
        legend += count.moved(count_x - count.bbox().right, 0)
        y -= step
    y -= step // 2

    # Density bands
    legend += text_line("cell area per %.2f um bin, percent" % bin_side, label_height, 0, y)
    y -= step
    band_pitch = int(round(label_height * 7 / dbu))
    for band, (floor, strength) in enumerate(DENSITY_BANDS):
        x = band * band_pitch
        swatches.append((blend(0x555555, strength, DIE_FILL), None, swatch_at(x, y)))
        if band + 1 < len(DENSITY_BANDS):
            note = "%d-%d" % (round(floor * 100), round(DENSITY_BANDS[band + 1][0] * 100))
        else:
            note = "%d+" % round(floor * 100)
        legend += text_line(note, label_height * 0.9, x + text_x, y)
    y -= int(step * 1.5)

    # Macro key
    swatches.append(macro_colours(0x8C8C8C) + (swatch_at(0, y),))
    legend += text_line("macro, tinted by unit", label_height, text_x, y)
    if mark_note:
        y -= step
        swatches.append((MARK, None, swatch_at(0, y)))
        legend += text_line(mark_note, label_height, text_x, y)

    bounds = legend.bbox()
    for _, _, shape in swatches:
        bounds += shape
    return legend, swatches, bounds


if __name__ == "__main__":
    main()
