#!/usr/bin/env python3
"""Writes copies of A1's and D0's RTL with prefixed module names, and file lists for the shadow top."""

import argparse
import json
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def design_files(root, design):
    with open(root / design) as handle:
        config = json.load(handle)
    return [root / name for name in config["files"]], [root / name for name in config["bench"]["files"]]


def rename(files, prefix):
    """Text of each file with every module that the files declare renamed."""
    texts = {path: path.read_text() for path in files}
    names = sorted({name for text in texts.values() for name in MODULE.findall(text)}, key=len, reverse=True)
    pattern = re.compile(r"\b(%s)\b" % "|".join(names))
    return {path: pattern.sub(lambda found: prefix + found.group(1), text) for path, text in texts.items()}, names


def gate_on_write(texts, module):
    """Plants a fault: the named single-port wrapper's clock gate enabled by we instead of ce."""
    for path, text in texts.items():
        if path.stem != module:
            continue
        changed, count = re.subn(r"(\.en\s*\()\s*ce\s*\)", r"\1we)", text)
        if count != 1:
            sys.exit("%s: %d gate enables on ce, expected exactly 1" % (path, count))
        texts[path] = changed
        return
    sys.exit("no file of module %s among D0's RTL" % module)


def write_copy(texts, folder):
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in texts.items():
        target = folder / path.name
        target.write_text(text)
        written.append(target)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, required=True, help="project checkout")
    parser.add_argument("--out", type=Path, required=True, help="folder for the copies and file lists")
    parser.add_argument("--gate-on-write", metavar="MODULE",
                        help="in D0's copy, enable this memory wrapper's clock gate with we instead of ce")
    args = parser.parse_args()
    root = args.root.resolve()
    out = args.out.resolve()
    here = Path(__file__).resolve().parent

    a1_rtl, bench = design_files(root, "design_a1.json")
    d0_rtl, d0_bench = design_files(root, "design_d0.json")
    if bench != d0_bench:
        sys.exit("A1 and D0 name different bench files")
    models = sorted((root / "models").glob("*.sv"))

    # Two copies side by side, for the shadow top that compares them
    a1_texts, a1_names = rename(a1_rtl, "a1_")
    d0_texts, d0_names = rename(d0_rtl, "d0_")
    if set(a1_names) != set(d0_names):
        sys.exit("A1 and D0 declare different modules: %s" % sorted(set(a1_names) ^ set(d0_names)))
    if args.gate_on_write:
        gate_on_write(d0_texts, args.gate_on_write)
    a1_copy = write_copy(a1_texts, out / "a1")
    d0_copy = write_copy(d0_texts, out / "d0")
    pair = models + a1_copy + d0_copy + [here / "amagasaki_scr_shadow.sv"] + bench
    (out / "pair.f").write_text("".join("%s\n" % path for path in pair))

    # One copy at a time under one prefix, so that both forms' registers and
    # memories keep the same hierarchical names for a random start
    for form, rtl in (("a1", a1_rtl), ("d0", d0_rtl)):
        texts, _ = rename(rtl, "copy_")
        if form == "d0" and args.gate_on_write:
            gate_on_write(texts, args.gate_on_write)
        copy = write_copy(texts, out / ("single_" + form))
        files = models + copy + [here / "amagasaki_scr_trace.sv"] + bench
        (out / ("single_%s.f" % form)).write_text("".join("%s\n" % path for path in files))

    print("%d modules renamed in each form, file lists in %s" % (len(a1_names), out))


if __name__ == "__main__":
    main()
