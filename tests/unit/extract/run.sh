#!/bin/sh
# Unit bench of DCI extraction in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/xt/extract
mkdir -p "$build"
cd "$build"

verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal --top-module tb_dci_extract \
  -Mdir obj "$root"/models/asap7_cells.sv "$root"/models/fakeram7_256x32.sv \
  "$root"/rtl/scr_clock_gate.sv "$root"/rtl/scr_sram_256x32.sv "$root"/rtl/scr_xt_*.sv \
  "$root"/rtl/scr_dci_extract.sv "$root"/tests/unit/extract/tb_dci_extract.sv > build.log
for seed in 1 2 3; do
  ./obj/Vtb_dci_extract +seed=$seed +xt_in="$root"/tests/cases/xt_in.hex \
    +xt_out="$root"/tests/cases/xt_out.hex | tee run_$seed.log
  grep -q "^PASS" run_$seed.log
done

# The bench must reject a record that differs in one payload bit
python3 - "$root"/tests/cases/xt_out.hex bad_out.hex <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split("\n")
data = [i for i, line in enumerate(lines) if line and not line.startswith("//")]
target = data[1 + 4]
lines[target] = "%08x" % (int(lines[target], 16) ^ 0x20)
open(sys.argv[2], "w").write("\n".join(lines))
PYTHON
if ./obj/Vtb_dci_extract +seed=1 +xt_in="$root"/tests/cases/xt_in.hex +xt_out=bad_out.hex > run_bad.log 2>&1; then
  echo "FAIL: bench passed a corrupted expectation"
  exit 1
fi
grep -q "^ERROR: record 0" run_bad.log
echo "corrupted expectation rejected"
