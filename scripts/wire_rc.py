#!/usr/bin/env python3
"""Wire resistance and capacitance per um of a routed layout, against its estimates."""

import argparse
import math
import re
import sys
from collections import defaultdict

import numpy


def read_def_routes(path):
    """Routed length per layer (um) and via count of each signal net."""
    lengths = defaultdict(lambda: defaultdict(float))
    vias = defaultdict(int)
    clock_nets = set()
    units = None
    in_nets = False
    net = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                continue
            if net is None:
                continue
            if "+ USE CLOCK" in text:
                clock_nets.add(net)
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\w+)\s+(.*)", text)
            if not match:
                continue
            layer = match.group(1)
            rest = match.group(2)
            last = None
            for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\b[A-Za-z_]\w*\b)", rest):
                if token.group(3):
                    if token.group(3) not in ("RECT", "MASK", "VIRTUAL"):
                        vias[net] += 1
                    continue
                x, y = token.group(1), token.group(2)
                if last is None:
                    point = (float(x), float(y))
                else:
                    point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                    lengths[net][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                last = point
    return lengths, vias, clock_nets


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    c_scale = 1.0
    r_scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1].replace("\\", "")
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * r_scale
    return nets


def clean(name):
    return name.replace("\\", "")


def fit_layers(lengths, vias, values, nets, layers):
    """Least squares per layer with a via term; columns that go negative are dropped."""
    active = list(layers)
    while True:
        matrix = numpy.array([[lengths[net].get(layer, 0.0) for layer in active] + [vias[net]] for net in nets])
        target = numpy.array([values[net] for net in nets])
        solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
        negative = [layer for layer, value in zip(active, solution[:-1]) if value < 0]
        if not negative:
            break
        active = [layer for layer in active if layer not in negative]
    fitted = dict(zip(active, solution[:-1]))
    predicted = matrix @ solution
    residual = float(numpy.sqrt(numpy.mean((predicted - target) ** 2)))
    return fitted, float(solution[-1]), residual, float(numpy.mean(target))


def read_endpoints(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, slack = line.rstrip("\n").split("\t")
            slacks[name] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--extracted", required=True, help="routed SPEF")
    parser.add_argument("--estimates", nargs="*", default=[], help="KIND=SPEF of estimates on the same layout")
    parser.add_argument("--endpoints", help="folder of endpoints.KIND.tsv")
    parser.add_argument("--kinds", nargs="+", default=[], help="estimate kinds to compare with 'extracted'")
    parser.add_argument("--placement-rc", nargs=2, type=float, metavar=("R", "C"),
                        help="the placement estimate's signal values (kohm/um, fF/um), to turn its capacitance into length")
    parser.add_argument("--worst", type=int, default=1000)
    parser.add_argument("--critical", help="nets on the worst paths, one a line")
    parser.add_argument("--fit-out", help="write the fitted values per layer here, as set_layer_rc lines")
    parser.add_argument("--scale-kind", help="estimate whose ratios on the nets of the worst paths scale the fit")
    parser.add_argument("--scaled-out", help="write the scaled values per layer here")
    parser.add_argument("--source", default="", help="run named in the header of the scaled values")
    arguments = parser.parse_args()

    lengths, vias, clock_nets = read_def_routes(arguments.def_file)
    extracted = read_spef(arguments.extracted)
    if not lengths or not extracted:
        sys.exit("FAIL no routes or no extracted nets")
    layers = sorted({layer for net in lengths.values() for layer in net}, key=lambda name: int(name[1:]))
    signal = [net for net in lengths if net in extracted and net not in clock_nets
              and sum(lengths[net].values()) > 1.0]
    clock = [net for net in lengths if net in extracted and net in clock_nets]
    unmatched = [net for net in lengths if net not in extracted]
    if len(unmatched) > 0.01 * len(lengths):
        sys.exit(f"FAIL {len(unmatched)} routed nets have no extracted parasitics, such as {unmatched[0]}")

    print(f"routed nets {len(lengths)}, signal nets fitted {len(signal)}, clock nets {len(clock)}")
    total = defaultdict(float)
    for net in signal:
        for layer, length in lengths[net].items():
            total[layer] += length
    all_length = sum(total.values())
    print("signal wire by layer: " + ", ".join(f"{layer} {100 * total[layer] / all_length:.1f}%" for layer in layers))

    capacitance = {net: extracted[net][0] for net in signal}
    resistance = {net: extracted[net][1] / 1000.0 for net in signal}
    c_fit, c_via, c_rms, c_mean = fit_layers(lengths, vias, capacitance, signal, layers)
    r_fit, r_via, r_rms, r_mean = fit_layers(lengths, vias, resistance, signal, layers)
    print(f"\nextracted per um of routed wire, signal nets (rms residual C {c_rms:.3f} fF of mean {c_mean:.3f}, "
          f"R {r_rms * 1000:.1f} ohm of mean {r_mean * 1000:.1f})")
    print(f"{'layer':6} {'share':>7} {'C fF/um':>9} {'R kohm/um':>11}")
    for layer in layers:
        print(f"{layer:6} {100 * total[layer] / all_length:6.1f}% {c_fit.get(layer, float('nan')):9.4f} "
              f"{r_fit.get(layer, float('nan')):11.5f}")
    print(f"via    {'':7} {c_via:9.4f} {r_via:11.5f}   (per via)")

    mean_c = sum(c_fit.get(layer, 0.0) * total[layer] for layer in layers) / all_length
    mean_r = sum(r_fit.get(layer, 0.0) * total[layer] for layer in layers) / all_length
    routed_c = sum(capacitance.values()) / all_length
    routed_r = sum(resistance.values()) / all_length
    print(f"\nsignal nets, per um of routed wire: C {routed_c:.4f} fF, R {routed_r:.5f} kohm "
          f"(layer mix alone: C {mean_c:.4f}, R {mean_r:.5f})")

    critical = []
    if arguments.critical:
        with open(arguments.critical) as handle:
            names = {clean(line.strip()) for line in handle if line.strip()}
        critical = [net for net in signal if net in names]
        if len(critical) < 0.5 * len(names):
            sys.exit(f"FAIL only {len(critical)} of {len(names)} critical nets are routed signal nets")
        share = sum(sum(lengths[net].values()) for net in critical) / all_length
        print(f"nets on the worst paths: {len(critical)}, {100 * share:.1f}% of signal wire")

    steiner = None
    scales = {}
    for item in arguments.estimates:
        kind, path = item.split("=", 1)
        estimate = read_spef(path)
        both = [net for net in signal if net in estimate]
        if len(both) < 0.95 * len(signal):
            sys.exit(f"FAIL estimate {kind} has {len(both)} of {len(signal)} signal nets")
        c_ratio = sum(capacitance[net] for net in both) / sum(estimate[net][0] for net in both)
        r_ratio = sum(resistance[net] for net in both) / max(1e-12, sum(estimate[net][1] / 1000.0 for net in both))
        print(f"estimate {kind:24} extracted/estimated over signal nets: C {c_ratio:.3f}, R {r_ratio:.3f}")
        if critical:
            c_critical = sum(capacitance[net] for net in critical if net in estimate) / \
                sum(estimate[net][0] for net in critical if net in estimate)
            r_critical = sum(resistance[net] for net in critical if net in estimate) / \
                max(1e-12, sum(estimate[net][1] / 1000.0 for net in critical if net in estimate))
            scales[kind] = (r_critical, c_critical)
            print(f"{'':33} over nets on the worst paths: C {c_critical:.3f}, R {r_critical:.3f}")
        if kind == "placement" and arguments.placement_rc:
            steiner = sum(estimate[net][0] for net in both) / arguments.placement_rc[1]
            placement_c = sum(capacitance[net] for net in both) / steiner
            placement_r = sum(resistance[net] for net in both) / steiner
            print(f"  placement wire {steiner / 1000:.0f} mm against {all_length / 1000:.0f} mm routed "
                  f"(x{all_length / steiner:.3f}); per um of estimated wire: C {placement_c:.4f} fF, "
                  f"R {placement_r:.5f} kohm")

    if arguments.endpoints:
        compare_endpoints(arguments)

    def layer_lines(handle, r_scale, c_scale):
        for layer in layers:
            if layer not in c_fit or layer not in r_fit:
                sys.exit(f"FAIL no fitted value for {layer}")
            handle.write(f"set_layer_rc -layer {layer} -resistance {r_fit[layer] * r_scale:.5e} "
                         f"-capacitance {c_fit[layer] * c_scale:.5e}\n")

    if arguments.fit_out:
        with open(arguments.fit_out, "w") as handle:
            handle.write("# Fitted on the routed, extracted layout by scripts/wire_rc.py\n")
            layer_lines(handle, 1.0, 1.0)
    if arguments.scaled_out:
        if arguments.scale_kind not in scales:
            sys.exit(f"FAIL no ratios of {arguments.scale_kind} on the nets of the worst paths")
        r_scale, c_scale = scales[arguments.scale_kind]
        with open(arguments.scaled_out, "w") as handle:
            handle.write("# Wire values for estimates at global routing, written by scripts/wire_rc.py\n")
            handle.write(f"# (make back-wire-rc) from the routed, extracted base{arguments.source}: the fit per\n")
            handle.write(f"# layer, with R x {r_scale:.3f} and C x {c_scale:.3f} from the nets of the worst paths\n")
            layer_lines(handle, r_scale, c_scale)


def compare_endpoints(arguments):
    extracted_slack = read_endpoints(f"{arguments.endpoints}/endpoints.extracted.tsv")
    worst = sorted(extracted_slack, key=extracted_slack.get)[:arguments.worst]
    print(f"\nworst {len(worst)} setup endpoints by extracted slack "
          f"({extracted_slack[worst[0]]:.1f} to {extracted_slack[worst[-1]]:.1f} ps)")
    print(f"{'kind':24} {'worst':>8} {'extracted':>10} {'mean diff':>10} {'rms diff':>9} {'min diff':>9} {'max diff':>9}")
    for kind in arguments.kinds:
        slacks = read_endpoints(f"{arguments.endpoints}/endpoints.{kind}.tsv")
        missing = [name for name in worst if name not in slacks]
        if missing:
            sys.exit(f"FAIL {len(missing)} endpoints have no slack in {kind}, such as {missing[0]}")
        diffs = [slacks[name] - extracted_slack[name] for name in worst]
        mean = sum(diffs) / len(diffs)
        rms = math.sqrt(sum(diff * diff for diff in diffs) / len(diffs))
        print(f"{kind:24} {min(slacks.values()):8.1f} {extracted_slack[worst[0]]:10.1f} {mean:10.1f} {rms:9.1f} "
              f"{min(diffs):9.1f} {max(diffs):9.1f}")


if __name__ == "__main__":
    main()
