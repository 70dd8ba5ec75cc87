#!/usr/bin/env python3
"""Writes a netlist's copy for simulation with the kit's RVT cell models."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)
VT = re.compile(r"_ASAP7_75t_(L|SL)\b")


def stuck_at_x(text, instance):
    """Gives one flop instance the model whose output is always unknown."""
    name = re.escape(instance.lstrip("\\"))
    pattern = re.compile(r"^(\s*)(?:DFF|SDF)\w+(\s+\\?%s\s)" % name, re.M)
    text, count = pattern.subn(r"\1stuck_x_flop\2", text)
    if count != 1:
        sys.exit("%d flops named %s, expected exactly 1" % (count, instance))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--stuck-x", metavar="INSTANCE", action="append", default=[],
                        help="flop whose output is forced unknown (planted fault)")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    text, physical = PHYSICAL.subn("", text)
    text, renamed = VT.subn("_ASAP7_75t_R", text)
    for instance in args.stuck_x:
        text = stuck_at_x(text, instance)
    with open(args.out, "w") as handle:
        handle.write(text)
    print("%s: %d physical cells left out, %d cell names mapped to RVT, %d flops stuck at X"
          % (args.out, physical, renamed, len(args.stuck_x)))


if __name__ == "__main__":
    main()
