#!/usr/bin/env python3
"""Compares the outline and pins of two LEF abstracts of the block; exits 1 on any difference."""

import argparse
import re
import sys
from collections import defaultdict
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


# Statements kept as they stand, for comparison
MACRO_ATTRIBUTES = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "EEQ", "SOURCE", "PROPERTY", "FIXEDMASK"}
PIN_ATTRIBUTES = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                     "CLEARANCEMEASURE", "USEMINSPACING"}

# Statements that stand on a line of their own, without a semicolon
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "UNITS", "END", "PROPERTYDEFINITIONS"}


def tokens(path):
    """Statements of the file as lists of words, each with its line number."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}")
    statement = []
    start = None
    for number, line in enumerate(lines, 1):
        words = re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0])
        if not words:
            continue
        if words[0] in BLOCK_WORDS and ";" not in words:
            if statement:
                raise LefError(f"{path}:{start}: statement '{' '.join(statement)}' has no semicolon")
            yield number, words
            continue
        for word in words:
            if start is None:
                start = number
            if word == ";":
                if not statement:
                    raise LefError(f"{path}:{number}: empty statement")
                yield start, statement
                statement = []
                start = None
            else:
                statement.append(word)
    if statement:
        raise LefError(f"{path}:{start}: statement '{' '.join(statement)}' has no end")


def number(word, path, line):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{path}:{line}: '{word}' is not a number")


def read_geometry(statements, path):
    """Shapes of a PORT or OBS block, as (layer, kind, values), coordinates in microns."""
    shapes = []
    layer = None
    for line, words in statements:
        keyword = words[0]
        if words == ["END"]:
            return shapes
        if keyword == "LAYER":
            if len(words) < 2:
                raise LefError(f"{path}:{line}: LAYER without a name")
            layer = words[1]
            continue
        if keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{path}:{line}: {keyword} before any LAYER")
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if values[:1] == ["ITERATE"]:
                raise LefError(f"{path}:{line}: ITERATE is not read")
            coordinates = tuple(number(value, path, line) for value in values)
            if keyword == "RECT" and len(coordinates) != 4 or keyword == "POLYGON" and \
                    (len(coordinates) < 6 or len(coordinates) % 2):
                raise LefError(f"{path}:{line}: {keyword} with {len(coordinates)} coordinates")
            if keyword == "RECT":
                x1, y1, x2, y2 = coordinates
                coordinates = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            shapes.append((layer, keyword, coordinates))
            continue
        if keyword == "VIA":
            shapes.append(("VIA", words[-1], tuple(number(value, path, line) for value in words[1:-1]
                                                     if value != "MASK")))
            continue
        if keyword in ("WIDTH", "CLASS"):
            shapes.append((layer or "", keyword, tuple(words[1:])))
            continue
        raise LefError(f"{path}:{line}: cannot parse '{' '.join(words)}'")
    raise LefError(f"{path}: the file ends inside a PORT or OBS")


def read_lef(path):
    """Units, the macro's attributes and size, its obstructions and its pins."""
    statements = iter(tokens(path))
    lef = {"units": None, "macro": None}
    for line, words in statements:
        keyword = words[0]
        if keyword in HEADER_STATEMENTS:
            continue
        elif keyword == "UNITS":
            for line, words in statements:
                if words == ["END", "UNITS"]:
                    break
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    lef["units"] = int(number(words[2], path, line))
            else:
                raise LefError(f"{path}: UNITS has no END")
        elif keyword == "MACRO":
            if lef["macro"] is not None:
                raise LefError(f"{path}:{line}: a second MACRO, {words[1]}")
            lef["macro"] = read_macro(words[1], statements, path)
        elif words == ["END", "LIBRARY"]:
            break
        elif keyword in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SPACING", "PROPERTYDEFINITIONS"):
            raise LefError(f"{path}:{line}: {keyword} belongs in a technology LEF, not in a block's abstract")
        else:
            raise LefError(f"{path}:{line}: cannot parse '{' '.join(words)}'")
    else:
        raise LefError(f"{path}: no END LIBRARY")
    if lef["macro"] is None:
        raise LefError(f"{path}: no MACRO")
    if lef["units"] is None:
        raise LefError(f"{path}: no DATABASE MICRONS")
    return lef


def read_macro(name, statements, path):
    macro = {"name": name, "attributes": {}, "size": None, "obs": [], "pins": {}}
    for line, words in statements:
        keyword = words[0]
        if words == ["END", name]:
            if macro["size"] is None:
                raise LefError(f"{path}: MACRO {name} has no SIZE")
            return macro
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{path}:{line}: cannot parse '{' '.join(words)}'")
            macro["size"] = (number(words[1], path, line), number(words[3], path, line))
        elif keyword in MACRO_ATTRIBUTES:
            macro["attributes"].setdefault(keyword, []).append(" ".join(words[1:]))
        elif keyword == "OBS":
            macro["obs"] += read_geometry(statements, path)
        elif keyword == "PIN":
            pin = read_pin(words[1], statements, path)
            if words[1] in macro["pins"]:
                raise LefError(f"{path}:{line}: PIN {words[1]} given twice")
            macro["pins"][words[1]] = pin
        else:
            raise LefError(f"{path}:{line}: cannot parse '{' '.join(words)}'")
    raise LefError(f"{path}: MACRO {name} has no END")


def read_pin(name, statements, path):
    pin = {"attributes": {}, "shapes": []}
    for line, words in statements:
        keyword = words[0]
        if words == ["END", name]:
            return pin
        if keyword == "PORT":
            pin["shapes"] += read_geometry(statements, path)
        elif keyword in PIN_ATTRIBUTES or keyword.startswith("ANTENNA"):
            pin["attributes"].setdefault(keyword, []).append(" ".join(words[1:]))
        else:
            raise LefError(f"{path}:{line}: cannot parse '{' '.join(words)}' in PIN {name}")
    raise LefError(f"{path}: PIN {name} has no END")


def microns(value):
    return format(value.normalize(), "f") if isinstance(value, Decimal) else value


def text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} " + " ".join(microns(value) for value in values)


def edges(macro):
    """Signal pins along each edge, in order: the die's own sides by name, inner edges by their line."""
    width, height = macro["size"]
    found = defaultdict(list)
    for name, pin in macro["pins"].items():
        if pin["attributes"].get("USE", [""])[0] in ("POWER", "GROUND"):
            continue
        boxes = [shape[2] for shape in pin["shapes"] if shape[1] == "RECT"]
        if not boxes:
            continue
        x1 = min(box[0] for box in boxes)
        y1 = min(box[1] for box in boxes)
        x2 = max(box[2] for box in boxes)
        y2 = max(box[3] for box in boxes)
        if x1 == 0:
            edge, along = "west", y1
        elif x2 == width:
            edge, along = "east", y1
        elif y1 == 0:
            edge, along = "south", x1
        elif y2 == height:
            edge, along = "north", x1
        elif x2 - x1 > y2 - y1:
            edge, along = f"inner edge at x {microns(x1)}-{microns(x2)}", y1
        else:
            edge, along = f"inner edge at y {microns(y1)}-{microns(y2)}", x1
        found[edge].append((along, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in found.items()}


def compare(first, second):
    differences = []
    if first["units"] != second["units"]:
        differences.append(f"DATABASE MICRONS {first['units']} against {second['units']}")
    one, two = first["macro"], second["macro"]
    if one["name"] != two["name"]:
        differences.append(f"MACRO {one['name']} against {two['name']}")
    if one["size"] != two["size"]:
        differences.append("SIZE {} BY {} against {} BY {}".format(*map(microns, one["size"] + two["size"])))
    for keyword in sorted(set(one["attributes"]) | set(two["attributes"])):
        if one["attributes"].get(keyword) != two["attributes"].get(keyword):
            differences.append(f"{keyword} {one['attributes'].get(keyword)} against {two['attributes'].get(keyword)}")
    differences += shape_differences("OBS", one["obs"], two["obs"])

    for name in sorted(set(one["pins"]) - set(two["pins"])):
        differences.append(f"PIN {name} only in the first")
    for name in sorted(set(two["pins"]) - set(one["pins"])):
        differences.append(f"PIN {name} only in the second")
    for name in sorted(set(one["pins"]) & set(two["pins"])):
        pin_one, pin_two = one["pins"][name], two["pins"][name]
        for keyword in sorted(set(pin_one["attributes"]) | set(pin_two["attributes"])):
            if pin_one["attributes"].get(keyword) != pin_two["attributes"].get(keyword):
                differences.append(f"PIN {name} {keyword} {pin_one['attributes'].get(keyword)} "
                                   f"against {pin_two['attributes'].get(keyword)}")
        differences += shape_differences(f"PIN {name}", pin_one["shapes"], pin_two["shapes"])

    edges_one, edges_two = edges(one), edges(two)
    for edge in sorted(set(edges_one) | set(edges_two)):
        order_one, order_two = edges_one.get(edge, []), edges_two.get(edge, [])
        if order_one == order_two:
            continue
        at = next((index for index, (a, b) in enumerate(zip(order_one, order_two)) if a != b),
                  min(len(order_one), len(order_two)))
        differences.append(f"pin order on the {edge}: {len(order_one)} against {len(order_two)} pins, "
                           f"first apart at position {at + 1} "
                           f"({(order_one[at:at + 1] or ['end'])[0]} against {(order_two[at:at + 1] or ['end'])[0]})")
    return differences, edges_one


def shape_differences(owner, first, second):
    """Shapes in one list and not in the other, counted with repeats."""
    remaining = defaultdict(int)
    for shape in first:
        remaining[shape] += 1
    for shape in second:
        remaining[shape] -= 1
    lines = []
    for shape, count in sorted(remaining.items(), key=lambda item: text(item[0])):
        if count > 0:
            lines.append(f"{owner}: {text(shape)} only in the first" + (f" (x{count})" if count > 1 else ""))
        elif count < 0:
            lines.append(f"{owner}: {text(shape)} only in the second" + (f" (x{-count})" if count < -1 else ""))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="the reference abstract (A0's)")
    parser.add_argument("second", help="the abstract compared with it (B0's)")
    parser.add_argument("--limit", type=int, default=200, help="most differences printed")
    arguments = parser.parse_args()

    try:
        first = read_lef(arguments.first)
        second = read_lef(arguments.second)
    except LefError as error:
        print(f"FAIL {error}")
        return 2

    differences, edge_order = compare(first, second)
    macro = first["macro"]
    signal = sum(len(pins) for pins in edge_order.values())
    print(f"{arguments.first}: MACRO {macro['name']} {microns(macro['size'][0])} BY {microns(macro['size'][1])}, "
          f"{len(macro['pins'])} pins, {signal} signal pins on "
          + ", ".join(f"{edge} {len(pins)}" for edge, pins in sorted(edge_order.items())))
    for line in differences[:arguments.limit]:
        print(line)
    if len(differences) > arguments.limit:
        print(f"... and {len(differences) - arguments.limit} more")
    if differences:
        print(f"FAIL {len(differences)} differences against {arguments.second}")
        return 1
    print(f"PASS {arguments.second} has the same outline, pins and pin order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
