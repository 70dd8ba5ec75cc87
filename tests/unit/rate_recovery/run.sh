#!/bin/sh
# Unit bench of rate recovery in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/rr/bench
mkdir -p "$build"
cd "$build"

verilator --binary --timing --assert -j 4 --timescale 1ps/1ps --top-module tb_rate_recovery \
  -Mdir obj "$root"/models/asap7_cells.sv "$root"/models/fakeram_256x64.sv "$root"/models/fakeram7_64x256.sv \
  "$root"/rtl/scr_clock_gate.sv "$root"/rtl/scr_sram_256x64.sv "$root"/rtl/scr_sram_64x256.sv \
  "$root"/rtl/scr_rr_*.sv "$root"/rtl/scr_rate_recovery.sv \
  "$root"/tests/unit/rate_recovery/tb_rate_recovery.sv > build.log
for seed in 1 2 3; do
  ./obj/Vtb_rate_recovery +seed=$seed +rr_in="$root"/tests/cases/rr_in.hex \
    +rr_out="$root"/tests/cases/rr_out.hex | tee run_$seed.log
  grep -q "^PASS" run_$seed.log
done
