#!/usr/bin/env bash
# Reset bypass of a stitched netlist in test mode: scripts/reset_bypass.sh NETLIST WORK_DIR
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

# The scan bench's copy of the netlist and its cell models
python3 "$root/tests/scan/prepare.py" "$netlist" "$work" > "$work/chains.txt"
verilator --binary -j "$threads" --timing --timescale 1ns/1ps --top-module reset_bypass_tb -Mdir "$work/obj" \
  --output-split 20000 --output-split-cfuncs 20000 -CFLAGS -O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique \
  "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v \
  "$root/tests/scan/seq_cells.sv" \
  "$root"/models/fakeram*.sv "$root"/models/fakeregfile*.sv \
  "$work/netlist.v" "$root/tests/scan/reset_bypass_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; echo "FAIL the bench did not build"; exit 1; }

timeout 600 "$work/obj/Vreset_bypass_tb" +verilator+rand+reset+2 > "$work/run.log" 2>&1 || true
grep -v "^- " "$work/run.log"
grep -q "^reset bypass passed in both domains" "$work/run.log" || { echo "FAIL reset bypass"; exit 1; }
