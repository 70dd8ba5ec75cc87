#!/usr/bin/env python3
"""Cell count, flops and area of a flat netlist, by unit instance prefix."""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

UNITS = ["u_scl_decoder", "u_rate_recovery", "u_dci_extract", "u_beam_sched", "u_regbank", "u_core_bridge"]
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = None
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def kind(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock_gates"
    if cell.startswith("fake"):
        return "macros"
    return "logic"


def unit_of(name):
    name = name.lstrip("\\")
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="*", default=[], help="Liberty files for the areas")
    parser.add_argument("-o", "--output", help="also write the table here")
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"unit_cells: cannot read {args.netlist}: {error}")
    areas = read_areas(args.lib)

    counts = defaultdict(Counter)
    area = Counter()
    vt = Counter()
    unknown = set()
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        unit = unit_of(name)
        counts[unit]["cells"] += 1
        counts[unit][kind(cell)] += 1
        vt[cell.rsplit("_", 1)[-1] if "_ASAP7_" in cell else "macro"] += 1
        if args.lib:
            if cell in areas:
                area[unit] += areas[cell]
            else:
                unknown.add(cell)
    if not counts:
        sys.exit(f"unit_cells: no cell instances in {args.netlist}")
    missing = [unit for unit in UNITS if unit not in counts]

    rows = [f"{'unit':<16} {'cells':>8} {'flops':>7} {'clock gates':>12} {'macros':>7} {'area um2':>10}"]
    for unit in UNITS + ["top"]:
        row = counts.get(unit, Counter())
        rows.append(f"{unit:<16} {row['cells']:>8} {row['flops']:>7} {row['clock_gates']:>12} {row['macros']:>7} {area[unit]:>10.1f}")
    total = sum(counts.values(), Counter())
    rows.append(f"{'total':<16} {total['cells']:>8} {total['flops']:>7} {total['clock_gates']:>12} {total['macros']:>7} {sum(area.values()):>10.1f}")
    std = sum(number for key, number in vt.items() if key != "macro")
    rows.append("")
    rows.append("Vt of standard cells: " + ", ".join(f"{key} {100.0 * number / std:.1f}%" for key, number in sorted(vt.items()) if key != "macro"))
    if unknown:
        rows.append("no area for: " + " ".join(sorted(unknown)))
    if missing:
        rows.append("units with no cells: " + " ".join(missing))
    table = "\n".join(rows)
    print(table)
    if args.output:
        with open(args.output, "w") as target:
            target.write(table + "\n")
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
