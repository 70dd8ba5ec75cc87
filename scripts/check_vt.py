#!/usr/bin/env python3
"""Checks the share of SLVT cells in a layout's DEF or a gate-level netlist."""

import argparse
import re
import sys

CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
# Physical cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no COMPONENTS section" % path)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError("%s: read %d components of %s" % (path, len(masters), section.group(1)))
    return masters


def masters_from_netlist(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.append(found.group(1))
    if not masters:
        raise ValueError("%s: no cell instances found" % path)
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path")
    source.add_argument("--netlist")
    parser.add_argument("--max-share", type=float, default=25.0, help="percent of logic cells")
    parser.add_argument("--macros", default="^fake", help="masters that are macros, a regular expression")
    args = parser.parse_args()

    masters = masters_from_def(args.def_path) if args.def_path else masters_from_netlist(args.netlist)
    macros = re.compile(args.macros)
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    physical = macro_count = 0
    unknown = set()
    for master in masters:
        found = CELL.match(master)
        if found:
            if PHYSICAL.match(found.group("base")):
                physical += 1
            else:
                counts[found.group("flavour")] += 1
        elif macros.search(master):
            macro_count += 1
        else:
            unknown.add(master)
    if unknown:
        print("FAIL masters of no known library: %s" % ", ".join(sorted(unknown)[:10]))
        return 1

    logic = sum(counts.values())
    if logic == 0:
        print("FAIL no logic cells counted")
        return 1
    share = 100.0 * counts["SL"] / logic
    print("logic cells %d: RVT %d, LVT %d, SLVT %d, SRAM %d; %d physical cells and %d macros left out"
          % (logic, counts["R"], counts["L"], counts["SL"], counts["SRAM"], physical, macro_count))
    print("SLVT share %.1f %% (limit %.1f %%)" % (share, args.max_share))
    if share > args.max_share:
        print("FAIL the SLVT share is over its limit")
        return 1
    print("threshold voltage check passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        sys.exit(1)
