#!/usr/bin/env python3
"""Traces the scan chains of a netlist and writes its copy for simulation."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
VT = re.compile(r"_ASAP7_75t_(L|SL)\b")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^module\s+\w+\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise ValueError("%s holds no module" % path)
    cells, aliases = {}, {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign"):
            found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not found:
                raise ValueError("assign not read: %s" % statement[:80])
            aliases[found.group(1)] = found.group(2)
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise ValueError("statement not read: %s" % statement[:80])
        master, name, pins = found.groups()
        cells[name.strip()] = (master, {pin: (net or "").strip() for pin, net in CONNECTION.findall(pins)})
    return text, cells, aliases


def trace(cells, aliases, chain):
    """Scan flops from scan_in[chain] to scan_out[chain], and the count of inversions."""
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK") and net:
                loads[net].append((name, master, pin))
    for target, source in aliases.items():
        loads[source].append((target, "assign", "A"))

    def ends(net, inversions, depth):
        """Scan inputs and the scan output reached from a net through buffers and inverters."""
        if depth > 32:
            raise ValueError("chain %d runs through over 32 buffers at %s" % (chain, net))
        found = []
        if net == "scan_out[%d]" % chain:
            found.append((None, inversions))
        for name, master, pin in loads[net]:
            if master == "assign":
                found += ends(name, inversions, depth + 1)
            elif master.startswith("SDF") and pin == "SI":
                found.append((name, inversions))
            elif re.match(r"(BUF|HB)", master) and pin == "A":
                found += ends(cells[name][1]["Y"], inversions, depth + 1)
            elif master.startswith("INV") and pin == "A":
                found += ends(cells[name][1]["Y"], inversions + 1, depth + 1)
        return found

    net = "scan_in[%d]" % chain
    flops, inversions = [], 0
    while True:
        found = ends(net, 0, 0)
        if len(found) != 1:
            raise ValueError("chain %d goes on to %d scan inputs or outputs from %s" % (chain, len(found), net))
        flop, steps = found[0]
        inversions += steps
        if flop is None:
            return flops, inversions
        if flop in flops:
            raise ValueError("chain %d loops at %s" % (chain, flop))
        flops.append(flop)
        # The flop's QN inverts what it took in.
        inversions += 1
        net = cells[flop][1]["QN"]


# The copy leaves out the physical cells and maps every threshold voltage to
# the RVT cell, whose model stands for all three.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    text, cells, aliases = read_netlist(args.netlist)
    # Spare flops have their clocks and scan inputs tied and stand on no chain.
    # A spare whose clock a fix has wired counts as a scan flop again.
    spare_flops = {name for name, (master, pins) in cells.items()
                   if master.startswith("SDF") and re.match(r"\\?spare_[0-9]+_", name)
                   and re.match(r"\\?spare_[0-9]+_tie_low(_[0-9]+)?$", pins.get("CLK", ""))}
    scan_flops = {name for name, (master, _) in cells.items() if master.startswith("SDF")} - spare_flops
    on_chains = []
    with open("%s/chains.svh" % args.out_dir, "w") as header:
        lengths, inverts = [], []
        for chain in range(CHAINS):
            flops, inversions = trace(cells, aliases, chain)
            on_chains += flops
            lengths.append(len(flops))
            inverts.append(inversions % 2)
            print("chain %d: %d flops, %d inversions, %s to %s" % (chain, len(flops), inversions, flops[0], flops[-1]))
        header.write("localparam int ChainLength [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, lengths))))
        header.write("localparam bit ChainInverts [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, inverts))))
    if len(on_chains) != len(set(on_chains)) or set(on_chains) != scan_flops:
        raise ValueError("%d chain places for %d scan flops" % (len(on_chains), len(scan_flops)))
    print("%d scan flops, each on one chain, and %d spare flops on none" % (len(scan_flops), len(spare_flops)))
    for place, name in sorted((on_chains.index(name), name) for name in scan_flops
                              if re.match(r"\\?spare_[0-9]+_", name)):
        print("spare flop on a chain: %s" % name)

    kept = []
    for statement in re.split(r"(?<=;)", text):
        found = re.match(r"\s*(\S+)\s", statement)
        if found and PHYSICAL.match(found.group(1)):
            continue
        kept.append(VT.sub("_ASAP7_75t_R", statement))
    with open("%s/netlist.v" % args.out_dir, "w") as netlist:
        netlist.write("".join(kept))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("FAIL %s" % error)
        sys.exit(1)
