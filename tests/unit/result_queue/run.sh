#!/bin/sh
# Unit bench of the result queue in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/xt/result_queue

# RESULT_QUEUE_RTL can name another copy of the queue, to show that the bench
# rejects a broken one.
queue_rtl=${RESULT_QUEUE_RTL:-$root/rtl/scr_xt_result_queue.sv}
if [ ! -f "$queue_rtl" ]; then
  echo "FAIL: no file $queue_rtl"
  exit 1
fi
queue_rtl=$(realpath "$queue_rtl")

mkdir -p "$build"
cd "$build"

rm -rf obj
verilator --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal --top-module tb_result_queue \
  -Mdir obj "$root"/models/asap7_cells.sv "$root"/rtl/scr_clock_gate.sv "$queue_rtl" \
  "$root"/tests/unit/result_queue/tb_result_queue.sv > build.log 2>&1 \
  || { tail -30 build.log; exit 1; }

for seed in 1 2 3 4; do
  status=0
  ./obj/Vtb_result_queue +seed=$seed > run_$seed.log 2>&1 || status=$?
  verdict=$(grep -v "^- " run_$seed.log | tail -n 1)
  grep -v "^- " run_$seed.log | tail -n 2
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "FAIL: seed $seed, see $build/run_$seed.log"
    exit 1
  fi
done
