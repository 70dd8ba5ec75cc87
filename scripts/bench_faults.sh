#!/usr/bin/env bash
# Planted faults against a bench: scripts/bench_faults.sh DESIGN_JSON FILE_LIST TOP WORK_DIR PATCH...
# Each patch is applied to a copy of the sources, and passes only if some run of the bench fails.
# FAULT_UNITS can list unit bench scripts (tests/unit/NAME/run.sh), which then run on each copy too.
set -uo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 DESIGN_JSON FILE_LIST TOP WORK_DIR PATCH..." >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
design=$1 files=$2 top=$3 work=$4
shift 4
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$root/$design") || exit 2
mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$root/$design") || exit 2
[ ${#runs[@]} -gt 0 ] || { echo "FAIL no runs in $design"; exit 2; }
read -r -a units <<< "${FAULT_UNITS:-}"

status=0
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  copy=$work/$name
  rm -rf "$copy" && mkdir -p "$copy/tests"
  cp -r "$root/rtl" "$root/tb" "$root/tb_a1" "$root/models" "$copy/" && cp -r "$root/tests/cases" "$copy/tests/"
  [ ${#units[@]} -eq 0 ] || cp -r "$root/tests/unit" "$copy/tests/"
  if ! (cd "$copy" && patch -p1 -s < "$(realpath "$patch")"); then
    echo "FAIL $name: the patch does not apply"
    status=1
    continue
  fi
  caught=()
  for run in "${runs[@]}"; do
    log=$copy/$(echo "$run" | tr -c 'a-z0-9_=\n' '_').log
    make -s -C "$copy" -f "$root/Makefile" sim SIM_FILES="$files" SIM_ARGS="$run +period_ns=$period" SIM_TOP="$top" > "$log" 2>&1
    grep -v "^make" "$log" | tail -n 1 | grep -qx "BENCH PASS" || caught+=("$run")
  done

  # A unit script finds the copy as its root and builds in the copy's build folder
  for unit in "${units[@]}"; do
    log=$copy/$(echo "$unit" | tr -c 'a-z0-9_=\n' '_').log
    "$copy/$unit" > "$log" 2>&1 || caught+=("$unit")
  done
  if [ ${#caught[@]} -eq 0 ]; then
    echo "FAIL $name: every run passed"
    status=1
  else
    echo "caught $name: ${#caught[@]} of $((${#runs[@]} + ${#units[@]})) runs fail, first ${caught[0]}"
  fi
done
exit $status
