#!/bin/sh
# Unit benches of the wrappers, register bank and core bridge, in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top
mkdir -p "$build"
cd "$build"

verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal --top-module tb_wrappers \
  -Mdir obj_wrappers "$root"/models/*.sv "$root"/rtl/scr_sram_*.sv "$root"/rtl/scr_clock_gate.sv \
  "$root"/rtl/scr_reset_sync.sv "$root"/tests/unit/top/tb_wrappers.sv > build_wrappers.log
./obj_wrappers/Vtb_wrappers | tee run_wrappers.log
grep -q "^PASS" run_wrappers.log

verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal --top-module tb_regbank_bridge \
  -Mdir obj_regbank "$root"/models/asap7_cells.sv "$root"/rtl/scr_clock_gate.sv \
  "$root"/rtl/scr_reset_sync.sv "$root"/rtl/scr_regbank.sv "$root"/rtl/scr_core_bridge.sv \
  "$root"/tests/unit/top/tb_regbank_bridge.sv > build_regbank.log
for phase in 0 1; do
  ./obj_regbank/Vtb_regbank_bridge +phase=$phase +seed=$((phase + 7)) | tee run_regbank_$phase.log
  grep -q "^PASS" run_regbank_$phase.log
done

verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal --top-module tb_top_reset \
  -Mdir obj_top "$root"/models/*.sv "$root"/rtl/*.sv "$root"/tests/unit/top/tb_top_reset.sv > build_top.log
for phase in 0 1; do
  ./obj_top/Vtb_top_reset +phase=$phase | tee run_top_$phase.log
  grep -q "^PASS" run_top_$phase.log
done
