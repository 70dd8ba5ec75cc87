#!/usr/bin/env python3
"""Prove a gate netlist equal to the RTL with eqcheck, against a gatesyn reference."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"equiv: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def remove_output_ports(text, ports):
    """Turn the named outputs of the first module into plain wires."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        fail("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"port {port} is not in the netlist")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="working folder, made afresh")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="NAME=VALUE inputs held constant")
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs that the netlist rewires")
    parser.add_argument("--ignore-cells", nargs="*", default=[], help="cells without function, such as taps")
    parser.add_argument("--rename", nargs="*", default=[],
                        help="OLD=NEW instance names of the netlist, for registers made from spare cells")
    parser.add_argument("--stages", help="synthesis stages, passed as hints")
    parser.add_argument("--wall", type=int, default=3600, help="wall budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--ref-tool", default="gatesyn")
    parser.add_argument("--equiv-tool", default="eqcheck")
    args = parser.parse_args()

    netlist = os.path.realpath(args.netlist)
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        fail(f"netlist {args.netlist} is missing or empty")
    for path in args.rtl + args.libs:
        if not os.path.isfile(path):
            fail(f"input {path} is missing")
    threads = min(args.threads, 4)

    # The checker refuses links and inputs in its own folder, so it runs in the
    # resolved working folder with every input one level below.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    reference = os.path.join(inputs, "ref.v")
    command = [args.ref_tool, "ref", "--top", args.top, "--threads", str(threads), "-o", reference,
               "--findings", os.path.join(work, "ref_findings.txt")]
    for lib in args.libs:
        command += ["--lib", os.path.realpath(lib)]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.realpath(path) for path in args.rtl]
    with open(os.path.join(work, "ref.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(reference):
        fail(f"reference not written (exit {status}), see {work}/ref.log")

    with open(netlist) as source:
        text = source.read()
    if args.remove_port:
        text = remove_output_ports(text, args.remove_port)
    # A spare flop taken into use keeps its place and name in the layout; the
    # checker pairs registers by name, so the copy carries the RTL's.
    for pair in args.rename:
        old, _, new = pair.partition("=")
        pattern = re.compile(r"(?<=\s)" + re.escape(old) + r"(?=\s*\()")
        text, count = pattern.subn(lambda found: "\\" + new + " ", text)
        if count != 1:
            fail(f"instance {old} appears {count} times in the netlist, not once")
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)

    hints = []
    if args.stages:
        if not os.path.isdir(args.stages):
            fail(f"stages folder {args.stages} is missing")
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "st"))
        hints = ["in/st"]

    constants = ", ".join(args.hold)
    boxes = "in/ref.v.boxes"
    lines = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        # The pulse and crossing guards take one clock, and the design has two.
        "control_rule: off",
        f"budget_wall_s: {args.wall}",
        f"threads: {threads}",
        "report_json: report.json",
        "log_file: check.log",
    ]
    if constants:
        lines.append(f"constants: {{{constants.replace('=', ': ')}}}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    if args.ignore_cells:
        lines.append(f"ignored_cells: {quoted(args.ignore_cells)}")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # The wall budget ends the search, and the timeout catches a checker that hangs.
    try:
        status = subprocess.run([args.equiv_tool, "--config", "job.yaml"], cwd=work,
                                timeout=args.wall + 600).returncode
    except subprocess.TimeoutExpired:
        fail(f"no answer within {args.wall + 600} s")
    if status != 0:
        fail(f"checker exit {status} (0 equivalent, 1 not equivalent, 2 no answer, 3-5 refused or not run), see {work}/check.log")
    print(f"equiv: PASS: {args.netlist} equals the RTL of {args.top}")


if __name__ == "__main__":
    main()
