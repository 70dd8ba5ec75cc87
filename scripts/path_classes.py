#!/usr/bin/env python3
"""Worst setup and hold endpoints of a sign-off run, by path class."""

import argparse
import os
import re
import sys

# Class of a path, first match wins: (name, test on startpoint and endpoint)
CLASSES = (
    ("port", lambda start, end: "/" not in start or "/" not in end),
    ("memory gate enable", lambda start, end: re.search(r"\.u_(clock|read|write)_gate\.u_icg/", end) is not None),
    ("reset synchronizer", lambda start, end: "_reset." in start),
    ("macro read", lambda start, end: "u_macro/" in start),
    ("macro write", lambda start, end: "u_macro/" in end or ".wdata_" in end),
    ("survivor select", lambda start, end: "u_sorter." in start or "u_sorter." in end),
    ("partial sums", lambda start, end: ".g_psum" in end),
    ("processing elements", lambda start, end: ".g_lam" in end),
    ("decoder control", lambda start, end: "u_scl_decoder." in end),
    ("rate recovery", lambda start, end: "u_rate_recovery." in end),
    ("extraction", lambda start, end: "u_dci_extract." in end),
    ("beam schedule", lambda start, end: "u_beam_sched." in end),
    ("register bank", lambda start, end: "u_regbank." in end or "u_core_bridge." in end),
)


def path_class(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "other"


def read_slacks(path, kind):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == kind and fields[2] in ("setup", "hold", "output"):
                rows.append((float(fields[4]) * 1e3, fields[5], fields[6] if len(fields) > 6 else ""))
    if not rows:
        raise ValueError("no %s slack rows in %s" % (kind, path))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", help="a sign-off output folder")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    for kind, corner, label in (("max", "SS", "setup"), ("min", "FF", "hold")):
        rows = read_slacks(os.path.join(args.signoff_dir, "timing", "func", corner, "sta.tsv"), kind)
        print("%s at %s, %d endpoints, worst %d:" % (label, corner, len(rows), args.count))
        for slack, end, start in rows[:args.count]:
            print("  %7.1f ps  %-20s %s -> %s" % (slack, path_class(start, end), start, end))
        worst = {}
        for slack, end, start in rows:
            worst.setdefault(path_class(start, end), slack)
        print("  worst by class: " + ", ".join("%s %.1f" % (name, slack)
                                               for name, slack in sorted(worst.items(), key=lambda item: item[1])))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print("FAIL %s" % error)
        sys.exit(1)
