#!/bin/sh
# Memory clock gates of revision D0 on A1's bench: the workload run and the core reset run
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/d0_gates
mkdir -p "$build"

period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$root/design_d0.json")

# The reset run must hold the 200 idle cycles that follow its core reset in decoding
status=0
for run in "workload +gates_limits" "reset_core +seed=1 +gates_min_quiet=200"; do
  name=${run%% *}
  log=$build/$name.log
  start=$(date +%s)
  result=0
  make -s -C "$root" -f "$root/tools/tools.mk" sim SIM_FILES=rtl/d0/files.f SIM_TOP=amagasaki_scr_a1_tb \
    TOOL_THREADS="${TOOL_THREADS:-2}" SIM_ARGS="tests/unit/d0_gates/gate_monitor.sv +test=$run +period_ns=$period" \
    > "$log" 2>&1 || result=$?
  echo "$name ($(($(date +%s) - start)) s):"
  grep "^gates" "$log" || true
  verdict=
  if ! grep -qx "BENCH PASS" "$log"; then
    verdict="the bench did not pass"
  elif grep -q "^gates (.) FAIL" "$log" || [ "$(grep -c "^gates (.) PASS" "$log")" -lt 2 ]; then
    verdict="a gate check failed"
  elif [ "$result" -ne 0 ]; then
    verdict="the simulator ended with $result"
  fi
  if [ -n "$verdict" ]; then
    grep -m 1 "^BENCH FAIL" "$log" || true
    for check in a b c; do
      grep -m 2 -o "gates error ($check) .*" "$log" || true
    done
    echo "FAIL $name: $verdict, see $log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "PASS d0 gates"
exit $status
