#!/usr/bin/env python3
"""Copies a netlist with one pin of one instance tied to a constant, to plant a fault."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("instance", help="instance name as the netlist writes it, without the escape")
    parser.add_argument("pin")
    parser.add_argument("value", choices=("0", "1"))
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    name = re.escape("\\" + args.instance) + r"\s" if not re.fullmatch(r"\w+", args.instance) \
        else re.escape(args.instance) + r"\s"
    found = re.search(r"^\s*\w+\s+" + name + r"\s*\((.*?)\);", text, re.S | re.M)
    if not found:
        print("FAIL no instance %s in %s" % (args.instance, args.netlist))
        return 1
    body = found.group(1)
    tied, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % re.escape(args.pin), ".%s(1'b%s)" % (args.pin, args.value), body)
    if count != 1:
        print("FAIL %s has %d pins named %s" % (args.instance, count, args.pin))
        return 1
    text = text[:found.start(1)] + tied + text[found.end(1):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print("%s.%s tied to %s in %s" % (args.instance, args.pin, args.value, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
