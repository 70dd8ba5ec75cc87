#!/usr/bin/env bash
# Workload activity of a gate netlist as SAIF: scripts/workload_saif.sh NETLIST SAIF WORK_DIR
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST SAIF WORK_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
[ -f "$1" ] || { echo "FAIL no netlist $1"; exit 1; }
netlist=$(realpath "$1")
saif=$(realpath -m "$2")
work=$3
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
threads=${SAIF_THREADS:-4}
period_ns=$(awk -v ps="${CORE_PERIOD_PS:-1017.253}" 'BEGIN { printf "%.6f", ps / 1000 }')

mkdir -p "$work" "$(dirname "$saif")"
work=$(realpath "$work")
rm -rf "$work/obj" "$saif"

# Every threshold voltage runs on the RVT models
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"

# The kit's flop, latch and clock gate models race behind a buffered clock, so
# each sequential master must have a model in the scan bench's seq_cells.sv.
grep -oE '^\s*[A-Za-z0-9]+_ASAP7_75t_R\b' "$work/netlist.v" | tr -d ' \t' | sort -u > "$work/masters.txt"
grep -oE '^module [A-Za-z0-9]+_ASAP7_75t_R' "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v | awk '{print $2}' | sort -u \
  > "$work/seq_masters.txt"
grep -oE '^(module|`[A-Z_]+\()\s*[A-Za-z0-9]+_ASAP7_75t_R' "$root/tests/scan/seq_cells.sv" \
  | grep -oE '[A-Za-z0-9]+_ASAP7_75t_R' | sort -u > "$work/seq_models.txt"
missing=$(comm -12 "$work/masters.txt" "$work/seq_masters.txt" | comm -23 - "$work/seq_models.txt")
if [ -n "$missing" ]; then
  echo "FAIL sequential masters without a model in tests/scan/seq_cells.sv:" $missing
  exit 1
fi
echo "sequential masters: $(comm -12 "$work/masters.txt" "$work/seq_masters.txt" | tr '\n' ' ')"

# Top around the locked bench that writes the activity of its design
cat > "$work/workload_top.sv" <<'EOF'
`timescale 1ns / 1ps
module workload_top;
  amagasaki_scr_a1_tb tb ();

  string saif_path;
  initial begin
    if (!$value$plusargs("saif=%s", saif_path)) saif_path = "workload.saif";
    $dumpfile(saif_path);
    $dumpvars(0, tb.dut);
  end

  final $display("workload_saif: simulated %.3f ns", $realtime);
endmodule
EOF

# Only the netlist's own nets are traced, and each pin takes its net's
# activity below. Traced cell ports and model internals made some 200 files of
# trace code, over 20 minutes of compiling. The trace's set-up code runs once
# and is compiled unoptimized, because at -O1 it took 5 minutes a file.
cat > "$work/tracing.vlt" <<EOF
\`verilator_config
tracing_off -file "$cells/*"
tracing_off -file "$root/tests/scan/seq_cells.sv"
tracing_off -file "$root/models/*"
EOF

start=$(date +%s)
verilator --binary -j "$threads" --timing --timescale 1ns/1ps --top-module workload_top -Mdir "$work/obj" \
  --trace-saif --trace-underscore --output-split 20000 --output-split-cfuncs 20000 \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique "$work/tracing.vlt" \
  "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v \
  "$root/tests/scan/seq_cells.sv" \
  "$root"/models/fakeram*.sv "$root"/models/fakeregfile*.sv \
  "$work/netlist.v" \
  "$root/tb/scr_tb_pkg.sv" "$root/tb/scr_tb_beam_check.sv" "$root/tb_a1/amagasaki_scr_a1_tb.sv" \
  "$work/workload_top.sv" > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; echo "FAIL the bench did not build, see $work/build.log"; exit 1; }
echo "build: $(($(date +%s) - start)) s"

# The bench reads its vectors from tests/cases, relative to the project
start=$(date +%s)
status=0
(cd "$root" && timeout 3600 "$work/obj/Vworkload_top" +verilator+rand+reset+2 \
  +test=workload +period_ns="$period_ns" +saif="$work/nets.saif") > "$work/run.log" 2>&1 || status=$?
echo "run: $(($(date +%s) - start)) s"
grep -E "^BENCH|^workload_saif|Verilator: \\\$finish" "$work/run.log" || true
if ! grep -qx "BENCH PASS" "$work/run.log"; then
  grep -m 5 "BENCH FAIL" "$work/run.log" || tail -n 20 "$work/run.log"
  echo "FAIL the workload did not pass on $netlist, see $work/run.log"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL the simulation ended with $status, see $work/run.log"
  exit 1
fi
[ -s "$work/nets.saif" ] || { echo "FAIL no SAIF written to $work/nets.saif"; exit 1; }

# Pins of every cell and memory take the activity of their nets, under the
# design's scope, which is all that the power analysis reads.
python3 - "$work/netlist.v" "$work/nets.saif" "$saif" <<'EOF'
import re
import sys

netlist_path, nets_path, out_path = sys.argv[1:]
SCOPE = ["workload_top", "tb", "dut"]
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def saif_name(net):
    """A net as the simulator's SAIF names it: escaped names bare, vector bits escaped."""
    net = net.strip()
    if net.startswith("\\"):
        return net[1:]
    return re.sub(r"\[(\d+)\]$", r"\\[\1\\]", net)


header, activity, path, in_net = [], {}, [], False
with open(nets_path) as nets:
    for line in nets:
        text = line.strip()
        if in_net:
            if text == ")":
                in_net = False
            elif path == SCOPE:
                name, rest = text[1:].split(" ", 1)
                activity[name] = rest[:-1]
        elif text.startswith("(INSTANCE "):
            path.append(text.split()[1])
        elif text == "(NET":
            in_net = True
        elif text == ")":
            if path:
                path.pop()
        elif not path and text and not text.startswith(("//", "(SAIFILE")):
            header.append(text)
if not activity:
    sys.exit("no nets under %s in %s" % ("/".join(SCOPE), nets_path))

with open(netlist_path) as handle:
    body = re.search(r"^module\s+\w+\s*\(.*?\);(.*?)^endmodule", handle.read(), re.S | re.M).group(1)
cells, pins, annotated = [], 0, 0
for statement in body.split(";"):
    statement = statement.strip()
    if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
        continue
    found = INSTANCE.match(statement)
    if not found:
        continue
    master, name, connections = found.groups()
    entries = []
    for pin, expression in CONNECTION.findall(connections):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = [bit.strip() for bit in expression[1:-1].split(",")]
            pairs = [("%s\\[%d\\]" % (pin, len(bits) - 1 - index), bit) for index, bit in enumerate(bits)]
        else:
            pairs = [(pin, expression)] if expression else []
        for pin_name, net in pairs:
            pins += 1
            if saif_name(net) in activity:
                annotated += 1
                entries.append("(%s %s)" % (pin_name, activity[saif_name(net)]))
    cells.append((name.strip().lstrip("\\"), entries))

with open(out_path, "w") as out:
    out.write("(SAIFILE\n%s\n" % "\n".join(header))
    for depth, scope in enumerate(SCOPE):
        out.write("%s(INSTANCE %s\n" % (" " * depth, scope))
    out.write("(NET\n%s\n)\n" % "\n".join("(%s %s)" % item for item in activity.items()))
    for name, entries in cells:
        if entries:
            out.write("(INSTANCE %s\n(NET\n%s\n)\n)\n" % (re.sub(r"([\[\]$.])", r"\\\1", name), "\n".join(entries)))
    out.write(")" * len(SCOPE) + "\n)\n")
print("%d nets, %d cells, %d of %d pins on a traced net" % (len(activity), len(cells), annotated, pins))
EOF
echo "SAIF $saif ($(du -m "$saif" | cut -f1) MB)"
