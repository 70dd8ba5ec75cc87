#!/usr/bin/env python3
"""Checks the pin order along the notch of a layout's DEF, or along every edge of a rectangle, and writes it as a table."""

import argparse
import fnmatch
import os
import re
import sys
import tkinter

NOTCH_GROUPS = ("notch_west", "notch_south")
EDGE_GROUPS = ("west", "south", "east", "north")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_settings(path, platform):
    tcl = tkinter.Tcl()
    tcl.eval("set ::env(FLOW_PLATFORM) {%s}" % platform)
    for name in ("FLOW_BUILD", "TOP_MODULE"):
        tcl.eval("set ::env(%s) {%s}" % (name, os.environ.get(name, "unset")))
    tcl.eval("source {%s}" % path)
    groups = tcl.splitlist(tcl.eval("set pin_groups"))
    return {
        "groups": {groups[i]: list(tcl.splitlist(groups[i + 1])) for i in range(0, len(groups), 2)},
        "horizontal": tcl.eval("set pin_layer_horizontal"),
        "vertical": tcl.eval("set pin_layer_vertical"),
        "pitch": float(tcl.eval("set pin_pitch")),
    }


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    outline = re.search(r"^DIEAREA(.*?);", text, re.S | re.M)
    if not outline:
        raise ValueError("%s has no DIEAREA" % path)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", outline.group(1))]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no PINS section" % path)
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not shape or not place:
            pins[name.group(1)] = None
            continue
        if place.group(3) != "N":
            raise ValueError("pin %s is turned %s, which this check does not read" % (name.group(1), place.group(3)))
        layer, x1, y1, x2, y2 = shape.groups()
        at_x, at_y = int(place.group(1)), int(place.group(2))
        pins[name.group(1)] = (layer, (at_x + (int(x1) + int(x2)) / 2) / units, (at_y + (int(y1) + int(y2)) / 2) / units)
    return die, pins


def notch_edges(die):
    """The two edges at the die's one inner corner: the upright one and the level one."""
    if len(die) == 2:
        raise ValueError("the die is a rectangle and has no notch")
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]))
    inner = []
    for index, (x, y) in enumerate(die):
        before, after = die[index - 1], die[(index + 1) % len(die)]
        turn = (x - before[0]) * (after[1] - y) - (y - before[1]) * (after[0] - x)
        if turn * area < 0:
            inner.append((index, (x, y)))
    if len(inner) != 1:
        raise ValueError("the die has %d inner corners, not one" % len(inner))
    index, corner = inner[0]
    edges = {}
    for other in (die[index - 1], die[(index + 1) % len(die)]):
        if other[0] == corner[0]:
            edges["notch_west"] = ("y", corner, other)
        elif other[1] == corner[1]:
            edges["notch_south"] = ("x", corner, other)
    if set(edges) != set(NOTCH_GROUPS):
        raise ValueError("the inner corner at %s does not join an upright and a level edge" % (corner,))
    return edges


def outer_edges(die):
    """A rectangle's four edges, each run from its south or west end."""
    if len(die) != 2:
        raise ValueError("the die has %d corners and is no rectangle" % len(die))
    (x1, y1), (x2, y2) = die
    return {
        "west": ("y", (x1, y1), (x1, y2)),
        "east": ("y", (x2, y1), (x2, y2)),
        "south": ("x", (x1, y1), (x2, y1)),
        "north": ("x", (x1, y2), (x2, y2)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--table", help="writes the pin order here")
    args = parser.parse_args()

    settings = read_settings(args.settings, args.platform)
    die, pins = read_def(args.def_path)
    if len(die) == 2:
        edges = outer_edges(die)
        checked = [group for group in EDGE_GROUPS if group in settings["groups"]]
        unknown = sorted(set(settings["groups"]) - set(EDGE_GROUPS))
        what, origin = "edge", "south or west end"
    else:
        edges = notch_edges(die)
        checked = NOTCH_GROUPS
        unknown = []
        what, origin = "notch", "inner corner"
    reach = 0.25
    faults = ["pin group %s names no edge of the rectangle" % group for group in unknown]
    rows = []
    for group in checked:
        if group not in settings["groups"]:
            faults.append("the settings have no pin group %s" % group)
            continue
        axis, corner, far = edges[group]
        layer_expected = settings["horizontal"] if axis == "y" else settings["vertical"]
        names = []
        for pattern in settings["groups"][group]:
            matched = sorted((name for name in pins if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))),
                             key=natural_key)
            if not matched:
                faults.append("no pin matches %s" % pattern)
            names += matched
        along_previous = None
        for order, name in enumerate(names, 1):
            if pins[name] is None:
                faults.append("pin %s is not placed" % name)
                continue
            layer, x, y = pins[name]
            across, along = (x - corner[0], y - corner[1]) if axis == "y" else (y - corner[1], x - corner[0])
            span = abs((far[1] - corner[1]) if axis == "y" else (far[0] - corner[0]))
            direction = 1 if ((far[1] - corner[1]) if axis == "y" else (far[0] - corner[0])) > 0 else -1
            along *= direction
            if abs(across) > reach or not 0 <= along <= span:
                faults.append("pin %s at (%.3f, %.3f) is not on the %s edge" % (name, x, y, group))
            if layer != layer_expected:
                faults.append("pin %s is on %s, not %s" % (name, layer, layer_expected))
            if along_previous is not None and along <= along_previous:
                faults.append("pin %s comes before %s along the %s edge" % (name, names[order - 2], group))
            along_previous = along
            rows.append((group, order, name, layer, x, y, along))

    if args.table:
        with open(args.table, "w") as table:
            table.write("%-12s %5s  %-14s %-5s %9s %9s %12s\n" % ("edge", "order", "port", "layer", "x_um", "y_um",
                                                                  "corner_um" if what == "notch" else "end_um"))
            for group, order, name, layer, x, y, along in rows:
                table.write("%-12s %5d  %-14s %-5s %9.3f %9.3f %12.3f\n" % (group, order, name, layer, x, y, along))

    for group in checked:
        placed = [row for row in rows if row[0] == group]
        if placed:
            print("%s: %d pins, %s to %s, %.3f to %.3f um from the %s"
                  % (group, len(placed), placed[0][2], placed[-1][2], placed[0][6], placed[-1][6], origin))
    listed = {row[2] for row in rows}
    if what == "edge":
        faults += ["pin %s is in no pin group" % name for name in sorted(pins, key=natural_key) if name not in listed]
    for fault in faults[:40]:
        print("FAIL " + fault)
    if faults:
        print("%s pin check failed: %d faults" % (what, len(faults)))
        return 1
    print("%s pin check passed" % what)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        sys.exit(1)
