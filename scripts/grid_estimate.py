#!/usr/bin/env python3
"""Static drop of the power grid, estimated layer by layer for one rail."""

import argparse
import csv
import gzip
import re
import sys
import tomllib

SUPPLY_V = 0.7

# Sheet resistance in ohm/sq: the kit's per-micron figures at minimum width.
# M8 and M9 have none in the kit, and are taken at M7's.
SHEET = {"M4": 0.487, "M5": 0.463, "M6": 0.380, "M7": 0.401, "M8": 0.401, "M9": 0.401}

# One via array of each stack, in ohm: cut resistance over the cut count
VIA = {"V4": 11.8 / 2, "V5": 11.8 / 2, "V6": 8.2 / 32, "V7": 8.2 / 147, "V8": 6.3 / 196}

# Straps of one net: width and pitch in um, before and after the change
GRIDS = {
    "r06": {"M5": (0.120, 5.4), "M6": (0.288, 5.4), "M7": (0.544, 10.8),
            "M8": (1.600, 21.6), "M9": (1.600, 21.6)},
    "r07": {"M5": (0.120, 5.4), "M6": (0.288, 5.4), "M7": (0.544, 10.8),
            "M8": (1.600, 10.8), "M9": (1.600, 10.8)},
}

# Straps over the memories, where the grid has a macro grid of its own
MACRO_GRIDS = {
    "r06": {},
    "r07": {"path": {"M5": (0.120, 1.08)}, "schedule": {"M5": (0.120, 1.08), "M6": (0.288, 1.08)}},
}

# Memories: width, height (um) and M4 supply rows of one net
MACROS = {
    "path": ("fakeregfile_128x64", 8.36, 33.6, 45),
    "schedule": ("fakeram7_64x28", 14.63, 6.0, 9),
}

REGIONS = {
    "south-east arm": (204.1, 0.0, 269.568, 84.24),
    "upper path group": (151.75, 50.64, 212.3, 84.24),
    "west arm": (0.0, 0.0, 134.784, 168.48),
}


# The limits add a fixed power to each memory on top of its Liberty power.
def read_power(path, limits):
    with open(limits, "rb") as handle:
        added = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    opener = gzip.open if path.endswith(".gz") else open
    power = {}
    with opener(path, "rt") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["total_w"]) + added.get(row["cell"], 0.0) * 1e-3
    if not power:
        sys.exit("grid_estimate: no instance power in %s" % path)
    return power


def read_places(path):
    places = {}
    units = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or not places:
        sys.exit("grid_estimate: no UNITS or COMPONENTS in %s" % path)
    return {name: (master, x / units, y / units) for name, (master, x, y) in places.items()}


def region_currents(power, places):
    rows = []
    for region, (x1, y1, x2, y2) in REGIONS.items():
        area = (x2 - x1) * (y2 - y1)
        macro_w = cell_w = 0.0
        for name, (master, x, y) in places.items():
            if x1 <= x < x2 and y1 <= y < y2 and name in power:
                if master.startswith("fake"):
                    macro_w += power[name]
                else:
                    cell_w += power[name]
        current = (macro_w + cell_w) / SUPPLY_V * 1e3
        rows.append((region, area, macro_w / SUPPLY_V * 1e3, cell_w / SUPPLY_V * 1e3, current,
                     current / area * 1e3))
    return rows


def macro_drop(kind, current_ma, density_ua, grid_name):
    """Drop in mV from the M9 straps to a memory's M4 rows, by layer."""
    master, width, height, rows = MACROS[kind]
    grid = dict(GRIDS[grid_name])
    grid.update(MACRO_GRIDS[grid_name].get(kind, {}))
    current = current_ma * 1e-3
    drops = {}

    # M4 rows, fed where M5 straps cross them
    m5_width, m5_pitch = grid["M5"]
    row_current = current / rows
    row_ohms = SHEET["M4"] * width / 0.096
    if width / m5_pitch < 2:
        drops["M4"] = row_current * row_ohms / 2
    else:
        drops["M4"] = row_current * (m5_pitch / width) * (SHEET["M4"] * m5_pitch / 0.096) / 8
    m5_count = max(1, int(width / m5_pitch))
    drops["V4"] = current * VIA["V4"] / (rows * m5_count)

    # M5 over the memory, fed where M6 straps cross it
    m6_width, m6_pitch = grid["M6"]
    segment = current / m5_count * min(1.0, m6_pitch / height)
    drops["M5"] = segment * SHEET["M5"] * min(m6_pitch, height) / m5_width / 8
    m6_count = max(1, int(height / m6_pitch))
    drops["V5"] = current * VIA["V5"] / (m5_count * m6_count)

    # M6 across the memory, fed by M7 straps on both sides of it
    m7_width, m7_pitch = grid["M7"]
    drops["M6"] = current / m6_count * SHEET["M6"] * m7_pitch / m6_width / 4
    drops["V6"] = current * VIA["V6"] / (m6_count * 2)

    # M7 and M8 carry the region's current density between crossings
    m8_width, m8_pitch = grid["M8"]
    m9_width, m9_pitch = grid["M9"]
    density = density_ua * 1e-6
    drops["M7"] = density * m7_pitch * m8_pitch * SHEET["M7"] * m8_pitch / m7_width / 8
    drops["M8"] = density * m8_pitch * m9_pitch * SHEET["M8"] * m9_pitch / m8_width / 8
    return {layer: value * 1e3 for layer, value in drops.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instance power table (tsv) of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of that run")
    parser.add_argument("--limits", required=True, help="limits with the memories' added power")
    args = parser.parse_args()

    power = read_power(args.power, args.limits)
    places = read_places(args.def_file)
    regions = region_currents(power, places)

    print("region currents at %.2f V" % SUPPLY_V)
    print("%-18s %9s %9s %9s %9s %11s" % ("region", "area um2", "macro mA", "cells mA", "total mA", "uA per um2"))
    for region, area, macro_ma, cell_ma, total_ma, density in regions:
        print("%-18s %9.0f %9.1f %9.1f %9.1f %11.2f" % (region, area, macro_ma, cell_ma, total_ma, density))

    density = {region: value for region, _, _, _, _, value in regions}
    cases = []
    for name, (master, x, y) in sorted(places.items()):
        for kind, (kind_master, width, height, rows) in MACROS.items():
            if master == kind_master and name in power:
                cases.append((kind, name, power[name] / SUPPLY_V * 1e3))
    worked = {}
    for kind, name, current_ma in cases:
        if kind not in worked or current_ma > worked[kind][1]:
            worked[kind] = (name, current_ma)
    if set(worked) != set(MACROS):
        sys.exit("grid_estimate: no power for the memories %s" % sorted(set(MACROS) - set(worked)))

    print()
    print("drop to one memory, one rail, mV (a bound: each layer at its worst spot)")
    layers = ["M8", "M7", "V6", "M6", "V5", "M5", "V4", "M4"]
    print("%-10s %-5s %7s " % ("memory", "grid", "mA") + " ".join("%5s" % layer for layer in layers) + "   sum")
    for kind, (name, current_ma) in sorted(worked.items()):
        for grid_name in GRIDS:
            drops = macro_drop(kind, current_ma, density["south-east arm"], grid_name)
            print("%-10s %-5s %7.2f " % (kind, grid_name, current_ma)
                  + " ".join("%5.1f" % drops[layer] for layer in layers)
                  + "  %5.1f" % sum(drops[layer] for layer in layers))


if __name__ == "__main__":
    main()
