#!/usr/bin/env python3
"""Routed signal wire length of a DEF, by layer."""

import argparse
import re
import sys


def wire_length(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        raise ValueError("%s has no UNITS or NETS section" % path)
    units = float(units.group(1))
    lengths = {}
    nets = routed = 0
    found = False
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)")
    for line in section.group(2).splitlines():
        if re.match(r"^\s*-\s", line):
            nets += 1
            routed += found
            found = False
            continue
        wire = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", line)
        if not wire:
            continue
        # A point may repeat a coordinate with '*'. Vias and patches add no length.
        layer = wire.group(1)
        xy = []
        for x, y in point.findall(wire.group(2)):
            last_x, last_y = xy[-1] if xy else (None, None)
            xy.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(xy, xy[1:]):
            lengths[layer] = lengths.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / units
            found = True
    routed += found
    if nets == 0 or routed == 0:
        raise ValueError("%s has no routed signal nets" % path)
    return nets, routed, lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()
    for path in args.defs:
        nets, routed, lengths = wire_length(path)
        total = sum(lengths.values())
        layers = "  ".join("%s %.0f" % (layer, lengths[layer]) for layer in sorted(lengths, key=lambda name: int(name[1:])))
        print("%s: %d nets, %d routed, %.0f um of wire (%s)" % (path, nets, routed, total, layers))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        sys.exit(1)
