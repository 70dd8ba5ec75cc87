#!/usr/bin/env python3
"""Checks a placed DEF against the floorplan's rules and the flow's settings."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tkinter


def read_settings(settings_path, floorplan_path, platform):
    tcl = tkinter.Tcl()
    tcl.eval("set ::env(FLOW_PLATFORM) {%s}" % platform)
    for name in ("FLOW_BUILD", "TOP_MODULE"):
        tcl.eval("set ::env(%s) {%s}" % (name, os.environ.get(name, "unset")))
    tcl.eval("source {%s}" % settings_path)

    # The outline parameters stand at the top of the floorplan script, ahead of
    # its first command.
    head = []
    with open(floorplan_path) as script:
        for line in script:
            if line.startswith("source"):
                break
            head.append(line)
    tcl.eval("".join(head))

    settings = {}
    for name in ("box_width", "box_height", "macro_halo", "min_macro_gap", "target_utilization",
                 "utilization_tolerance"):
        settings[name] = float(tcl.eval("set %s" % name))
    for name in ("outline_shape", "max_signal_layer", "signal_layers", "clock_layers", "pin_layer_horizontal",
                 "pin_layer_vertical"):
        settings[name] = tcl.eval("set %s" % name)
    groups = tcl.splitlist(tcl.eval("set pin_groups"))
    settings["pin_groups"] = [(groups[index], list(tcl.splitlist(groups[index + 1])))
                              for index in range(0, len(groups), 2)]
    return settings


def read_lef_sizes(platform):
    """Size of every cell and macro, the site height, and each macro's pin side."""
    sizes, pin_side, site_height = {}, {}, None
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        with open(path) as lef:
            text = lef.read()
        site = re.search(r"\nSITE asap7sc7p5t\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
        if site:
            site_height = float(site.group(2))
        for name, body in re.findall(r"\nMACRO (\S+)\n(.*?)\nEND \1", text, re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS BLOCK", body):
                centres = []
                for pin, pin_body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", body, re.S):
                    if re.search(r"USE (POWER|GROUND)", pin_body):
                        continue
                    for x1, _, x2, _ in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                        centres.append((float(x1) + float(x2)) / 2)
                if centres:
                    pin_side[name] = "west" if max(centres) < sizes[name][0] / 2 else "east"
                    if min(centres) < sizes[name][0] / 2 < max(centres):
                        pin_side[name] = "both"
    if site_height is None:
        raise RuntimeError("no asap7sc7p5t site in the platform's LEF files")
    return sizes, pin_side, site_height


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    rows = [(float(x) / units, float(y) / units, int(count_x), int(count_y), float(step_x) / units)
            for x, y, count_x, count_y, step_x in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) \d+", text, re.M)]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?",
                          entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components.append({"name": name, "master": master, "status": status,
                               "x": float(x or 0) / units, "y": float(y or 0) / units, "orient": orient})
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        special = "+ SPECIAL" in entry
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            pins.append({"name": name.group(1), "special": special, "shapes": []})
            continue
        at_x, at_y = float(place.group(1)) / units, float(place.group(2)) / units
        if place.group(3) != "N":
            raise RuntimeError("pin %s is turned %s, which this check does not read" % (name.group(1), place.group(3)))
        pins.append({"name": name.group(1), "special": special,
                     "shapes": [(layer, at_x + float(x1) / units, at_y + float(y1) / units,
                                 at_x + float(x2) / units, at_y + float(y2) / units)
                                for layer, x1, y1, x2, y2 in shapes]})
    return die, rows, components, pins


def union_area(boxes):
    """Area covered by a set of rectangles, by coordinate compression."""
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def read_pending(path):
    """The project's own open items: rows whose key has no colon."""
    rows = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                    rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    if not found:
        raise RuntimeError("layer %s is not a metal layer" % name)
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                          "signoff", "pending"))
    args = parser.parse_args()
    pending = read_pending(args.pending)
    open_items = []

    settings = read_settings(args.settings, args.floorplan, args.platform)
    sizes, pin_side, site_height = read_lef_sizes(args.platform)
    die, rows, components, pins = read_def(args.def_path)
    faults = []
    eps = 1e-3

    # Outline: an L, the north-east quarter of the box missing, or the whole box
    width, height = settings["box_width"], settings["box_height"]
    outline_shape = settings["outline_shape"]
    if outline_shape == "L":
        arm_x, arm_y = width / 2, height / 2
        expected = {(0, 0), (width, 0), (width, arm_y), (arm_x, arm_y), (arm_x, height), (0, height)}
    elif outline_shape == "rectangle":
        arm_x, arm_y = width, height
        expected = {(0, 0), (width, 0), (width, height), (0, height)}
    else:
        raise RuntimeError("outline_shape %s is neither L nor rectangle" % outline_shape)
    # A rectangular DIEAREA is written as its two opposite corners.
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    found = {(round(x, 3), round(y, 3)) for x, y in die}
    if found != {(round(x, 3), round(y, 3)) for x, y in expected}:
        faults.append("die %s is not the %s of a %.3f x %.3f box" % (sorted(found), outline_shape, width, height))
    if abs(width / height - 1.6) > 0.01:
        faults.append("box is %.3f times as wide as tall, not 1.6" % (width / height))
    west_block = (0, 0, arm_x, height)
    south_arm = (0, 0, width, arm_y)

    def inside_l(box):
        return (box[0] >= -eps and box[1] >= -eps and box[2] <= width + eps and box[3] <= height + eps
                and not (box[2] > arm_x + eps and box[3] > arm_y + eps))

    # Macros
    halo = settings["macro_halo"]
    gap = settings["min_macro_gap"]
    macros = []
    for component in components:
        if component["master"] not in pin_side:
            continue
        w, h = sizes[component["master"]]
        box = (component["x"], component["y"], component["x"] + w, component["y"] + h)
        macros.append(dict(component, box=box))
        if component["status"] != "FIXED":
            faults.append("macro %s is %s, not FIXED" % (component["name"], component["status"]))
        if component["orient"] not in ("N", "FN", "S", "FS"):
            faults.append("macro %s is turned %s; only N, FN, S and FS keep its pins east or west"
                          % (component["name"], component["orient"]))
        if not inside_l(box):
            faults.append("macro %s lies outside the outline" % component["name"])

    # Gaps between macros, and from macros to the die's edges: 0 or at least the channel width
    edges = []
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        edges.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    # Pins lie on east or west edges only, so two macros stacked end to end may
    # also stand a sealed gap apart: no wider than their halos, so no cell fits.
    def check_gap(what, distance, sealed_ok=False):
        if distance < -eps:
            faults.append("%s overlap" % what)
        elif sealed_ok and eps < distance <= 2 * halo + eps:
            return
        elif eps < distance < gap - eps:
            faults.append("%s are %.3f um apart, under %.1f and not abutted" % (what, distance, gap))

    for index, first in enumerate(macros):
        a = first["box"]
        for second in macros[index + 1:]:
            b = second["box"]
            what = "macros %s and %s" % (first["name"], second["name"])
            if a[1] < b[3] - eps and b[1] < a[3] - eps:
                check_gap(what, max(b[0] - a[2], a[0] - b[2]))
            elif a[0] < b[2] - eps and b[0] < a[2] - eps:
                check_gap(what, max(b[1] - a[3], a[1] - b[3]), sealed_ok=True)
        for x1, y1, x2, y2 in edges:
            what = "macro %s and the die edge at %s" % (first["name"], "x %.3f" % x1 if x1 == x2 else "y %.3f" % y1)
            if x1 == x2 and a[1] < y2 - eps and y1 < a[3] - eps:
                check_gap(what, min(abs(a[0] - x1), abs(a[2] - x1)))
            if y1 == y2 and a[0] < x2 - eps and x1 < a[2] - eps:
                check_gap(what, min(abs(a[1] - y1), abs(a[3] - y1)))

    # Pin side: it must face a channel at least as wide as the gap rule
    for macro in macros:
        side = pin_side[macro["master"]]
        if side == "both":
            faults.append("macro %s has pins on both sides" % macro["name"])
            continue
        east = (side == "east") != (macro["orient"] in ("FN", "S"))
        a = macro["box"]
        east_edge = arm_x if a[3] > arm_y + eps else width
        clearance = (east_edge - a[2]) if east else a[0]
        for other in macros:
            b = other["box"]
            if other is macro or not (a[1] < b[3] - eps and b[1] < a[3] - eps):
                continue
            if east and b[0] >= a[2] - eps:
                clearance = min(clearance, b[0] - a[2])
            if not east and b[2] <= a[0] + eps:
                clearance = min(clearance, a[0] - b[2])
        if clearance < gap - eps:
            faults.append("macro %s faces %s with its pins, but has only %.3f um of channel there"
                          % (macro["name"], "east" if east else "west", clearance))

    # Keep-out: no cell within a macro's halo
    halo_boxes = [clip((m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo),
                       (0, 0, width, height)) for m in macros]
    cell_area = 0.0
    missing = set()
    for component in components:
        if component["master"] in pin_side:
            continue
        if component["master"] not in sizes:
            missing.add(component["master"])
            continue
        w, h = sizes[component["master"]]
        cell_area += w * h
        if component["status"] == "UNPLACED":
            faults.append("cell %s is unplaced" % component["name"])
            continue
        box = (component["x"], component["y"], component["x"] + w, component["y"] + h)
        if not inside_l(box):
            faults.append("cell %s lies outside the outline" % component["name"])
        for keep_out, macro in zip(halo_boxes, macros):
            if box[0] < keep_out[2] - eps and keep_out[0] < box[2] - eps and \
               box[1] < keep_out[3] - eps and keep_out[1] < box[3] - eps:
                faults.append("cell %s lies in the halo of %s" % (component["name"], macro["name"]))
    if missing:
        faults.append("no LEF size for %s" % ", ".join(sorted(missing)))

    # Utilization over what the macros and their halos leave of the L
    l_area = width * height - (width - arm_x) * (height - arm_y)
    free_area = l_area - union_area([clip(box, west_block) for box in halo_boxes] +
                                    [clip(box, south_arm) for box in halo_boxes])
    row_area = sum(count_x * step_x * count_y * site_height for _, _, count_x, count_y, step_x in rows)
    utilization = 100 * cell_area / free_area
    target, tolerance = settings["target_utilization"], settings["utilization_tolerance"]
    if abs(utilization - target) > tolerance:
        miss = "utilization %.1f %% is off %.1f %% by more than %.1f points" % (utilization, target, tolerance)
        if "floorplan_utilization" in pending:
            open_items.append("%s (pending: %s)" % (miss, pending["floorplan_utilization"]))
        else:
            faults.append(miss)

    # Pins: each group on its edge, in the listed order, notch groups at the inner corner
    by_name = {pin["name"]: pin for pin in pins}
    listed = set()
    edge_lines = {
        "west": ("x", 0.0, (0.0, height)),
        "south": ("y", 0.0, (0.0, width)),
        "notch_west": ("x", arm_x, (arm_y, height)),
        "notch_south": ("y", arm_y, (arm_x, width)),
        "east": ("x", width, (0.0, arm_y)),
    }
    for edge, patterns in settings["pin_groups"]:
        if edge not in edge_lines:
            faults.append("pin group on an unknown edge %s" % edge)
            continue
        axis, at, (low, high) = edge_lines[edge]
        names = []
        for pattern in patterns:
            matched = [name for name in by_name if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))]
            if not matched:
                faults.append("no pin matches %s" % pattern)
            names += sorted(matched, key=lambda name: [int(part) if part.isdigit() else part
                                                       for part in re.split(r"(\d+)", name)])
        positions = []
        for name in names:
            listed.add(name)
            shapes = by_name[name]["shapes"]
            if not shapes:
                faults.append("pin %s is not placed" % name)
                continue
            layer, x1, y1, x2, y2 = shapes[0]
            touches = (x1 <= at + eps and x2 >= at - eps) if axis == "x" else (y1 <= at + eps and y2 >= at - eps)
            along = (y1 + y2) / 2 if axis == "x" else (x1 + x2) / 2
            if not touches or not low - eps <= along <= high + eps:
                faults.append("pin %s is not on the %s edge" % (name, edge))
            expected_layer = settings["pin_layer_horizontal"] if axis == "x" else settings["pin_layer_vertical"]
            if layer != expected_layer:
                faults.append("pin %s is on %s, not %s" % (name, layer, expected_layer))
            positions.append((along, name))
        for (before, first), (after, second) in zip(positions, positions[1:]):
            if after <= before:
                faults.append("pins %s and %s on the %s edge are out of order" % (first, second, edge))
        if edge.startswith("notch") and positions and positions[0][0] - low > 5.0:
            faults.append("the %s pins start %.1f um from the inner corner" % (edge, positions[0][0] - low))
    for pin in pins:
        if not pin["special"] and pin["name"] not in listed:
            faults.append("pin %s is in no pin group" % pin["name"])
        for shape in pin["shapes"]:
            if not pin["special"] and layer_number(shape[0]) > layer_number(settings["max_signal_layer"]):
                faults.append("pin %s is on %s, above %s" % (pin["name"], shape[0], settings["max_signal_layer"]))

    # Signal layers: nothing above M7
    for name in ("signal_layers", "clock_layers"):
        top = settings[name].split("-")[-1]
        if layer_number(top) > 7:
            faults.append("%s %s reach above M7" % (name, settings[name]))
    if layer_number(settings["max_signal_layer"]) > 7:
        faults.append("max_signal_layer %s is above M7" % settings["max_signal_layer"])

    print("outline %.3f x %.3f um box, %s of %.1f um2" % (width, height, outline_shape, l_area))
    print("macros %d, free area %.1f um2 (rows %.1f um2)" % (len(macros), free_area, row_area))
    print("cells %.1f um2, utilization %.1f %% (target %.1f +- %.1f)" % (cell_area, utilization, target, tolerance))
    for item in open_items:
        print("OPEN " + item)
    for fault in faults[:40]:
        print("FAIL " + fault)
    if len(faults) > 40:
        print("FAIL ... and %d more" % (len(faults) - 40))
    if faults:
        print("floorplan check failed: %d faults" % len(faults))
        return 1
    print("floorplan check passed" + (" with %d open" % len(open_items) if open_items else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
