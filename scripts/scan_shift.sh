#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist: scripts/scan_shift.sh NETLIST WORK_DIR
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST WORK_DIR" >&2
  exit 2
fi
netlist=$(realpath "$1")
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
threads=${SCAN_THREADS:-4}

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/obj"

# Chains traced in the netlist, and its copy for simulation
python3 "$root/tests/scan/prepare.py" "$netlist" "$work" | tee "$work/chains.txt"

# The kit's models for the logic cells, the bench's own for the sequential
# ones and the project's for the macros. Split output compiles in parallel;
# the netlist needs no optimisation.
verilator --binary -j "$threads" --timing --timescale 1ns/1ps --top-module scan_shift_tb -Mdir "$work/obj" \
  --output-split 20000 --output-split-cfuncs 20000 -CFLAGS -O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique -I"$work" \
  "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v \
  "$root/tests/scan/seq_cells.sv" \
  "$root"/models/fakeram*.sv "$root"/models/fakeregfile*.sv \
  "$work/netlist.v" "$root/tests/scan/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; echo "FAIL the bench did not build"; exit 1; }

timeout 1800 "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 > "$work/run.log" 2>&1 || true
cat "$work/run.log"
grep -q "^scan shift passed on all 8 chains" "$work/run.log" || { echo "FAIL scan shift"; exit 1; }
