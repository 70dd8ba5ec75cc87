#!/usr/bin/env python3
"""Where a sign-off run's power goes: by group, unit and kind of cell, with the activity behind it."""

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.05

UNITS_SPLIT = ("u_scl_decoder", "u_rate_recovery")

# Cells that the flow adds at the top level, first match wins
TOP_LEVEL = (
    ("clock tree buffers", r"clkbuf_|macro_clock_buffer_|macro_clock_repeater_|clock_gate_repeater|reg_clock_delay_"),
    ("hold buffers", r"hold\d+$"),
    ("repair buffers and remapped gates", r"(rebuffer|remap|split|clone|wire|max_cap|max_length|load_slew)\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("spare cells", r"spare_"),
    ("scan and test mode buffers", r"(scan_en|test_mode)_buffer"),
    ("top-level logic and ties", r"_\d+_$"),
    ("fill, tap and decap cells", r"(FILLER|TAP|PHY)_"),
)

CLOCK_TREE = re.compile(TOP_LEVEL[0][1])
HOLD = re.compile(TOP_LEVEL[1][1])

# Decoder registers around the crossbar: its selects and the words it reads
SELECT = re.compile(r"u_scl_decoder\.curptr\[")
OPERAND = re.compile(r"u_scl_decoder\.(raw\[|g_lam\d+\[|g_path\[\d+\]\.lane_(raw|dec\d)\[)")

KINDS = (
    "memories (Liberty)",
    "clock gates",
    "clock tree buffers",
    "flops",
    "hold buffers",
    "spare cells",
    "crossbar",
    "processing elements",
    "memory input logic",
    "other combinational",
    "fill, tap and decap cells",
)


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    return path


def close(a, b):
    return abs(a - b) <= TOLERANCE_MW


def mw(value):
    return f"{value:.3f}"


def table(headings, rows, title=None):
    """A reStructuredText simple table, the first column left aligned and the rest right aligned."""
    cells = [[str(item) for item in row] for row in rows]
    widths = [max(len(headings[i]), *(len(row[i]) for row in cells)) for i in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = [row[0].ljust(widths[0])] + [row[i].rjust(widths[i]) for i in range(1, len(row))]
        return "  ".join(parts).rstrip()

    out = []
    if title:
        out += [title, "-" * len(title), ""]
    out += [rule, line(headings), rule]
    out += [line(row) for row in cells]
    out += [rule, ""]
    return "\n".join(out)


# Inputs

def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}:1: not the header of an instance power table")
    rows = {}
    for number, text in enumerate(lines[1:], 2):
        fields = text.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{text[:80]}'") from None
        if not abs(internal + switching + leakage - total) <= 1e-6 * max(1.0, abs(total)):
            raise Failure(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_groups(folder):
    path = need(folder / "power" / "clocks.log")
    groups = {}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if text.startswith("GROUP"):
            found = re.fullmatch(r"GROUP (\w+) (\S+)", text)
            if not found:
                raise Failure(f"{path}:{number}: cannot parse '{text[:80]}'")
            groups[found[2]] = found[1]
    if not groups:
        raise Failure(f"{path}: no GROUP lines")
    return groups


def read_libraries(folder):
    """Pin directions of every cell, and each macro's energy per clock edge (pJ) by clock pin."""
    path = need(folder / "power" / "power.tcl")
    found = re.search(r"^set ::so::libs \[list (.*)\]$", path.read_text(), re.M)
    if not found:
        raise Failure(f"{path}: no list of Liberty files")
    directions, macros = {}, {}
    token = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)|\b(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')
    for name in re.findall(r'"([^"]+)"', found[1]):
        library = need(Path(name))
        text = (gzip.open(library, "rt") if name.endswith(".gz") else open(library)).read()
        cell = pin = None
        for match in token.finditer(text):
            if match[1]:
                cell, pin = match[1], None
            elif match[2]:
                pin = match[2]
            elif cell and pin:
                directions.setdefault(cell, {})[pin] = match[3]
        if re.fullmatch(r"macro\d+\.lib", Path(name).name):
            cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text)[1]
            energy = {}
            for clock, body in re.findall(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
                if re.search(r"\bclock\s*:\s*true", body):
                    values = re.findall(r"(?:rise|fall)_power\s*\(\w*\)\s*\{[^}]*?values\s*\(\s*\"([\d.eE+-]+)", body)
                    if len(values) != 2:
                        raise Failure(f"{library}: no rise and fall energy on the clock pin {clock} of {cell}")
                    energy[clock] = (float(values[0]) + float(values[1])) / 2
            if not energy:
                raise Failure(f"{library}: no clock pin found in {cell}")
            macros[cell] = energy
    if not macros:
        raise Failure(f"{path}: no macro Liberty in the power folder")
    return directions, macros


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    applying = False
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if applying:
            continue
        if text.startswith("foreach "):
            applying = True
            continue
        found = pattern.fullmatch(text)
        try:
            activity[re.sub(r"\\(.)", r"\1", found[1])] = (float(found[2]), float(found[3]))
        except (TypeError, ValueError):
            raise Failure(f"{path}:{number}: cannot parse '{text[:80]}'") from None
    if "clk" not in activity:
        raise Failure(f"{path}: no activity on the port clk")
    return activity


def read_netlist(folder, directions):
    """Per instance: cell, {input pin: [nets]}, {output pin: [nets]}; and the driver pin of each net."""
    path = need(folder / "layout" / "final.v")
    text = path.read_text()
    start = text.find(");")
    if not text.startswith("module") or start < 0:
        raise Failure(f"{path}: not a flat Verilog module")
    instances, drivers = {}, {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in re.split(r";\s*\n", text[start + 2:]):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("wire", "input", "output", "endmodule"):
            continue
        found = re.match(r"(\S+)\s+\\?(\S+)\s*\((.*)\)$", statement, re.S)
        if not found or found[1] not in directions:
            raise Failure(f"{path}: cannot parse '{statement[:80]}'")
        cell, name = found[1], found[2]
        ins, outs = {}, {}
        for pin, nets in connection.findall(found[3]):
            nets = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
            kind = directions[cell].get(pin)
            if kind == "output":
                outs[pin] = nets
                bits = len(nets)
                for index, net in enumerate(nets):
                    drivers[net] = (name, pin if bits == 1 else f"{pin}[{bits - 1 - index}]")
            elif kind == "input":
                ins[pin] = nets
        instances[name] = (cell, ins, outs)
    return instances, drivers


# Sorting of instances

def unit_row(name, macro):
    """Row of the unit table that an instance falls in."""
    if "." not in name:
        for label, pattern in TOP_LEVEL:
            if re.match(pattern, name):
                return f"top level: {label}"
        return "top level: other"
    parts = name.split(".")
    if macro:
        return "memory: " + re.sub(r"\[\d+\]", "[*]", ".".join(parts[:-1]))
    if parts[0] in UNITS_SPLIT:
        if len(parts) == 2:
            return f"{parts[0]} (own logic)"
        return f"{parts[0]}." + re.sub(r"\[\d+\]", "[*]", parts[1])
    if parts[0] in ("u_core_reset", "u_reg_reset"):
        return "reset synchronizers"
    return parts[0]


def cone_kinds(netlist, drivers, fixed_kind):
    """Crossbar, processing element and memory input cells, found from the netlist's connections."""
    instances, _ = netlist
    sequential = {name for name, kind in fixed_kind.items() if kind in ("flops", "memories (Liberty)", "clock gates")}
    select, operand, other = 1, 2, 4

    def bit_of(net):
        driver = drivers.get(net)
        if driver is None:
            return other
        name = driver[0]
        if name in sequential:
            return select if SELECT.match(name) else operand if OPERAND.match(name) else other
        return None

    # Register sources of every combinational cell, in topological order
    fanin, fanout, waiting = {}, defaultdict(list), {}
    for name, (_, ins, _) in instances.items():
        if name in sequential:
            continue
        fanin[name] = [net for nets in ins.values() for net in nets]
        feeders = {drivers[net][0] for net in fanin[name] if bit_of(net) is None}
        waiting[name] = len(feeders)
        for feeder in feeders:
            fanout[feeder].append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    source = {}
    while ready:
        name = ready.pop()
        bits = 0
        for net in fanin[name]:
            bit = bit_of(net)
            bits |= source[drivers[net][0]] if bit is None else bit
        source[name] = bits
        for item in fanout[name]:
            waiting[item] -= 1
            if waiting[item] == 0:
                ready.append(item)
    if len(source) != len(fanin):
        raise Failure(f"combinational loop through {next(name for name in fanin if name not in source)}")

    kinds = {}
    crossbar = {name for name, bits in source.items() if bits & select and not bits & other and name not in fixed_kind}
    # The port selects that feed the crossbar read operand registers alone
    stack = list(crossbar)
    while stack:
        for nets in instances[stack.pop()][1].values():
            for net in nets:
                driver = drivers.get(net, (None,))[0]
                if driver in source and source[driver] == operand and driver not in crossbar and driver not in fixed_kind:
                    crossbar.add(driver)
                    stack.append(driver)
    for name in crossbar:
        kinds[name] = "crossbar"
    for name, bits in source.items():
        if bits & select and name not in kinds and name not in fixed_kind:
            kinds[name] = "processing elements"

    # Two levels of logic before every data, address and enable pin of a memory
    for name, (cell, ins, _) in instances.items():
        if fixed_kind.get(name) != "memories (Liberty)":
            continue
        level = {drivers[net][0] for pin, nets in ins.items() for net in nets if net in drivers}
        for _ in range(2):
            level = {item for item in level if item in source and item not in fixed_kind and item not in kinds}
            for item in level:
                kinds[item] = "memory input logic"
            level = {drivers[net][0] for item in level for nets in instances[item][1].values() for net in nets if net in drivers}
    return kinds


def fixed_kinds(rows, macros):
    kinds = {}
    for name, (cell, *_) in rows.items():
        if cell in macros:
            kinds[name] = "memories (Liberty)"
        elif name.startswith("spare_"):
            kinds[name] = "spare cells"
        elif cell.startswith("ICG"):
            kinds[name] = "clock gates"
        elif CLOCK_TREE.match(name):
            kinds[name] = "clock tree buffers"
        elif cell.startswith(("DFF", "SDF", "ASYNC")):
            kinds[name] = "flops"
        elif HOLD.match(name):
            kinds[name] = "hold buffers"
        elif cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            kinds[name] = "fill, tap and decap cells"
    return kinds


# Tables

def power_tables(folder, limits_path):
    figures = json.loads(need(folder / "report.json").read_text()).get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            raise Failure(f"{folder / 'report.json'}: no figure {key}")
    fixed_mw = tomllib.loads(need(limits_path).read_text()).get("power", {}).get("macro_mw")
    if not fixed_mw:
        raise Failure(f"{limits_path}: no [power.macro_mw] table")

    rows = read_instances(folder)
    groups = read_groups(folder)
    directions, macros = read_libraries(folder)
    activity = read_activity(folder)
    netlist = read_netlist(folder, directions)
    instances, drivers = netlist
    if missing := [name for name in instances if name not in rows]:
        raise Failure(f"{len(missing)} instances of the netlist have no power row, {missing[0]} first")
    total = figures["power_mw"]
    out = []

    macro_names = sorted(name for name, row in rows.items() if row[0] in macros)
    for name in macro_names:
        if rows[name][0] not in fixed_mw:
            raise Failure(f"{limits_path}: no fixed power for the macro {rows[name][0]} of {name}")
    fixed = {name: fixed_mw[rows[name][0]] for name in macro_names}
    fixed_total = sum(fixed.values())

    def power(name):
        return sum(rows[name][1:])

    # Groups
    parts = [sum(row[index] for row in rows.values()) for index in (1, 2, 3)]
    group_power = defaultdict(float)
    for name in rows:
        group_power["macro" if name in fixed else groups.get(name, "combinational")] += power(name)
    liberty_macro = group_power["macro"]
    by_type = [("internal", parts[0]), ("switching", parts[1]), ("leakage", parts[2]),
               ("memories, fixed addition of the limits", fixed_total)]
    by_group = [("clock", group_power["clock"]), ("sequential", group_power["sequential"]),
                ("combinational", group_power["combinational"]), ("memories, Liberty", liberty_macro),
                ("memories, fixed addition of the limits", fixed_total)]
    for label, items in (("power types", by_type), ("power groups", by_group)):
        if not close(sum(value for _, value in items), total):
            raise Failure(f"the {label} add up to {sum(v for _, v in items):.3f} mW, not power_mw {total:.3f} mW")
    for key, value in (("internal", parts[0]), ("switching", parts[1]), ("leakage", parts[2]),
                       ("clock", group_power["clock"]), ("sequential", group_power["sequential"]),
                       ("combinational", group_power["combinational"]), ("macro", liberty_macro + fixed_total)):
        if not close(value, figures[f"{key}_power_mw"]):
            raise Failure(f"{key} adds up to {value:.3f} mW against the report's {figures[key + '_power_mw']:.3f} mW")
    for label, items, heading in (("type", by_type, "Power by type"), ("group", by_group, "Power by group")):
        lines = [(name, mw(value), f"{100 * value / total:.1f}") for name, value in items]
        lines.append(("total", mw(sum(value for _, value in items)), "100.0"))
        out.append(table((label, "mW", "%"), lines, heading))

    # Units
    unit_power = defaultdict(lambda: [0, 0.0])
    for name in rows:
        row = unit_row(name, name in fixed)
        unit_power[row][0] += 1
        unit_power[row][1] += power(name)
    unit_power["memories, fixed addition of the limits"] = [len(fixed), fixed_total]
    if not close(sum(value for _, value in unit_power.values()), total):
        raise Failure(f"the units add up to {sum(v for _, v in unit_power.values()):.3f} mW, not {total:.3f} mW")

    def order(item):
        label = item[0]
        return (label.startswith("memor"), label.startswith("top level"), label)

    lines = [(label, count, mw(value), f"{100 * value / total:.2f}") for label, (count, value) in sorted(unit_power.items(), key=order)]
    lines.append(("total", sum(count for count, _ in unit_power.values()), mw(sum(v for _, v in unit_power.values())), "100.00"))
    out.append(table(("unit", "instances", "mW", "%"), lines, "Power by unit"))

    # Kinds
    fixed_kind = fixed_kinds(rows, macros)
    kinds = fixed_kind | cone_kinds(netlist, drivers, fixed_kind)
    kind_power = {kind: [0, 0.0, 0.0, 0.0] for kind in KINDS}
    for name, (cell, internal, switching, leakage) in rows.items():
        entry = kind_power[kinds.get(name, "other combinational")]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    kind_power["memories, fixed addition of the limits"] = [len(fixed), fixed_total, 0.0, 0.0]
    if not close(sum(sum(entry[1:]) for entry in kind_power.values()), total):
        raise Failure("the kinds of cell do not add up to power_mw")
    lines = [(kind, count, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage),
              f"{100 * (internal + switching + leakage) / total:.2f}")
             for kind, (count, internal, switching, leakage) in kind_power.items()]
    lines.append(("total", sum(entry[0] for entry in kind_power.values()),
                  *(mw(sum(entry[index] for entry in kind_power.values())) for index in (1, 2, 3)),
                  mw(sum(sum(entry[1:]) for entry in kind_power.values())), "100.00"))
    out.append(table(("kind", "cells", "internal", "switching", "leakage", "total mW", "%"), lines, "Power by kind of cell"))
    out.append(KIND_NOTES)

    # Memories: clock edges against enables
    cycle_rate = activity["clk"][0] / 2
    enables = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
    lines, clock_total, gating = [], 0.0, 0.0
    for name in macro_names:
        cell = rows[name][0]
        clock_mw = 0.0
        for clock, energy in macros[cell].items():
            for pin in (clock, enables[clock]):
                if f"{name}.{pin}" not in activity:
                    raise Failure(f"no activity on {name}.{pin}")
            toggles = activity[f"{name}.{clock}"][0]
            duty = activity[f"{name}.{enables[clock]}"][1]
            pin_mw = toggles * energy * 1e-9
            clock_mw += pin_mw
            clock_total += pin_mw
            gating += pin_mw * (1 - duty)
            write = f"{activity[name + '.we_in'][1]:.4f}" if f"{name}.we_in" in activity else ""
            lines.append((name.removesuffix(".u_macro"), clock, f"{toggles / 2e6:.1f}", enables[clock], f"{duty:.4f}",
                          write, mw(pin_mw), mw(pin_mw * (1 - duty))))
        if clock_mw > rows[name][1] + 1e-3:
            raise Failure(f"{name}: clock pin power {clock_mw:.3f} mW exceeds its internal power {rows[name][1]:.3f} mW")
    lines.append(("total", "", "", "", "", "", mw(clock_total), mw(gating)))
    out.append(table(("memory", "clock", "M edges/s", "enable", "duty", "we_in duty", "clock mW", "gated saving mW"),
                     lines, "Memories: clock edges against enables"))
    out.append(MEMORY_NOTES.format(rate=cycle_rate / 1e6))

    # Flops: loads against clock edges
    flop_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in rows.items():
        if kinds.get(name) != "flops":
            continue
        parts_of = name.split(".")
        unit = "top level" if len(parts_of) == 1 else unit_row(name, False)
        if unit.startswith("top level"):
            unit = "top level"
        outputs = instances[name][2] if name in instances else {}
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0] / 2
        changes = sum(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in outputs)
        entry = flop_rows[unit]
        entry[0] += 1
        entry[1] += internal + switching + leakage
        entry[2] += internal
        entry[3] += clock
        entry[4] += min(changes, clock)
        entry[5] += internal * (1 - min(changes, clock) / clock) if clock else 0.0
    lines = []
    for unit, (count, flop_mw, internal, clock, changes, bound) in sorted(flop_rows.items(), key=lambda item: -item[1][1]):
        lines.append((unit, count, mw(flop_mw), f"{clock / count / cycle_rate:.3f}",
                      f"{changes / clock:.3f}" if clock else "-", mw(bound)))
    sums = [sum(entry[index] for entry in flop_rows.values()) for index in range(6)]
    lines.append(("total", sums[0], mw(sums[1]), f"{sums[3] / sums[0] / cycle_rate:.3f}", f"{sums[4] / sums[3]:.3f}", mw(sums[5])))
    out.append(table(("flops of", "flops", "mW", "clock edges per cycle", "loads per clock edge", "hold-gating bound mW"),
                     lines, "Flops: new values against clock edges"))
    out.append(FLOP_NOTES)

    # Crossbar and processing element inputs
    lines = []
    for kind in ("crossbar", "processing elements"):
        members = {name for name, value in kinds.items() if value == kind}
        feeds = defaultdict(set)
        for name in members:
            for nets in instances[name][1].values():
                for net in nets:
                    driver = drivers.get(net)
                    if driver and driver[0] not in members:
                        feeds[describe(driver[0], kinds)].add(driver)
        for source, pins in sorted(feeds.items()):
            rates = [activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for name, pin in pins]
            lines.append((kind, source, len(pins), f"{sum(rates) / len(rates) / cycle_rate:.4f}", f"{sum(rates) / 1e9:.3f}"))
    out.append(table(("into", "from", "nets", "toggles per net per cycle", "G toggles/s"), lines,
                     "Crossbar and processing element inputs"))
    out.append(INPUT_NOTES)
    return "\n".join(out)


def describe(name, kinds):
    if SELECT.match(name):
        return "select registers (curptr)"
    if OPERAND.match(name):
        return "operand registers (raw, g_lam*, lane selects)"
    if name.startswith("u_scl_decoder.channel["):
        return "channel registers"
    kind = kinds.get(name, "other combinational")
    if kind == "flops":
        return "other decoder registers" if name.startswith("u_scl_decoder.") else "other registers"
    return kind


KIND_NOTES = """\
Kinds are taken in the order of the table. Clock gates are ICG cells, spares
excepted. Clock tree buffers are the tree builder's clkbuf_* cells and the
flow's macro_clock_buffer_*, macro_clock_repeater_*, clock_gate_repeater*
and reg_clock_delay_* buffers. Hold buffers are the hold<n> cells that the
take-back kept. The crossbar is every combinational cell whose register
sources are the select registers (curptr) and the operand registers alone,
with the port selects that feed it. The processing elements are every
other cell downstream of the select registers up to the next register, so
they include the input muxes of the stage and write-data registers, while
the two leaf elements of each path count as other combinational. Memory
input logic is the combinational cells within two levels before a memory's
data, address and enable pins. Every cell is placed by its connections,
whatever its name, so repair buffers fall in the kind around them.
"""

MEMORY_NOTES = """\
Rates are per second over the workload, with the core clock at {rate:.1f} M
cycles/s. A clock pin costs its Liberty energy at every edge, whatever the
enables, and the gated saving is the clock pins' power times the fraction
of time that the pin's own enable is low (ce_in for a single-port memory,
ren_in and wen_in for a register file). The duty of an enable stands for
the fraction of cycles it is asserted because the workload changes it only
after a clock edge. The gating cells' own power is not deducted.
"""

FLOP_NOTES = """\
Clock edges per cycle are rising edges at the flops' own clock pins per
core cycle, so flops behind a clock gate show less than 1 and those on
reg_clk about 0.5. Loads per clock edge are output toggles over rising clock
edges, the fraction of edges at which a flop takes a new value. The bound
is each flop's internal power times the fraction of its edges without a new
value. It leaves out the clock tree that would also stop, and the power of
the gate and its enable logic that would be added.
"""

INPUT_NOTES = """\
Toggles are those of the driver pin of each net into the kind, per net and
per core cycle. The activity file holds one rate and one duty for each pin
over the whole run, so it cannot tell whether a toggle fell in a cycle
whose result is used or in one where the stage that consumes it is idle.
That takes a cycle-by-cycle correlation of the inputs with the consuming
stage's enables in simulation.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="a sign-off run's output folder, e.g. build/signoff/c0")
    parser.add_argument("limits", type=Path, help="the limits file with [power.macro_mw]")
    parser.add_argument("--out", type=Path, help="write the tables here rather than to stdout")
    args = parser.parse_args()
    try:
        text = power_tables(args.folder, args.limits)
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        return 1
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
