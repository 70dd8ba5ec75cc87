#!/usr/bin/env python3
"""Copies the RTL with each memory clock gate read as an enable of its macro."""

import argparse
import os
import re
import sys

# A macro acts at a clock edge only while the enable of that pin is high, so
# an edge that a gate removes is the same as that enable held low.
ENABLE_OF_CLOCK = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}

WRAPPER = "scr_clock_gate"
WRAPPER_PINS = {"clk": "clk", "enable": "en", "test": "test_en", "out": "gclk"}
CELL_PATTERN = re.compile(r"ICGx\w*_ASAP7_75t_\w+$")
CELL_PINS = {"clk": "CLK", "enable": "ENA", "test": "SE", "out": "GCLK"}
ZERO = re.compile(r"(?:1?'[bdh]0+|'0|0)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "logic", "wire", "reg", "assign", "always",
            "always_ff", "always_comb", "always_latch", "if", "else", "case", "endcase", "begin", "end",
            "for", "generate", "endgenerate", "genvar", "localparam", "parameter", "function", "endfunction",
            "initial", "typedef", "struct", "enum", "unique", "priority", "default", "posedge", "negedge",
            "or", "and", "not", "signed", "unsigned", "return", "int", "integer", "bit", "packed"}


class Unreadable(Exception):
    pass


def strip_comments(text):
    """Blanks out comments, keeping every offset and line in place."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise Unreadable(f"unbalanced parentheses from offset {start}")


def split_top_level(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def find_instances(body):
    """Module instances with named connections: type, name, span and pins."""
    instances = []
    header = re.compile(r"\b([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?([A-Za-z_]\w*)\s*(\[[^\]]*\]\s*)?\(", re.S)
    position = 0
    while True:
        match = header.search(body, position)
        if not match:
            return instances
        kind, name = match.group(1), match.group(2)
        open_index = match.end() - 1
        if kind in KEYWORDS or name in KEYWORDS:
            position = match.start() + len(kind)
            continue
        close_index = closing_paren(body, open_index)
        tail = re.match(r"\s*;", body[close_index + 1:])
        connections = body[open_index + 1:close_index]
        if not tail or not connections.lstrip().startswith("."):
            position = match.start() + len(kind)
            continue
        pins = {}
        for part in split_top_level(connections):
            pin = re.fullmatch(r"\.\s*(\w+)\s*\((.*)\)", part, re.S)
            if not pin:
                raise Unreadable(f"instance {name}: connection '{part}' is not by name")
            pins[pin.group(1)] = pin.group(2).strip()
        end = close_index + 1 + tail.end()
        instances.append({"kind": kind, "name": name, "start": match.start(), "end": end, "pins": pins,
                          "array": match.group(3)})
        position = end


def find_modules(text):
    return [(match.group(1), match.start(), match.end())
            for match in re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", text, re.S)]


def module_ports(body):
    header = re.match(r"module\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, re.S)
    if not header:
        return set()
    return set(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*(?:,|$)", header.group(1)))


def check_wrapper(texts):
    """The wrapper must be the kit's clock gate with its pins passed straight through."""
    found = []
    for path, text in texts.items():
        clean = strip_comments(text)
        for name, start, end in find_modules(clean):
            if name == WRAPPER:
                found.append((path, clean[start:end]))
    if len(found) != 1:
        raise Unreadable(f"{WRAPPER} is defined {len(found)} times in the RTL, not once")
    path, body = found[0]
    cells = find_instances(body)
    if len(cells) != 1 or not CELL_PATTERN.match(cells[0]["kind"]):
        raise Unreadable(f"{WRAPPER} in {path} is not a single kit clock gate")
    pins = cells[0]["pins"]
    expected = {CELL_PINS[role]: WRAPPER_PINS[role] for role in CELL_PINS}
    if pins != expected:
        raise Unreadable(f"{WRAPPER} in {path} connects {pins}, not {expected}")
    rest = body[:cells[0]["start"]] + body[cells[0]["end"]:]
    if re.search(r"\b(assign|always\w*)\b", rest):
        raise Unreadable(f"{WRAPPER} in {path} holds logic beside its clock gate")


def gate_pins(instance):
    if instance["kind"] == WRAPPER:
        names = WRAPPER_PINS
    elif CELL_PATTERN.match(instance["kind"]):
        names = CELL_PINS
    else:
        return None
    if set(instance["pins"]) != set(names.values()):
        raise Unreadable(f"gate {instance['name']} connects {sorted(instance['pins'])}, "
                         f"not {sorted(names.values())}")
    return {role: instance["pins"][pin] for role, pin in names.items()}


def declaration_spans(body, net):
    """Plain declarations that name the net, with no value given."""
    spans = []
    pattern = re.compile(r"\b(?:logic|wire)\b(?:\s*\[[^\]]*\])*\s*([\w\s,]*?)\s*;")
    for match in pattern.finditer(body):
        names = [name.strip() for name in match.group(1).split(",")]
        if net in names:
            spans.append((match, names))
    return spans


def rewrite_module(module, body, ports, macros, report):
    instances = find_instances(body)
    gates = {}
    for instance in instances:
        pins = gate_pins(instance)
        if pins is not None:
            gates[instance["name"]] = (instance, pins)
    macro_instances = [instance for instance in instances if instance["kind"] in macros]

    # Which gate drives which macro clock pin
    driver_of = {}
    for name, (instance, pins) in gates.items():
        if re.fullmatch(r"[A-Za-z_]\w*", pins["out"]):
            driver_of.setdefault(pins["out"], []).append(name)
    taken = []
    for macro in macro_instances:
        for pin, net in macro["pins"].items():
            if net not in driver_of:
                continue
            if pin not in ENABLE_OF_CLOCK:
                raise Unreadable(f"{module}: gate {driver_of[net][0]} drives pin {pin} of {macro['name']}, "
                                 f"which is no known macro clock pin")
            taken.append((driver_of[net], macro, pin, net))

    edits = []
    used_gates = {}
    for drivers, macro, pin, net in taken:
        if len(drivers) != 1:
            raise Unreadable(f"{module}: net {net} is driven by gates {', '.join(drivers)}")
        gate_name = drivers[0]
        if gate_name in used_gates:
            raise Unreadable(f"{module}: gate {gate_name} drives {used_gates[gate_name]} and {macro['name']}.{pin}")
        used_gates[gate_name] = f"{macro['name']}.{pin}"
        instance, pins = gates[gate_name]
        if instance["array"]:
            raise Unreadable(f"{module}: gate {gate_name} is an array of instances")
        if not ZERO.fullmatch(re.sub(r"\s", "", pins["test"])):
            raise Unreadable(f"{module}: gate {gate_name} has its test override on '{pins['test']}', not tied to 0")
        if net in ports:
            raise Unreadable(f"{module}: gate {gate_name} drives port {net}, whose loads lie outside the module")

        # The gated net may appear in its declaration, at the gate and at the macro pin, nowhere else
        declarations = declaration_spans(body, net)
        uses = len(re.findall(r"(?<![\w$.])" + re.escape(net) + r"(?![\w$])", body))
        if uses != len(declarations) + 2:
            raise Unreadable(f"{module}: the output {net} of gate {gate_name} feeds more than {macro['name']}.{pin}")
        enable_pin = ENABLE_OF_CLOCK[pin]
        if enable_pin not in macro["pins"] or not macro["pins"][enable_pin]:
            raise Unreadable(f"{module}: {macro['name']} has no {enable_pin} for its gated pin {pin}")

        edits.append(("gate", instance, None))
        edits.append(("pin", macro, (pin, pins["clk"])))
        edits.append(("pin", macro, (enable_pin, f"({macro['pins'][enable_pin]}) & ({pins['enable']})")))
        for match, names in declarations:
            edits.append(("declaration", match, (names, net)))
        report.append(f"{module}: {gate_name} on {macro['name']}.{pin} read as {enable_pin} & ({pins['enable']})")
    return edits


def apply_edits(text, body_offset, edits):
    """Rewrites gates, macro pins and declarations of one module, last first."""
    pin_edits = {}
    spans = []
    for kind, item, detail in edits:
        if kind == "gate":
            spans.append((item["start"], item["end"], ""))
        elif kind == "pin":
            pin_edits.setdefault(id(item), (item, {}))[1][detail[0]] = detail[1]
        else:
            match, (names, net) = item, detail
            kept = [name for name in names if name != net]
            if kept:
                start, end = match.span(1)
                spans.append((start, end, ", ".join(kept)))
            else:
                spans.append((match.start(), match.end(), ""))
    for item, changes in pin_edits.values():
        pins = dict(item["pins"])
        pins.update(changes)
        header = text[body_offset + item["start"]:]
        opening = re.match(r"[^(]*?(?:#\s*\(.*?\)\s*)?\w+\s*\(", header, re.S).end()
        width = max(len(pin) for pin in pins)
        lines = ",\n".join(f"    .{pin.ljust(width)} ({net})" for pin, net in pins.items())
        spans.append((item["start"], item["end"], header[:opening] + "\n" + lines + "\n  );"))
    merged = {}
    for start, end, replacement in spans:
        if (start, end) in merged and merged[(start, end)] != replacement:
            raise Unreadable("two edits of one place")
        merged[(start, end)] = replacement
    ordered = sorted(merged.items(), reverse=True)
    for index in range(1, len(ordered)):
        if ordered[index][0][1] > ordered[index - 1][0][0]:
            raise Unreadable("edits overlap")
    for (start, end), replacement in ordered:
        text = text[:body_offset + start] + replacement + text[body_offset + end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="module names of the memory macros")
    parser.add_argument("--out", required=True, help="folder for the copy, one file per source")
    args = parser.parse_args()

    names = [os.path.basename(path) for path in args.rtl]
    if len(set(names)) != len(names):
        sys.exit("gate_as_enable: FAIL: two sources share a file name")
    texts = {}
    for path in args.rtl:
        with open(path) as source:
            texts[path] = source.read()

    report = []
    try:
        check_wrapper(texts)
        results = {}
        for path, text in texts.items():
            clean = strip_comments(text)
            modules = find_modules(clean)
            # Comments are blanked, not removed, so offsets in the clean text hold in the source
            output = text
            for module, start, end in reversed(modules):
                body = clean[start:end]
                edits = rewrite_module(module, body, module_ports(body), set(args.macros), report)
                if edits:
                    output = apply_edits(output, start, edits)
            results[path] = output
    except Unreadable as problem:
        sys.exit(f"gate_as_enable: FAIL: {problem}")

    os.makedirs(args.out, exist_ok=True)
    for path, output in results.items():
        with open(os.path.join(args.out, os.path.basename(path)), "w") as target:
            target.write(output)
    for line in report:
        print(line)
    changed = sum(1 for path in args.rtl if results[path] != texts[path])
    print(f"gate_as_enable: {len(report)} memory gates read as enables in {changed} files, "
          f"{len(args.rtl) - changed} files copied unchanged")


if __name__ == "__main__":
    main()
