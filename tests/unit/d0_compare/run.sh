#!/bin/sh
# D0's RTL against A1's at every output port and clock edge, on every run of A1's bench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/d0_compare
build=${D0_COMPARE_BUILD:-$root/build/d0_compare}
seeds=${D0_COMPARE_SEEDS:-1 2 3}
threads=${TOOL_THREADS:-2}
mkdir -p "$build"
build=$(realpath "$build")

# The simulator's random start of one module's instances, in two states
# (tools/tools.mk). Values are drawn by hierarchical name, so both forms draw
# the same ones.
random_start=${SIM_RANDOM_START:?SIM_RANDOM_START is not set, run through make d0-compare}

period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$root/design_d0.json")
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
  "$root/design_d0.json" > "$build/runs.txt"

# D0_COMPARE_GATE_ON_WRITE=MODULE gives that wrapper's clock gate the write enable in the copies under test
python3 "$here/make_copies.py" --root "$root" --out "$build/copies" \
  ${D0_COMPARE_GATE_ON_WRITE:+--gate-on-write "$D0_COMPARE_GATE_ON_WRITE"}
python3 "$here/make_copies.py" --root "$root" --out "$build/planted" --gate-on-write scr_sram_64x28

simulate() {
  # simulate FILE_LIST LOG ARGS...
  files=$1
  log=$2
  shift 2
  make -s -C "$root" sim TOOL_THREADS="$threads" SIM_FILES="$files" SIM_TOP=amagasaki_scr_a1_tb \
    SIM_ARGS="$* +period_ns=$period" < /dev/null > "$log" 2>&1 || true
}

verdict() {
  grep -E "^BENCH (PASS|FAIL)" "$1" | tail -n 1
}

log_name() {
  echo "$1" | tr -c 'a-z0-9_=\n' '_'
}

# Both copies side by side from reset, in four states
status=0
mkdir -p "$build/pair"
while read -r run; do
  log=$build/pair/$(log_name "$run").log
  start=$(date +%s)
  simulate "$build/copies/pair.f" "$log" $run
  seconds=$(( $(date +%s) - start ))
  result=$(grep -E "^COMPARE (PASS|FAIL) [0-9]+ (clk|mismatching)" "$log" | tail -n 1)
  if [ "$(verdict "$log")" = "BENCH PASS" ] && echo "$result" | grep -q "^COMPARE PASS"; then
    echo "PASS from reset, $run: $result, $seconds s"
  else
    echo "FAIL from reset, $run: ${result:-no comparison}, $(verdict "$log" | grep . || echo "no bench verdict"), see $log"
    grep "^COMPARE FAIL" "$log" | head -n 3
    status=1
  fi
done < "$build/runs.txt"

# One copy at a time from the same random start, traces compared
trace_pair() {
  # trace_pair COPIES SEED RUN: 0 when the traces of A1 and D0 agree
  prefix=$1/random/$(log_name "$3")_seed$2
  start_args=$(echo "$random_start" | sed "s/SEED/$2/")
  mkdir -p "$1/random"
  for form in a1 d0; do
    rm -f "$prefix.$form.clk" "$prefix.$form.reg"
    simulate "$1/single_$form.f" "$prefix.$form.log" $3 +trace="$prefix.$form" $start_args copy_amagasaki_scr
    grep -q "^TRACE [0-9]* clk" "$prefix.$form.log" || { echo "no trace in $prefix.$form.log"; return 2; }
  done
  for clock in clk reg; do
    if ! cmp -s "$prefix.a1.$clock" "$prefix.d0.$clock"; then
      line=$(cmp "$prefix.a1.$clock" "$prefix.d0.$clock" 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p')
      echo "first difference at $clock edge ${line:-?}:"
      echo "  A1 $(sed -n "${line:-1}p" "$prefix.a1.$clock")"
      echo "  D0 $(sed -n "${line:-1}p" "$prefix.d0.$clock")"
      return 1
    fi
  done
  rm -f "$prefix".a1.clk "$prefix".a1.reg "$prefix".d0.clk "$prefix".d0.reg
}

while read -r run; do
  for seed in $seeds; do
    start=$(date +%s)
    if trace_pair "$build/copies" "$seed" "$run"; then
      prefix=$build/copies/random/$(log_name "$run")_seed$seed
      edges=$(grep "^TRACE" "$prefix.a1.log" | cut -d ' ' -f 2)
      echo "PASS random start $seed, $run: $edges clk edges equal, A1 $(verdict "$prefix.a1.log"), D0 $(verdict "$prefix.d0.log"), $(( $(date +%s) - start )) s"
    else
      echo "FAIL random start $seed, $run"
      status=1
    fi
  done
done < "$build/runs.txt"

# Planted difference: the schedule memory's clock gate enabled by we, not ce
mkdir -p "$build/planted/pair"
log=$build/planted/pair/schedule.log
simulate "$build/planted/pair.f" "$log" +test=schedule
if grep -q "^COMPARE FAIL clk edge" "$log"; then
  grep -m 1 "^COMPARE FAIL clk edge" "$log"
  echo "planted difference rejected from reset"
else
  echo "FAIL: the comparison from reset passed a schedule memory gated by we"
  status=1
fi
trace_pair "$build/planted" 1 "+test=schedule" && result=0 || result=$?
if [ $result -eq 1 ]; then
  echo "planted difference rejected from a random start"
else
  echo "FAIL: the random-start comparison did not reject a schedule memory gated by we"
  status=1
fi

exit $status
