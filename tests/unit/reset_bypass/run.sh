#!/bin/sh
# Unit bench of the reset synchronizer and its test-mode bypass in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/reset/bypass
mkdir -p "$build"
cd "$build"

rm -rf obj
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal --top-module tb_reset_bypass \
  -Mdir obj "$root"/models/asap7_cells.sv "$root"/rtl/scr_reset_sync.sv \
  "$root"/tests/unit/reset_bypass/tb_reset_bypass.sv > build.log 2>&1 \
  || { tail -30 build.log; exit 1; }
for seed in 1 2 3; do
  ./obj/Vtb_reset_bypass +seed=$seed > run_$seed.log 2>&1 || true
  grep -v "^- " run_$seed.log | tail -n 2
  grep -v "^- " run_$seed.log | tail -n 1 | grep -qx "BENCH PASS" || { echo "FAIL: seed $seed, see $build/run_$seed.log"; exit 1; }
done
