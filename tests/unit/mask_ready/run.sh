#!/bin/sh
# Decoder bench with a probe that the mask is ready in every leaf-phase cycle
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/dec/mask_ready
mkdir -p "$build"

MODEL_DIR=${MODEL_DIR:-$root/model} python3 "$root"/tests/unit/decoder_lineage/gen_vectors.py "$build"

for pe in 8 4; do
  obj=$build/obj_pe$pe
  verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal --top-module tb_scl_decoder \
    -GPE_PER_PATH=$pe -Mdir "$obj" \
    "$root"/models/asap7_cells.sv "$root"/models/fakeregfile_128x64.sv "$root"/models/fakeram7_64x256.sv \
    "$root"/rtl/scr_clock_gate.sv "$root"/rtl/scr_sram_128x64.sv "$root"/rtl/scr_sram_64x256.sv \
    "$root"/rtl/scr_scl_*.sv "$root"/rtl/scr_scl_decoder.sv \
    "$root"/tests/unit/decoder/tb_scl_decoder.sv "$root"/tests/unit/mask_ready/mask_ready_probe.sv \
    > "$build/build_pe$pe.log" 2>&1 || { tail -30 "$build/build_pe$pe.log"; exit 1; }
  for vectors in "$root/tests/cases" "$build"; do
    log=$build/run_pe${pe}_$(basename "$vectors").log
    (cd "$root" && "$obj"/Vtb_scl_decoder +dec_in="$vectors"/dec_in.hex +dec_out="$vectors"/dec_out.hex) > "$log" 2>&1 || true
    grep "^mask probe" "$log"
    grep -q "^PASS" "$log" || { echo "FAIL: decoder bench, see $log"; exit 1; }
    if grep -q "^mask probe FAIL" "$log"; then
      exit 1
    fi
  done
done
