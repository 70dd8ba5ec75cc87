#!/bin/sh
# Unit bench of the beam schedule in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/xt/beam_sched
mkdir -p "$build"
cd "$build"

verilator --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal --top-module tb_beam_sched \
  -Mdir obj "$root"/models/asap7_cells.sv "$root"/models/fakeram7_64x28.sv \
  "$root"/rtl/scr_clock_gate.sv "$root"/rtl/scr_sram_64x28.sv "$root"/rtl/scr_beam_sched.sv \
  "$root"/tests/unit/beam_sched/tb_beam_sched.sv > build.log
for seed in 1 2 3; do
  ./obj/Vtb_beam_sched +seed=$seed | tee run_$seed.log
  grep -q "^PASS" run_$seed.log
done
