#!/usr/bin/env bash
# Workload activity of a gate netlist as VCD: scripts/workload_activity.sh NETLIST VCD WORK_DIR
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST VCD WORK_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
[ -f "$1" ] || { echo "FAIL no netlist $1"; exit 1; }
netlist=$(realpath "$1")
vcd=$(realpath -m "$2")
work=$3
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
threads=${ACTIVITY_THREADS:-4}
sim_args=${ACTIVITY_SIM_ARGS:-}
period_ns=$(awk -v ps="${CORE_PERIOD_PS:-1017.253}" 'BEGIN { printf "%.6f", ps / 1000 }')

mkdir -p "$work" "$(dirname "$vcd")"
work=$(realpath "$work")
rm -f "$vcd" "$work/workload.vcd"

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

# Top around the locked bench that dumps the design's nets. Depth 1 leaves out
# the cell ports, which quadrupled the dump and made each stage's read take
# two minutes instead of twelve seconds. The power analysis gives every pin
# its net's activity.
cat > "$work/workload_top.sv" <<'EOF'
`timescale 1ns / 1ps
module workload_top;
  amagasaki_scr_a1_tb tb ();

  string vcd_path;
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_path)) vcd_path = "workload.vcd";
    $dumpfile(vcd_path);
    $dumpvars(1, tb.dut);
  end

  final $display("workload_activity: simulated %.3f ns", $realtime);
endmodule
EOF

{
  for group in INVBUF SIMPLE AO OA; do
    echo "$cells/asap7sc7p5t_${group}_RVT_TT_201020.v"
  done
  echo "$root/tests/scan/seq_cells.sv"
  ls "$root"/models/fakeram*.sv "$root"/models/fakeregfile*.sv
  echo "$work/netlist.v"
  for file in tb/scr_tb_pkg.sv tb/scr_tb_beam_check.sv tb_a1/amagasaki_scr_a1_tb.sv; do
    echo "$root/$file"
  done
  echo "$work/workload_top.sv"
} > "$work/files.f"

# The bench reads its vectors from tests/cases, relative to the project. The
# dump stays in the work folder until the run has passed, because make would
# take a dump of a failed run as up to date.
start=$(date +%s)
status=0
timeout 3600 make -s -C "$root" sim TOOL_THREADS="$threads" SIM_FILES="$work/files.f" SIM_TOP=workload_top \
  SIM_ARGS="$sim_args +test=workload +period_ns=$period_ns +vcd=$work/workload.vcd" < /dev/null > "$work/run.log" 2>&1 \
  || status=$?
echo "run: $(($(date +%s) - start)) s"
grep -E "^BENCH PASS|^workload_activity" "$work/run.log" || true
if ! grep -qx "BENCH PASS" "$work/run.log"; then
  grep -m 5 "BENCH FAIL" "$work/run.log" || tail -n 20 "$work/run.log"
  echo "FAIL the workload did not pass on $netlist, see $work/run.log"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL the simulation ended with $status, see $work/run.log"
  exit 1
fi
grep -q "^workload_activity: simulated" "$work/run.log" \
  || { echo "FAIL the simulation did not reach its end, see $work/run.log"; exit 1; }
[ -s "$work/workload.vcd" ] || { echo "FAIL no VCD written to $work/workload.vcd"; exit 1; }
mv "$work/workload.vcd" "$vcd"
echo "VCD $vcd ($(du -m "$vcd" | cut -f1) MB)"
