#!/usr/bin/env python3
"""Checks the spare cell groups of a placed or routed DEF and maps them as a table and a picture."""

import argparse
import glob
import os
import re
import sys
import tkinter
from collections import Counter, defaultdict

import numpy as np

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SWAPPING_ORIENTS = ("E", "W", "FE", "FW")
HIGH_PINS = ("SETN", "RESETN")
TOP_LEVEL = "top level"
NO_UNIT = "no unit"
GROUP_NAME = re.compile(r"^(spare_\d{2,})_(.+)$")
# Ties may also be named after their nets (spare_NN_tie_low)
TIE_ALIASES = {"tie_low": "tielox1_1", "tie_high": "tiehix1_1"}
TIE_CELLS = {"low": "TIELOx1", "high": "TIEHIx1"}
TIE_NET = re.compile(r"^spare_\d{2,}_tie_(low|high)(?:_\d+)?$")
FLAVOURED = re.compile(r"^(.+)_(R|L|SL)$")
SHOWN_FAULTS = 40
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES",
            "BEGINEXT")


class MapError(Exception):
    pass


def read_settings(path):
    tcl = tkinter.Tcl()
    for name in ("FLOW_PLATFORM", "FLOW_BUILD", "TOP_MODULE"):
        tcl.eval("set ::env(%s) {%s}" % (name, os.environ.get(name, "unset")))

    # A revision's overlay is read after the settings, as in the flow. The
    # settings file reads it itself, and it is read here only if that did not
    # happen.
    overlay = os.environ.get("FLOW_OVERLAY", "")
    tcl.eval("set ::env(FLOW_OVERLAY) {%s}" % overlay)
    tcl.eval("set ::read_files {}")
    tcl.eval("rename source settings_source")
    tcl.eval("proc source {args} {lappend ::read_files [file normalize [lindex $args end]]; "
             "uplevel 1 [list settings_source {*}$args]}")

    def optional(name, default):
        return tcl.eval("set %s" % name) if tcl.eval("info exists %s" % name) == "1" else default

    try:
        tcl.eval("source {%s}" % path)
        if overlay and tcl.eval("expr {[file normalize {%s}] in $::read_files}" % overlay) != "1":
            tcl.eval("source {%s}" % overlay)
        settings = {
            "pitch": float(tcl.eval("set spare_pitch")),
            "reach": float(tcl.eval("set spare_reach")),
            "flavour": tcl.eval("set spare_flavour"),
            "masters": list(tcl.splitlist(tcl.eval("set spare_masters"))),
            "tie_fanout": int(optional("spare_tie_fanout", "0")),
            "reach_to": optional("spare_reach_to", "group"),
            "overlay": overlay,
        }
    except (tkinter.TclError, ValueError) as error:
        raise MapError("cannot read the spare settings from %s: %s" % (path, error))
    if settings["reach_to"] not in ("group", "kind"):
        raise MapError("spare_reach_to is %s, not group or kind" % settings["reach_to"])
    return settings


def read_lef(paths):
    """Size, class and signal pin directions of every master, and the size of every site."""
    masters, sites = {}, {}
    files = []
    for path in paths:
        files.extend(sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path])
    if not files:
        raise MapError("no LEF given")
    for path in files:
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            raise MapError("cannot read LEF %s: %s" % (path, error.strerror))
        for name, body in re.findall(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin_body):
                    continue
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "UNKNOWN"
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))),
                             "block": bool(re.search(r"\bCLASS\s+BLOCK\b", body)), "pins": pins}
    return masters, sites


def read_def(path, spare_prefix="spare_"):
    """Header, rows and components of a DEF, and the connections that touch a spare cell or a spare net."""
    design = {"name": None, "units": None, "die": None, "rows": [], "components": [],
              "spare_pins": {}, "spare_nets": {}, "declared": {}, "counted": Counter()}
    section, pending, ended = None, [], False
    net, connections, collecting = None, [], False
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise MapError("cannot read DEF %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped:
                continue

            # Nets are read line by line and their wiring is skipped, since a
            # routed DEF holds little else.
            if section == "NETS":
                if net is None:
                    if stripped.startswith("END NETS"):
                        section = None
                        continue
                    if not stripped.startswith("- "):
                        raise MapError("%s:%d: unreadable net" % (path, number))
                    words = stripped.split()
                    net, connections, collecting = words[1], [], True
                    words = words[2:]
                else:
                    words = stripped.split() if collecting else ()
                index = 0
                while collecting and index < len(words):
                    if words[index] == "(":
                        end = words.index(")", index) if ")" in words[index:] else index
                        if end - index < 3:
                            raise MapError("%s:%d: unreadable connection of net %s" % (path, number, net))
                        connections.append((words[index + 1], words[index + 2]))
                        index = end + 1
                    elif words[index] in ("+", ";"):
                        collecting = False
                    else:
                        raise MapError("%s:%d: unreadable connection of net %s" % (path, number, net))
                if stripped.endswith(";"):
                    design["counted"]["NETS"] += 1
                    if net.startswith(spare_prefix):
                        design["spare_nets"][net] = connections
                    for instance, pin in connections:
                        if instance.startswith(spare_prefix):
                            design["spare_pins"][(instance, pin)] = net
                    net = None
                continue

            words = stripped.split()
            if not pending and words[0] == "END":
                if words[1:2] == ["DESIGN"]:
                    ended = True
                    break
                if section is not None and words[1:2] == [section]:
                    section = None
                continue
            if section is None and not pending and words[0] in SECTIONS:
                section = words[0]
                if len(words) > 1 and words[1].isdigit():
                    design["declared"][section] = int(words[1])
                continue
            if section is not None and section not in ("COMPONENTS", "NETS"):
                continue
            pending.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(pending)
            pending = []
            words = text.split()
            if section == "COMPONENTS":
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if words[0] != "-" or len(words) < 3:
                    raise MapError("%s:%d: unreadable component" % (path, number))
                status = place.group(1) if place else "UNPLACED"
                x, y, orient = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else (0, 0, None)
                design["components"].append((words[1], words[2], status, x, y, orient))
                design["counted"]["COMPONENTS"] += 1
            elif words[0] == "DESIGN" and len(words) > 2:
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
            elif words[0] == "ROW":
                found = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?", text)
                if not found:
                    raise MapError("%s:%d: unreadable row" % (path, number))
                site, x, y, count_x, count_y, step_x, step_y = found.groups()
                design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x or 0),
                                       int(step_y or 0)))

    if design["units"] is None or not design["die"]:
        raise MapError("%s has no UNITS or DIEAREA, so this is no DEF" % path)
    if not ended or section is not None or net is not None:
        raise MapError("%s does not end with END DESIGN (cut short?)" % path)
    for name in ("COMPONENTS", "NETS"):
        if name not in design["declared"]:
            raise MapError("%s has no %s section" % (path, name))
        if design["counted"][name] != design["declared"][name]:
            raise MapError("%s: read %d %s of %d" % (path, design["counted"][name], name.lower(),
                                                     design["declared"][name]))
    if not design["rows"]:
        raise MapError("%s has no ROW statements" % path)
    return design


def unit_of(name):
    parts = re.split(r"[./]", name.replace("\\", ""), 1)
    return parts[0] if len(parts) > 1 else TOP_LEVEL


def cell_box(component, masters, units):
    name, master, status, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in SWAPPING_ORIENTS:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def nearest(points, centres):
    """Distance from each point to its nearest centre, and that centre's index."""
    best = np.full(len(points), np.inf)
    which = np.zeros(len(points), dtype=int)
    for index, (x, y) in enumerate(centres):
        distance = np.hypot(points[:, 0] - x, points[:, 1] - y)
        closer = distance < best
        best[closer] = distance[closer]
        which[closer] = index
    return best, which


def row_samples(rows, sites, units, step=1.0):
    """Points every step um along the centre line of every row, both ends included."""
    points = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise MapError("no LEF size for site %s" % site)
        site_width, site_height = sites[site]
        length = (count_x - 1) * step_x / units + site_width
        xs = np.append(np.arange(x / units, x / units + length, step), x / units + length)
        for index in range(count_y):
            middle = (y + index * step_y) / units + site_height / 2
            points.append(np.column_stack((xs, np.full(len(xs), middle))))
    return np.concatenate(points)


def grid_count(design, sites, pitch):
    """Number of groups the flow places on its grid, which are the grid points within half a pitch of a row.
    The flow lays the grid over the core area, whose bounding box is the die's in this floorplan, and adds
    groups beyond these only where the reach asks for them."""
    units = design["units"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        site_width, site_height = sites[site]
        for index in range(count_y):
            bottom = (y + index * step_y) / units
            boxes.append((x / units, bottom, x / units + (count_x - 1) * step_x / units + site_width,
                          bottom + site_height))
    boxes = np.array(boxes)
    xs, ys = [x for x, _ in design["die"]], [y for _, y in design["die"]]
    count = 0
    for y in np.arange(min(ys) / units + pitch / 2, max(ys) / units, pitch):
        for x in np.arange(min(xs) / units + pitch / 2, max(xs) / units, pitch):
            px = np.clip(x, boxes[:, 0], boxes[:, 2])
            py = np.clip(y, boxes[:, 1], boxes[:, 3])
            if np.hypot(px - x, py - y).min() <= pitch / 2:
                count += 1
    return count


def tie_net(group, kind, number):
    return "%s_tie_%s%s" % (group, kind, "" if number == 1 else "_%d" % number)


def expected_members(settings, masters):
    """Every member of a group by its suffix, in the order the flow lays them, with its master and the number of
    the tie of each kind that feeds it. Ties are filled as the flow fills them: a cell's inputs of one kind share
    a tie, and a new tie starts when they would take the last one over spare_tie_fanout."""
    ties = {kind: "%s_ASAP7_75t_%s" % (cell, settings["flavour"]) for kind, cell in TIE_CELLS.items()}
    members = {"tielox1_1": (ties["low"], {"low": 1}), "tiehix1_1": (ties["high"], {"high": 1})}
    counts, loads, kinds = Counter(low=1, high=1), Counter(), Counter()
    limit = settings["tie_fanout"]
    for entry in settings["masters"]:
        found = FLAVOURED.match(entry)
        cell, flavour = found.groups() if found else (entry, settings["flavour"])
        master = "%s_ASAP7_75t_%s" % (cell, flavour)
        if master not in masters:
            raise MapError("no LEF for the spare cell %s (%s)" % (entry, master))
        inputs = Counter("high" if pin in HIGH_PINS else "low"
                         for pin, direction in masters[master]["pins"].items() if direction == "INPUT")
        feeds = {}
        for kind in ("low", "high"):
            if not inputs[kind]:
                continue
            if limit and loads[kind] + inputs[kind] > limit:
                if inputs[kind] > limit:
                    raise MapError("spare cell %s has %d inputs to tie %s, over the tie fanout of %d"
                                   % (entry, inputs[kind], kind, limit))
                counts[kind] += 1
                loads[kind] = 0
                members["%s_%d" % (TIE_CELLS[kind].lower(), counts[kind])] = (ties[kind], {kind: counts[kind]})
            loads[kind] += inputs[kind]
            feeds[kind] = counts[kind]
        kinds[cell] += 1
        members["%s_%d" % (cell.lower(), kinds[cell])] = (master, feeds)
    return members


def check_groups(design, masters, settings, faults):
    """Members, places and connections of every group. Gives each group's members by name."""
    members = expected_members(settings, masters)
    tie_masters = {members["tielox1_1"][0], members["tiehix1_1"][0]}
    groups = defaultdict(dict)
    for component in design["components"]:
        found = GROUP_NAME.match(component[0])
        if found:
            group, suffix = found.group(1), TIE_ALIASES.get(found.group(2), found.group(2))
            if suffix in groups[group]:
                faults.append("%s: %s and %s are both its %s" % (group, groups[group][suffix][0], component[0],
                                                                  suffix))
            groups[group][suffix] = component
        elif component[0].startswith("spare_"):
            faults.append("%s is named like a spare but belongs to no group" % component[0])

    for group in sorted(groups):
        cells = groups[group]
        expected_on = {tie_net(group, kind, number): set()
                       for master, feeds in members.values() if master in tie_masters
                       for kind, number in feeds.items()}
        for suffix in sorted(set(cells) - set(members)):
            faults.append("%s: %s is not one of the group's cells" % (group, cells[suffix][0]))
        for suffix, (master, feeds) in sorted(members.items()):
            if suffix not in cells:
                faults.append("%s: %s_%s (%s) is missing" % (group, group, suffix, master))
                continue
            name = cells[suffix][0]
            _, found_master, status, _, _, _ = cells[suffix]
            if found_master != master:
                faults.append("%s: %s is a %s, not a %s" % (group, name, found_master, master))
            if status not in ("PLACED", "FIXED"):
                faults.append("%s: %s is %s" % (group, name, status))
            if found_master not in masters:
                faults.append("%s: no LEF for %s" % (group, found_master))
                continue

            for pin, direction in sorted(masters[found_master]["pins"].items()):
                net = design["spare_pins"].get((name, pin))
                if master in tie_masters and direction == "OUTPUT":
                    (kind, number), = feeds.items()
                    wanted = tie_net(group, kind, number)
                elif direction == "INPUT":
                    kind = "high" if pin in HIGH_PINS else "low"
                    if kind not in feeds:
                        faults.append("%s: %s pin %s wants a tie %s, which its %s does not have"
                                      % (group, name, pin, kind, master))
                        continue
                    wanted = tie_net(group, kind, feeds[kind])
                elif direction == "OUTPUT":
                    if net is not None:
                        faults.append("%s: %s output %s is on net %s, not open" % (group, name, pin, net))
                    continue
                else:
                    faults.append("%s: %s pin %s is %s, which this check does not read" % (group, name, pin, direction))
                    continue
                expected_on[wanted].add((name, pin))
                if net is None:
                    faults.append("%s: %s pin %s is open, not on %s" % (group, name, pin, wanted))
                elif net != wanted:
                    faults.append("%s: %s pin %s is on net %s, not %s" % (group, name, pin, net, wanted))

        # Nothing else on the ties, and no other tie nets
        for net in sorted(design["spare_nets"]):
            if net.startswith(group + "_tie_") and net not in expected_on:
                faults.append("%s: net %s is not one of the group's tie nets" % (group, net))
        for net, expected in expected_on.items():
            if net not in design["spare_nets"]:
                faults.append("%s: net %s is missing" % (group, net))
                continue
            for instance, pin in design["spare_nets"][net]:
                if (instance, pin) not in expected:
                    where = "port %s" % pin if instance == "PIN" else "%s pin %s" % (instance, pin)
                    faults.append("%s: net %s also reaches %s" % (group, net, where))
    return groups


def check_numbering(groups, grid_groups, faults):
    numbers = sorted(int(group.split("_")[1]) for group in groups)
    if not numbers:
        faults.append("no spare cell groups (spare_NN_*)")
        return
    for number in sorted(set(range(numbers[-1] + 1)) - set(numbers)):
        faults.append("spare_%02d is missing, groups run to spare_%02d" % (number, numbers[-1]))
    if len(numbers) < grid_groups:
        faults.append("%d grid points lie on rows, but there are only %d groups" % (grid_groups, len(numbers)))


def rst_table(headers, rows, aligns):
    text_rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[index]) for row in text_rows)) for index, header in enumerate(headers)]
    rule = " ".join("=" * width for width in widths)

    def line(values):
        cells = [value.rjust(width) if align == "r" else value.ljust(width)
                 for value, width, align in zip(values, widths, aligns)]
        return " ".join(cells).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in text_rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings, for the spare list, pitch and reach")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="LEF files, or folders of them, for the sizes and pin directions")
    parser.add_argument("--table", help="RST table of the groups and units to write")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--width", type=int, default=1300, help="picture width in pixels")
    args = parser.parse_args()
    try:
        return run(args)
    except MapError as error:
        print("FAIL %s" % error)
        return 2


def run(args):
    settings = read_settings(args.settings)
    masters, sites = read_lef(args.lef)
    design = read_def(args.def_path)
    units = design["units"]
    reach = settings["reach"]
    faults = []

    missing = sorted({component[1] for component in design["components"] if component[1] not in masters})
    if missing:
        raise MapError("no LEF size for %d masters (%s); give their LEFs with --lef"
                       % (len(missing), ", ".join(missing[:4])))

    # Groups
    groups = check_groups(design, masters, settings, faults)
    grid_groups = grid_count(design, sites, settings["pitch"])
    check_numbering(groups, grid_groups, faults)
    names = sorted(groups)
    centres, spreads = [], []
    for group in names:
        boxes = [cell_box(component, masters, units) for component in groups[group].values()
                 if component[2] != "UNPLACED"]
        middles = np.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes] or [(np.nan, np.nan)])
        centre = middles.mean(axis=0)
        centres.append(centre)
        spreads.append(np.hypot(middles[:, 0] - centre[0], middles[:, 1] - centre[1]).max())
    placed = [index for index, centre in enumerate(centres) if not np.isnan(centre[0])]
    placed_centres = [centres[index] for index in placed]

    # Reach over the rows
    samples = row_samples(design["rows"], sites, units)
    if placed_centres:
        distance, _ = nearest(samples, placed_centres)
        worst = int(distance.argmax())
        farthest = (distance[worst], samples[worst][0], samples[worst][1])
    else:
        farthest = (np.inf, 0.0, 0.0)
    if farthest[0] > reach:
        faults.append("row point (%.1f, %.1f) is %.1f um from the nearest group, over the reach of %.1f um"
                      % (farthest[1], farthest[2], farthest[0], reach))

    # Reach of each kind, to its nearest cell. It is checked where the
    # settings hold the reach by kind (spare_reach_to kind).
    kind_points = defaultdict(list)
    for group in names:
        for component in groups[group].values():
            if component[2] != "UNPLACED":
                box = cell_box(component, masters, units)
                kind_points[component[1]].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    kinds = list(dict.fromkeys([master for master, _ in expected_members(settings, masters).values()]
                               + sorted(kind_points)))
    kind_reach = {}
    for kind in kinds:
        if not kind_points[kind]:
            kind_reach[kind] = (np.inf, 0.0, 0.0, 0)
            continue
        distance, _ = nearest(samples, kind_points[kind])
        worst = int(distance.argmax())
        kind_reach[kind] = (distance[worst], samples[worst][0], samples[worst][1], len(kind_points[kind]))
        if settings["reach_to"] == "kind" and distance[worst] > reach:
            faults.append("%s: row point (%.1f, %.1f) is %.1f um from the nearest one, over the reach of %.1f um"
                          % (kind, samples[worst][0], samples[worst][1], distance[worst], reach))
    farthest_kind = max(kind_reach, key=lambda kind: kind_reach[kind][0])

    # Inputs on each tie net
    spare_master = {component[0]: component[1] for component in design["components"]
                    if component[0].startswith("spare_")}
    tie_loads = {net: sum(1 for instance, _ in connections
                          if not spare_master.get(instance, "").startswith(tuple(TIE_CELLS.values())))
                 for net, connections in design["spare_nets"].items() if TIE_NET.match(net)}
    largest_tie = max(tie_loads.items(), key=lambda item: (item[1], item[0])) if tie_loads else ("-", 0)
    limit = settings["tie_fanout"]
    for net, loads in sorted(tie_loads.items()):
        if limit and loads > limit:
            faults.append("net %s carries %d inputs, over the tie fanout of %d" % (net, loads, limit))

    # Cells by unit, taps and fill left out
    cells = [component for component in design["components"]
             if not component[1].startswith(PHYSICAL) and not component[0].startswith("spare_")]
    logic = [component for component in cells if not masters[component[1]]["block"] and component[2] != "UNPLACED"]
    positions = np.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                          for box in (cell_box(component, masters, units) for component in logic)])
    cell_units = np.array([unit_of(component[0]) for component in logic])
    instances = Counter(unit_of(component[0]) for component in cells)
    area = Counter()
    for component in cells:
        if not masters[component[1]]["block"]:
            width, height = masters[component[1]]["size"]
            area[unit_of(component[0])] += width * height

    # Region of each group, without top-level buffers
    regions = []
    for centre in centres:
        close = cell_units[np.hypot(positions[:, 0] - centre[0], positions[:, 1] - centre[1]) <= reach]
        ranked = Counter(close[close != TOP_LEVEL]).most_common()
        unit, count = ranked[0] if ranked else (NO_UNIT, 0)
        others = ", ".join("%s %d" % item for item in ranked[1:4]) or "-"
        regions.append((unit, count, others, int((close == TOP_LEVEL).sum())))

    # Summary by unit
    cell_distance = nearest(positions, placed_centres)[0] if placed_centres else np.full(len(positions), np.inf)
    spare_count, spare_area, region_groups = Counter(), Counter(), Counter()
    for group, (unit, _, _, _) in zip(names, regions):
        region_groups[unit] += 1
        for component in groups[group].values():
            width, height = masters[component[1]]["size"]
            spare_count[unit] += 1
            spare_area[unit] += width * height
    unit_names = sorted(set(instances) - {TOP_LEVEL}) + [TOP_LEVEL] + ([NO_UNIT] if region_groups[NO_UNIT] else [])
    farthest_by_unit = {unit: cell_distance[cell_units == unit].max() if (cell_units == unit).any() else None
                        for unit in unit_names}
    total_spares = sum(spare_count.values())
    total_spare_area = sum(spare_area.values())
    total_instances = sum(instances.values()) + total_spares
    total_area = sum(area.values()) + total_spare_area

    # Report
    print("%s: %d groups (%d grid points on rows), %d spare cells, %.1f um2"
          % (args.def_path, len(names), grid_groups, total_spares, total_spare_area))
    if settings["overlay"]:
        print("settings: %s with %s over it" % (args.settings, settings["overlay"]))
    print("farthest row point from a group: %.1f um at (%.1f, %.1f), reach %.1f um, %d row points sampled"
          % (farthest[0], farthest[1], farthest[2], reach, len(samples)))
    print("spare share: %.2f %% of instances, %.2f %% of cell area (taps and fill left out)"
          % (100.0 * total_spares / total_instances, 100.0 * total_spare_area / total_area))
    print("largest group spread: %.1f um" % (max(spreads) if spreads else 0.0))
    print("largest tie load: %d inputs (%s), %s" % (largest_tie[1], largest_tie[0],
                                                    "limit %d" % limit if limit else "no limit set"))
    print("farthest row point from a kind: %.1f um (%s), reach %s" % (
        kind_reach[farthest_kind][0], farthest_kind,
        "checked by kind" if settings["reach_to"] == "kind" else "checked to group centres only"))
    for kind in kinds:
        distance, x, y, count = kind_reach[kind]
        print("  %-26s %3d cells, %5.1f um at (%.1f, %.1f)" % (kind, count, distance, x, y))

    if args.table:
        group_rows = []
        for index, group in enumerate(names):
            unit, count, others, top_level = regions[index]
            group_rows.append((group, "%.1f" % centres[index][0], "%.1f" % centres[index][1], "%.1f" % spreads[index],
                               unit, count, others, top_level))
        unit_rows = []
        for unit in unit_names:
            farthest_cell = farthest_by_unit[unit]
            shares = ("-", "-")
            if instances[unit]:
                shares = ("%.2f" % (100.0 * spare_count[unit] / (instances[unit] + spare_count[unit])),
                          "%.2f" % (100.0 * spare_area[unit] / (area[unit] + spare_area[unit])))
            unit_rows.append((unit, region_groups[unit], instances[unit],
                              "-" if farthest_cell is None else "%.1f" % farthest_cell,
                              spare_count[unit], shares[0], "%.1f" % spare_area[unit], shares[1]))
        unit_rows.append(("all", len(names), sum(instances.values()), "%.1f" % cell_distance.max(), total_spares,
                          "%.2f" % (100.0 * total_spares / total_instances), "%.1f" % total_spare_area,
                          "%.2f" % (100.0 * total_spare_area / total_area)))
        kind_rows = [(kind, kind_reach[kind][3], "%.1f" % kind_reach[kind][0], "%.1f" % kind_reach[kind][1],
                      "%.1f" % kind_reach[kind][2]) for kind in kinds]
        write_table(args.table, design, args.def_path, settings, farthest, group_rows, unit_rows, kind_rows,
                    largest_tie)

    if args.png:
        marked = farthest, "row point"
        if settings["reach_to"] == "kind":
            marked = kind_reach[farthest_kind][:3], "row point from a kind"
        draw(args, design, masters, groups, names, centres, marked, reach)

    for fault in faults[:SHOWN_FAULTS]:
        print("FAIL " + fault)
    if len(faults) > SHOWN_FAULTS:
        print("FAIL ... and %d more" % (len(faults) - SHOWN_FAULTS))
    if faults:
        print("spare cell check failed: %d faults" % len(faults))
        return 1
    print("spare cell check passed")
    return 0


def write_table(path, design, def_path, settings, farthest, group_rows, unit_rows, kind_rows, largest_tie):
    reach = settings["reach"]
    limit = settings["tie_fanout"]
    title = "Spare cell groups of %s" % (design["name"] or os.path.basename(def_path))
    text = [title, "=" * len(title), "",
            "Read from %s. The row point farthest from a group centre lies at (%.1f, %.1f), %.1f um away, "
            "and the reach is %.1f um." % (os.path.basename(def_path), farthest[1], farthest[2], farthest[0],
                                          reach),
            "",
            "Groups", "------", "",
            "A group's centre is the mean of its cells' centres, and its spread is the distance of its farthest "
            "cell from there. It serves the unit that has the most cells within %.0f um of the centre. "
            "Buffers at the top level take no part in that count and are listed on their own." % reach,
            "",
            rst_table(("group", "x_um", "y_um", "spread_um", "region", "cells", "next units", "top level"),
                      group_rows, "lrrrlrll"),
            "",
            "Units", "-----", "",
            "Instances and cell area leave out taps, fillers and decaps. Macros count as instances but not as "
            "cell area. The spare cells of a group count toward the unit it serves, and the shares are taken "
            "over the unit's instances and cell area with those spares included. The farthest distance is "
            "that of the unit's farthest cell centre from its nearest group.",
            "",
            rst_table(("unit", "groups", "instances", "farthest_um", "spares", "spares_%", "spare_um2",
                       "spare_area_%"), unit_rows, "lrrrrrrr"),
            "",
            "Kinds", "-----", "",
            "A kind is one master of the groups. Its farthest distance is that of the row point farthest from "
            "every cell of the kind, measured to the nearest one, and the point is given. %s The largest tie "
            "net, %s, carries %d inputs%s." % (
                "The reach of %.1f um holds for every kind." % reach if settings["reach_to"] == "kind" else
                "The settings hold the reach to the group centres only, so these figures are not checked.",
                largest_tie[0], largest_tie[1], ", against a limit of %d" % limit if limit else ""),
            "",
            rst_table(("kind", "cells", "farthest_um", "x_um", "y_um"), kind_rows, "lrrrr"),
            ""]
    try:
        with open(path, "w") as table:
            table.write("\n".join(text))
    except OSError as error:
        raise MapError("cannot write %s: %s" % (path, error.strerror))


def draw(args, design, masters, groups, names, centres, marked, reach):
    farthest, label = marked
    # The picture reuses the layout picture's colours and drawing, which need KLayout's modules.
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import layout_picture as picture_style
    db = picture_style.db

    units = design["units"]
    dbu = 1.0 / units
    die = picture_style.die_polygon(design["die"])
    colours = dict((unit, colour) for unit, _, colour in picture_style.UNITS)
    picture = picture_style.Picture(dbu, oversampling=3)
    label_height = 11.0 * die.bbox().width() * dbu * 1.06 / args.width

    def scaled(value):
        return int(round(value * units))

    # Die and cells
    picture.shapes(picture_style.DIE_FILL).insert(die)
    dot = scaled(0.3)
    dots = defaultdict(db.Region)
    macros = []
    for component in design["components"]:
        name, master, status, x, y, orient = component
        if status == "UNPLACED" or master.startswith(PHYSICAL) or name.startswith("spare_"):
            continue
        box = cell_box(component, masters, units)
        if masters[master]["block"]:
            macros.append((db.Box(scaled(box[0]), scaled(box[1]), scaled(box[2]), scaled(box[3])),
                           picture_style.unit_of(name)))
            continue
        middle_x, middle_y = scaled((box[0] + box[2]) / 2), scaled((box[1] + box[3]) / 2)
        dots[picture_style.unit_of(name)].insert(db.Box(middle_x - dot, middle_y - dot, middle_x + dot, middle_y + dot))
    for unit, _, colour in picture_style.UNITS:
        if unit in dots:
            picture.shapes(picture_style.blend(colour, 0.45, picture_style.DIE_FILL)).insert(dots[unit].merged())
    picture.shapes(None, picture_style.INK, 2).insert(die)

    # Macros
    inset = scaled(0.35)
    for box, unit in macros:
        picture.shapes(*picture_style.macro_colours(colours[unit]), width=2).insert(box.enlarged(-inset, -inset))

    # Reach circles, groups and their numbers
    circles = db.Region()
    squares = db.Region()
    labels = db.Region()
    side = scaled(2.4)
    radius = scaled(reach)
    for group, centre in zip(names, centres):
        if np.isnan(centre[0]):
            continue
        x, y = scaled(centre[0]), scaled(centre[1])
        ring = db.Polygon.ellipse(db.Box(x - radius, y - radius, x + radius, y + radius), 96)
        circles += db.Region(ring) - db.Region(ring.sized(-scaled(0.15)))
        squares.insert(db.Box(x - side, y - side, x + side, y + side))
        number = picture_style.text_region(group.split("_")[1], label_height * 1.3, dbu)
        labels += number.moved(x + 2 * side - number.bbox().left, y)
    picture.shapes(0x9A9A9A).insert(circles.merged() & db.Region(die))
    picture.shapes(0xFFFFFF, picture_style.INK, 2).insert(squares)
    picture.shapes(picture_style.INK).insert(labels)

    # Farthest row point
    x, y = scaled(farthest[1]), scaled(farthest[2])
    mark = scaled(2.0)
    picture.shapes(0xD62728).insert(db.Polygon([db.Point(x, y - mark), db.Point(x + mark, y),
                                                db.Point(x, y + mark), db.Point(x - mark, y)]))

    # Title and unit key under the die
    box = die.bbox()
    title = "%s: %d spare groups, reach %.0f um, farthest %s %.1f um (red)" % (
        design["name"] or "", len(names), reach, label, farthest[0])
    heading = picture_style.text_region(title.upper(), label_height * 1.2, dbu)
    step = scaled(label_height * 2.2)
    heading = heading.moved(box.left - heading.bbox().left, box.bottom - step - heading.bbox().top)
    picture.shapes(picture_style.INK).insert(heading)
    x, y = box.left, heading.bbox().bottom - step
    swatch = scaled(label_height)
    for unit, label, colour in picture_style.UNITS:
        if unit not in dots:
            continue
        picture.shapes(picture_style.blend(colour, 0.45, picture_style.DIE_FILL)).insert(
            db.Box(x, y - swatch // 2, x + 2 * swatch, y + swatch // 2))
        text = picture_style.text_region(label.upper(), label_height, dbu)
        text = text.moved(x + 3 * swatch - text.bbox().left, y - text.bbox().center().y)
        picture.shapes(picture_style.INK).insert(text)
        x = text.bbox().right + 2 * swatch
    extent = (box + labels.bbox() + heading.bbox() + db.Box(box.left, y - swatch, x, y + swatch)).to_dtype(dbu)
    margin = 0.03 * max(extent.width(), extent.height())
    try:
        picture.save(args.png, args.width, extent.enlarged(margin, margin))
    except picture_style.PictureError as error:
        raise MapError(str(error))


if __name__ == "__main__":
    sys.exit(main())
