#!/usr/bin/env python3
"""Slack and clock arrival under wire estimates against an extraction, from scripts/estimate_gap.tcl."""

import argparse
import os
import sys

import numpy

PERCENTILES = (50, 90, 99)
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class InputError(Exception):
    pass


def read_slacks(path):
    """Endpoint slacks in ps, from a file of name and slack lines."""
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                name, slack = fields
                slacks[name] = float(slack)
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    if not slacks:
        raise InputError(f"{path} holds no endpoint")
    return slacks


def read_arrivals(path):
    """Clock and late arrival in ps of each clock pin."""
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                name, clock, arrival = fields
                arrivals[name] = (clock, float(arrival))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    if not arrivals:
        raise InputError(f"{path} holds no clock pin")
    return arrivals


def read_signoff_report(path, check):
    """Endpoint slacks in ps from the sign-off's sta.tsv. Only its slack lines are read."""
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    side = {"setup": "max", "hold": "min"}[check]
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                _, kind, _, _, seconds, pin = fields[:6]
                value = float(seconds) * 1000.0
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            if kind not in ("max", "min"):
                raise InputError(f"{path}:{number}: unknown check '{kind}'")
            if kind == side and (pin not in slacks or value < slacks[pin]):
                slacks[pin] = value
    if not slacks:
        raise InputError(f"{path} holds no {check} slack")
    return slacks


class Source:
    """One kind of wire: a label, and where its files are."""

    def __init__(self, text, folder, reports):
        label, _, rest = text.partition("=")
        if not rest:
            rest = label
        where, _, kind = rest.rpartition(":")
        self.label = label
        self.folder = where or folder
        self.kind = kind
        self.reports = reports if kind == "signoff_sta" else {}

    def slacks(self, corner, check):
        if self.kind == "signoff_sta":
            if corner not in self.reports:
                raise InputError(f"no sign-off report given for {corner}")
            return read_signoff_report(self.reports[corner], check)
        return read_slacks(os.path.join(self.folder, f"{corner}.{self.kind}.{check}.tsv"))

    def arrivals(self, corner):
        return read_arrivals(os.path.join(self.folder, f"{corner}.{self.kind}.clock.tsv"))


def spread(values):
    """Minimum, percentiles, maximum, optimistic share and the optimistic side's 99th percentile."""
    values = numpy.asarray(values)
    optimistic = values[values > 0]
    return ([float(values.min())] + [float(numpy.percentile(values, p)) for p in PERCENTILES]
            + [float(values.max()), 100.0 * len(optimistic) / len(values),
               float(numpy.percentile(optimistic, 99)) if len(optimistic) else 0.0])


def paired(estimate, reference, names, common, label):
    missing = [name for name in names if name not in estimate]
    if missing and not common:
        raise InputError(f"{label}: {len(missing)} endpoints have no value, such as {missing[0]}")
    return [name for name in names if name in estimate], len(missing)


def slack_rows(arguments, sources, reference):
    header = (f"{'check':12} {'kind':16} {'ends':>6} {'worst':>8} {'ref':>8} {'gap':>7} {'min':>7} "
              + " ".join(f"{'p' + str(p):>7}" for p in PERCENTILES) + f" {'max':>7} {'opt%':>6} {'opt p99':>7}")
    lines = [header]
    for item in arguments.checks:
        check, _, corner = item.partition(":")
        if check not in ("setup", "hold") or corner not in CORNER_NAMES:
            raise InputError(f"unknown check '{item}'")
        base = reference.slacks(corner, check)
        worst = min(base.values())
        window = [name for name in base if base[name] <= worst + arguments.window]
        for source in sources:
            slacks = source.slacks(corner, check)
            names, dropped = paired(slacks, base, window, arguments.common, source.label)
            if not names:
                raise InputError(f"{source.label}: no endpoint in common with {reference.label}")
            values = spread([slacks[name] - base[name] for name in names])
            own_worst = min(slacks.values())
            title = f"{check} {CORNER_NAMES[corner]}"
            lines.append(f"{title:12} {source.label:16} {len(names):6d} {own_worst:8.1f} {worst:8.1f} "
                         f"{own_worst - worst:7.1f} " + " ".join(f"{value:7.1f}" for value in values[:-2])
                         + f" {values[-2]:6.1f} {values[-1]:7.1f}")
            if dropped:
                lines.append(f"{'':12} {'':16} {dropped} endpoints of the window missing, left out")
    return lines


def clock_rows(arguments, sources, reference):
    header = (f"{'corner':6} {'clock':9} {'kind':16} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7} "
              f"{'ref min':>7} {'mean':>7} {'max':>7}  diff {'min':>6} "
              + " ".join(f"{'p' + str(p):>6}" for p in PERCENTILES) + f" {'max':>6}")
    lines = [header]
    # The sign-off's report gives the mean of early and late arrival, not the late one.
    if reference.kind == "signoff_sta":
        raise InputError("the sign-off's report has no late clock arrivals to compare with; give --clocks none")
    sources = [source for source in sources if source.kind != "signoff_sta"]
    for corner in arguments.clocks:
        if corner not in CORNER_NAMES:
            raise InputError(f"unknown corner '{corner}'")
        base = reference.arrivals(corner)
        for clock in sorted({clock for clock, _ in base.values()}):
            pins = [name for name, (owner, _) in base.items() if owner == clock]
            ref_values = [base[name][1] for name in pins]
            for source in sources:
                arrivals = source.arrivals(corner)
                names, dropped = paired(arrivals, base, pins, arguments.common, source.label)
                if not names:
                    raise InputError(f"{source.label}: no clock pin in common with {reference.label}")
                own = [arrivals[name][1] for name in names]
                values = spread([arrivals[name][1] - base[name][1] for name in names])
                lines.append(f"{CORNER_NAMES[corner]:6} {clock:9} {source.label:16} {len(names):6d} "
                             f"{min(own):7.1f} {sum(own) / len(own):7.1f} {max(own):7.1f} "
                             f"{min(ref_values):7.1f} {sum(ref_values) / len(ref_values):7.1f} "
                             f"{max(ref_values):7.1f}       "
                             + " ".join(f"{value:6.1f}" for value in values[:-2]))
                if dropped:
                    lines.append(f"{'':6} {'':9} {'':16} {dropped} clock pins missing, left out")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of CORNER.KIND.CHECK.tsv files")
    parser.add_argument("--reference", default="signoff",
                        help="kind that the others are compared with, as KIND or LABEL=FOLDER:KIND")
    parser.add_argument("--kinds", nargs="+", default=["placement", "global_route", "extracted"],
                        help="kinds to compare, as KIND or LABEL=FOLDER:KIND")
    parser.add_argument("--checks", nargs="*", default=["setup:slow", "hold:fast", "hold:slow"])
    parser.add_argument("--clocks", nargs="*", default=["slow", "fast"], help="corners whose clock arrivals are compared")
    parser.add_argument("--window", type=float, default=100.0, help="endpoints within this of the reference's worst (ps)")
    parser.add_argument("--common", action="store_true", help="compare on the endpoints common to both, for other layouts")
    parser.add_argument("--signoff-report", nargs="*", default=[], metavar="CORNER=STA_TSV",
                        help="the sign-off's own slacks, as kind signoff_sta")
    parser.add_argument("--table", help="write the table here too")
    arguments = parser.parse_args()

    reports = {}
    for item in arguments.signoff_report:
        corner, _, path = item.partition("=")
        reports[corner] = path
    reference = Source(arguments.reference, arguments.dir, reports)
    sources = [Source(text, arguments.dir, reports) for text in arguments.kinds]

    try:
        lines = [f"Slack and clock arrival against {reference.label}; differences are each kind minus "
                 f"{reference.label} in ps, over the endpoints within {arguments.window:g} ps of its worst", ""]
        if arguments.checks:
            lines += slack_rows(arguments, sources, reference)
        if arguments.clocks:
            lines += [""] + clock_rows(arguments, sources, reference)
    except InputError as error:
        sys.exit(f"FAIL {error}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
