#!/bin/sh
# Decoder bench on lineage vectors, at 8 and 4 processing elements a path
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/dec/lineage
mkdir -p "$build"

MODEL_DIR=${MODEL_DIR:-$root/model} python3 "$root"/tests/unit/decoder_lineage/gen_vectors.py "$build"

for pe in ${PE_COUNTS:-8 4}; do
  obj=$build/obj_pe$pe
  verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal --top-module tb_scl_decoder \
    -GPE_PER_PATH=$pe -Mdir "$obj" \
    "$root"/models/asap7_cells.sv "$root"/models/fakeregfile_128x64.sv "$root"/models/fakeram7_64x256.sv \
    "$root"/rtl/scr_clock_gate.sv "$root"/rtl/scr_sram_128x64.sv "$root"/rtl/scr_sram_64x256.sv \
    "$root"/rtl/scr_scl_*.sv "$root"/rtl/scr_scl_decoder.sv \
    "$root"/tests/unit/decoder/tb_scl_decoder.sv > "$build/build_pe$pe.log" 2>&1 \
    || { tail -30 "$build/build_pe$pe.log"; exit 1; }
  "$obj"/Vtb_scl_decoder +dec_in="$build"/dec_in.hex +dec_out="$build"/dec_out.hex > "$build/run_pe$pe.log" 2>&1 || true
  grep -v "^- " "$build/run_pe$pe.log" | tail -n 3
  grep -q "^PASS" "$build/run_pe$pe.log" || { echo "FAIL: PE_PER_PATH=$pe, see $build/run_pe$pe.log"; exit 1; }
done
