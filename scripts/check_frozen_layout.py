#!/usr/bin/env python3
"""Checks that an ECO left the macros, the power grid and the spare cells of a layout as they were."""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

MACRO_PATTERNS = ("fakeram*", "fakeregfile*")
SPARE_PATTERN = "spare_*"
DEFAULT_LAYERS = "M1-M7,V1-V7"
SHOWN_DIFFERENCES = 20


def layer_list(text):
    layers = []
    for part in text.split(","):
        span = re.fullmatch(r"([A-Za-z]+)(\d+)-(?:[A-Za-z]+)?(\d+)", part.strip())
        if span:
            prefix, low, high = span.group(1), int(span.group(2)), int(span.group(3))
            layers += ["%s%d" % (prefix, index) for index in range(low, high + 1)]
        elif part.strip():
            layers.append(part.strip())
    return layers


def via_cut_layer(tokens):
    if "LAYERS" in tokens:
        return tokens[tokens.index("LAYERS") + 2]
    drawn = []
    for index, token in enumerate(tokens[:-1]):
        if token in ("RECT", "POLYGON") and tokens[index + 1] not in drawn:
            drawn.append(tokens[index + 1])
    cuts = [layer for layer in drawn if re.match(r"V\d", layer)]
    if cuts:
        return cuts[0]
    return drawn[1] if len(drawn) > 1 else None


class Layout:
    def __init__(self, path, macro_patterns, spare_pattern):
        self.path = path
        self.design = None
        self.units = None
        self.vias = {}
        self.macros = {}
        self.shapes = defaultdict(set)
        self.nets = []
        self.spares = {}
        self.spare_pins = {}
        self.spare_nets = {}
        self.macro_match = re.compile("|".join(fnmatch.translate(pattern) for pattern in macro_patterns))
        self.spare_match = re.compile(fnmatch.translate(spare_pattern))


# Statements

def read_via(layout, tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("unreadable via definition: %s" % " ".join(tokens[:6]))
    layout.vias[tokens[1]] = (via_cut_layer(tokens), " ".join(tokens[2:]))


def read_component(layout, tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("unreadable component: %s" % " ".join(tokens[:6]))
    name, master = tokens[1], tokens[2]
    spare = bool(layout.spare_match.match(name))
    if not spare and not layout.macro_match.match(master):
        return
    place = None
    for index, token in enumerate(tokens):
        if token in ("FIXED", "PLACED", "COVER") and index + 5 < len(tokens) and tokens[index + 1] == "(":
            place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        elif token == "UNPLACED":
            place = (token, None, None, None)
    if spare:
        layout.spares[name] = (master,) + (place or ("UNPLACED", None, None, None))
    elif place is None:
        raise ValueError("macro %s has no placement" % name)
    else:
        layout.macros[name] = (master,) + place


def read_point(tokens, index, last):
    """A point ( x y [extension] ) at tokens[index], with * for the last value."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise ValueError("unreadable point: %s" % " ".join(tokens[index:end + 1]))
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), end + 1


def read_special_net(layout, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("unreadable special net: %s" % " ".join(tokens[:6]))
    net = tokens[1]
    layout.nets.append(net)
    index = 2
    wiring = False
    layer = width = None
    attributes = {}
    last = (None, None)
    points = []
    segment_vias = []

    def close_wire():
        for start, end in zip(points, points[1:]):
            layout.shapes[(net, layer)].add(("wire", width, attributes.get("SHAPE"), attributes.get("MASK"),
                                             tuple(sorted((start, end)))))
        if len(points) == 1 and not segment_vias:
            layout.shapes[(net, layer)].add(("wire", width, attributes.get("SHAPE"), attributes.get("MASK"),
                                             (points[0],)))

    def add_via(name, at, array=None, mask=None):
        cut, definition = layout.vias.get(name, (None, None))
        if cut is None:
            digits = re.sub(r"\D", "", layer or "")
            cut = "V" + digits if digits else "via"
        layout.shapes[(net, cut)].add(("via", name, definition, mask, at[0], at[1], array))

    while index < len(tokens):
        token = tokens[index]
        if token == "(" and not wiring:
            index = tokens.index(")", index) + 1
        elif token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if wiring and keyword in ("SHAPE", "STYLE", "MASK"):
                attributes[keyword] = tokens[index + 2]
                index += 3
            elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if wiring:
                    close_wire()
                wiring = True
                index += 3 if keyword == "SHIELD" else 2
                layer, width = tokens[index], int(tokens[index + 1])
                attributes, points, last = {}, [], (None, None)
                segment_vias.clear()
                index += 2
            elif keyword in ("RECT", "POLYGON"):
                if wiring:
                    close_wire()
                    wiring = False
                index += 2
                shape_layer = tokens[index]
                index += 1
                mask = None
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    mask = tokens[index + 2]
                    index += 3
                corners = []
                while index < len(tokens) and tokens[index] == "(":
                    point, index = read_point(tokens, index, last)
                    corners.append(point[:2])
                    last = point
                layout.shapes[(net, shape_layer)].add((keyword.lower(), mask, tuple(corners)))
            elif keyword == "VIA":
                if wiring:
                    close_wire()
                    wiring = False
                index += 2
                name = tokens[index]
                index += 1
                orient = None
                if tokens[index] != "(":
                    orient = tokens[index]
                    index += 1
                while index < len(tokens) and tokens[index] == "(":
                    point, index = read_point(tokens, index, last)
                    add_via(name, point, array=orient)
                    last = point
            else:
                if wiring:
                    close_wire()
                    wiring = False
                index += 2
        elif wiring and token == "NEW":
            close_wire()
            layer, width = tokens[index + 1], int(tokens[index + 2])
            attributes, points, last = {}, [], (None, None)
            segment_vias.clear()
            index += 3
        elif wiring and token == "(":
            point, index = read_point(tokens, index, last)
            points.append(point)
            last = point
        elif wiring and token == ";":
            index += 1
        elif wiring and token == "MASK":
            attributes["VIA MASK"] = tokens[index + 1]
            index += 2
        elif wiring and token not in ("+", "NEW"):
            name = token
            index += 1
            array = None
            if index < len(tokens) and tokens[index] == "DO":
                array = tuple(tokens[index:index + 7])
                index += 7
            if not points:
                raise ValueError("via %s of net %s has no point" % (name, net))
            add_via(name, points[-1], array=array, mask=attributes.pop("VIA MASK", None))
            segment_vias.append(name)
        else:
            index += 1
    if wiring:
        close_wire()


def read_connections(words, connections):
    """Adds the ( instance pin ) pairs among words to connections, and gives False once the net's options begin."""
    index = 0
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index) if ")" in words[index:] else index
            if end - index < 3:
                raise ValueError("unreadable connection: %s" % " ".join(words[index:index + 4]))
            connections.append((words[index + 1], words[index + 2]))
            index = end + 1
        elif words[index] in ("+", ";"):
            return False
        else:
            raise ValueError("unreadable connection: %s" % " ".join(words[index:index + 4]))
    return True


def keep_spare_connections(layout, net, connections):
    if layout.spare_match.match(net):
        layout.spare_nets[net] = set(connections)
    for instance, pin in connections:
        if layout.spare_match.match(instance):
            layout.spare_pins[(instance, pin)] = net


READERS = {"VIAS": read_via, "COMPONENTS": read_component, "SPECIALNETS": read_special_net}


def read_layout(path, macro_patterns, spare_pattern):
    """Streams the DEF and keeps only its vias, macros, special wiring, spare cells and their connections."""
    layout = Layout(path, macro_patterns, spare_pattern)
    section = None
    statement = []
    finished = set()
    net = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue

            # Net connections, wiring passed over
            if section == "NETS":
                if net is None:
                    if words[0] == "END" and words[1:2] == ["NETS"]:
                        finished.add(section)
                        section = None
                        continue
                    if words[0] != "-" or len(words) < 2:
                        raise ValueError("unreadable net: %s" % " ".join(words[:6]))
                    net, connections, collecting = words[1], [], True
                    words = words[2:]
                if collecting:
                    collecting = read_connections(words, connections)
                if line.rstrip().endswith(";"):
                    keep_spare_connections(layout, net, connections)
                    net = None
                continue

            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    layout.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    layout.units = int(words[3])
                elif words[0] in READERS or words[0] == "NETS":
                    section = words[0]
                    statement = []
                elif words[:2] == ["END", "DESIGN"] or {"COMPONENTS", "SPECIALNETS", "NETS"} <= finished:
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise ValueError("%s ends inside a statement" % section)
                finished.add(section)
                section = None
                continue
            statement += words
            if words[-1] == ";":
                READERS[section](layout, statement)
                statement = []
    if section is not None:
        raise ValueError("%s does not end" % section)
    if "NETS" not in finished:
        raise ValueError("no NETS section, so the spare cells' connections are unknown")
    if layout.design is None or layout.units is None:
        raise ValueError("no DESIGN or UNITS statement, so this is no DEF")
    if "COMPONENTS" not in finished or not layout.macros:
        raise ValueError("no macro (%s) among the components" % ", ".join(macro_patterns))
    if "SPECIALNETS" not in finished or not layout.shapes:
        raise ValueError("no special net wiring")
    return layout


def describe(shape, units):
    def point(values):
        return "(%s)" % ", ".join("%.3f" % (value / units) for value in values[:2])
    if shape[0] == "wire":
        text = "wire %s %s width %.3f" % (shape[2] or "", " ".join(point(p) for p in shape[4]), shape[1] / units)
        return text + (" mask " + shape[3] if shape[3] else "")
    if shape[0] == "via":
        return "via %s at %s%s" % (shape[1], point(shape[4:6]), " " + " ".join(shape[6]) if shape[6] else "")
    return "%s %s" % (shape[0], " ".join(point(p) for p in shape[2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--end", required=True, help="DEF after the ECO")
    parser.add_argument("--layers", default=DEFAULT_LAYERS,
                        help="layers of the special wiring to compare (default %(default)s)")
    parser.add_argument("--macros", nargs="+", default=MACRO_PATTERNS, help="masters that are macros")
    parser.add_argument("--spares", default=SPARE_PATTERN,
                        help="instances and nets that are spare (default %(default)s)")
    parser.add_argument("--taken", nargs="*", default=[],
                        help="spare cells taken into use, whose pins may change but not their places")
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.end):
        try:
            layouts.append(read_layout(path, args.macros, args.spares))
        except (OSError, ValueError, IndexError) as error:
            print("FAIL cannot read %s: %s" % (path, error))
            return 2
    start, end = layouts
    for layout in (start, end):
        print("%s: design %s, %d macros, %d spare cells, special nets %s"
              % (layout.path, layout.design, len(layout.macros), len(layout.spares), " ".join(layout.nets)))
    if start.design != end.design:
        print("FAIL the layouts are of %s and %s" % (start.design, end.design))
        return 2
    if not start.spares:
        print("FAIL the start layout has no spare cells (%s)" % args.spares)
        return 2
    if start.units != end.units:
        print("FAIL the layouts have %d and %d units a micron" % (start.units, end.units))
        return 2
    units = start.units

    differences = []
    total = 0

    # Macros
    for name in sorted(set(start.macros) | set(end.macros)):
        if name not in start.macros or name not in end.macros:
            total += 1
            differences.append("macro %s is only in the %s layout" % (name, "start" if name in start.macros else "end"))
        elif start.macros[name] != end.macros[name]:
            total += 1
            places = []
            for layout in (start, end):
                master, status, x, y, orient = layout.macros[name]
                at = "unplaced" if x is None else "(%.3f, %.3f)" % (x / units, y / units)
                places.append("%s %s %s %s" % (master, status, at, orient))
            differences.append("macro %s: %s in the start, %s in the end" % (name, places[0], places[1]))
    print("macros compared: %d" % len(set(start.macros) | set(end.macros)))

    # Spare cells and their pins
    def where(place):
        master, status, x, y, orient = place
        at = "unplaced" if x is None else "(%.3f, %.3f)" % (x / units, y / units)
        return "%s %s %s %s" % (master, status, at, orient or "")

    for name in sorted(set(start.spares) | set(end.spares)):
        if name not in start.spares or name not in end.spares:
            total += 1
            differences.append("spare %s is only in the %s layout" % (name, "start" if name in start.spares else "end"))
        elif start.spares[name] != end.spares[name]:
            total += 1
            differences.append("spare %s: %s in the start, %s in the end"
                               % (name, where(start.spares[name]), where(end.spares[name])))
    unknown = [name for name in args.taken if name not in start.spares]
    if unknown:
        print("FAIL taken spares that the start does not have: %s" % " ".join(unknown))
        return 2
    for instance, pin in sorted(set(start.spare_pins) | set(end.spare_pins)):
        before, after = start.spare_pins.get((instance, pin)), end.spare_pins.get((instance, pin))
        if before != after and instance not in args.taken:
            total += 1
            differences.append("spare %s pin %s: %s in the start, %s in the end"
                               % (instance, pin, "on " + before if before else "open",
                                  "on " + after if after else "open"))

    # Other pins on the spare nets
    for net in sorted(set(start.spare_nets) | set(end.spare_nets)):
        if net not in start.spare_nets or net not in end.spare_nets:
            total += 1
            differences.append("spare net %s is only in the %s layout"
                               % (net, "start" if net in start.spare_nets else "end"))
            continue
        for label, extra in (("start", start.spare_nets[net] - end.spare_nets[net]),
                             ("end", end.spare_nets[net] - start.spare_nets[net])):
            for instance, pin in sorted(extra):
                if not start.spare_match.match(instance):
                    total += 1
                    differences.append("spare net %s reaches %s %s only in the %s layout" % (net, instance, pin, label))
    print("spare cells compared: %d, with %d connected pins on %d spare nets; %d taken into use"
          % (len(set(start.spares) | set(end.spares)), len(set(start.spare_pins) | set(end.spare_pins)),
             len(set(start.spare_nets) | set(end.spare_nets)), len(args.taken)))

    # Special wiring, by net and layer
    compared = layer_list(args.layers)
    by_layer = defaultdict(Counter)
    left_out = Counter()
    for key in sorted(set(start.shapes) | set(end.shapes)):
        net, layer = key
        before, after = start.shapes.get(key, set()), end.shapes.get(key, set())
        if layer not in compared:
            left_out[layer] += len(after)
            continue
        counts = by_layer[layer]
        counts["start"] += len(before)
        counts["end"] += len(after)
        for label, extra in (("start", before - after), ("end", after - before)):
            counts["only in " + label] += len(extra)
            total += len(extra)
            for shape in sorted(extra, key=repr)[:SHOWN_DIFFERENCES]:
                differences.append("%s %s: only in the %s layout: %s" % (net, layer, label, describe(shape, units)))
    print("special wiring compared, by layer:")
    print("  %-6s %9s %9s %14s %12s" % ("layer", "start", "end", "only in start", "only in end"))
    for layer in sorted(by_layer, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
        counts = by_layer[layer]
        print("  %-6s %9d %9d %14d %12d" % (layer, counts["start"], counts["end"], counts["only in start"],
                                            counts["only in end"]))
    missing = [layer for layer in compared if layer not in by_layer]
    if missing:
        print("  none on %s" % " ".join(missing))
    if left_out:
        print("not compared: %s" % ", ".join("%s %d" % item for item in sorted(left_out.items())))

    if differences:
        for line in differences[:SHOWN_DIFFERENCES]:
            print("FAIL " + line)
        print("frozen layout check failed, differences: %d" % total)
        return 1
    print("frozen layout check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
