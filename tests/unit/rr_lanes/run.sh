#!/bin/sh
# Rate recovery bench on punctured candidates that start part of a lane step before E
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/rr/lanes
mkdir -p "$build"

MODEL_DIR=${MODEL_DIR:-$root/model} python3 "$root"/tests/unit/rr_lanes/gen_vectors.py "$build"

cd "$build"
verilator --binary --timing --assert -j 4 --timescale 1ps/1ps --top-module tb_rate_recovery \
  -Mdir obj "$root"/models/asap7_cells.sv "$root"/models/fakeram_256x64.sv "$root"/models/fakeram7_64x256.sv \
  "$root"/rtl/scr_clock_gate.sv "$root"/rtl/scr_sram_256x64.sv "$root"/rtl/scr_sram_64x256.sv \
  "$root"/rtl/scr_rr_*.sv "$root"/rtl/scr_rate_recovery.sv \
  "$root"/tests/unit/rate_recovery/tb_rate_recovery.sv > build.log 2>&1 \
  || { tail -30 build.log; exit 1; }
for seed in 1 2 3; do
  ./obj/Vtb_rate_recovery +seed=$seed +rr_in="$build"/rr_in.hex +rr_out="$build"/rr_out.hex > run_$seed.log 2>&1 || true
  grep -v "^- " run_$seed.log | tail -n 2
  grep -q "^PASS" run_$seed.log || { echo "FAIL: seed $seed, see $build/run_$seed.log"; exit 1; }
done
