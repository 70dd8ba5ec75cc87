#!/usr/bin/env bash
# CI steps side by side within a core budget, one summary line per step
cd "$(dirname "$0")/.."

cores=${CI_CORES:-$(nproc)}
log_dir=build/ci
mkdir -p "$log_dir"

# Steps in order of start: name, cores, the step it waits for, command. The
# cores are each step's mean use at its pinned thread count, measured in trial
# runs, so that the steps running at once fill the budget without crowding
# it. The longest chains start first.
names=()
declare -A step_cores step_after step_command step_state step_time

add() {
  names+=("$1")
  step_cores[$1]=$2
  step_after[$1]=$3
  step_command[$1]=$4
  step_state[$1]=waiting
}

function_run() {
  echo "signoff run signoff/$1.toml --only $2 -j 4 --out build/signoff/$3"
}

all_function=lock,design,bench,mutants,coverage
add function 3 - "$(function_run amagasaki_scr $all_function ci-function)"
add synthesis 2 - "make syn"
add a1-function 3 - "$(function_run amagasaki_scr_a1 $all_function ci-a1-function)"
add b0-placement 2 - "make b0-place"
add b0-function 3 - "$(function_run amagasaki_scr_b0 $all_function ci-b0-function)"
add c0-placement 2 - "make c0-place"
add placement 2 synthesis "make flow-place"
add equivalence 2 placement "make place-equiv"
add early 3 equivalence "make early"
add b0-early 3 b0-placement "make b0-early"
add c0-early 3 c0-placement "make c0-early"
add c0-function 3 - "$(function_run amagasaki_scr_c0 lock,design,bench ci-c0-function)"
add d0-placement 2 - "make d0-place"
add d0-early 3 d0-placement "make d0-early"
add d0-function 3 - "$(function_run amagasaki_scr_d0 lock,design,bench ci-d0-function)"
add d0-gates 4 - "make d0-gates"
add d0-faults 4 - "make d0-faults"
add d0-compare 4 - "make d0-compare"
add d0-rtl-equiv 3 - "make d0-rtl-equiv"

# The unit benches are those that make units runs, each a step of its own
units=$(make -s -n units) || { echo "FAIL units: make -n units gave no list"; exit 1; }
unit_count=0
while read -r line; do
  if [[ $line =~ ^tests/unit/([a-z0-9_]+)/run\.sh$ ]]; then
    add "unit-${BASH_REMATCH[1]}" 3 - "$line"
    unit_count=$((unit_count + 1))
  else
    echo "FAIL units: unexpected line in make -n units: $line"
    exit 1
  fi
done <<< "$units"
[ "$unit_count" -gt 0 ] || { echo "FAIL units: no unit bench listed"; exit 1; }

add model 1 - "make model-test"
add xcheck 1 - "make xcheck"

free=$cores
declare -A pid_step start_time

launch() {
  local name=$1
  step_state[$name]=running
  free=$((free - step_cores[$name]))
  start_time[$name]=$SECONDS
  bash -c "${step_command[$name]}" > "$log_dir/$name.log" 2>&1 &
  pid_step[$!]=$name
}

# A step that would not fit starts alone once every core is free
fits() {
  [ "${step_cores[$1]}" -le "$free" ] || [ "$free" -eq "$cores" ]
}

schedule() {
  local name after
  for name in "${names[@]}"; do
    [ "${step_state[$name]}" = waiting ] || continue
    after=${step_after[$name]}
    if [ "$after" != - ]; then
      case ${step_state[$after]} in
        passed) ;;
        failed|blocked)
          step_state[$name]=blocked
          echo "NOT RUN $name: it needs $after, which did not pass"
          continue ;;
        *) continue ;;
      esac
    fi
    fits "$name" && launch "$name"
  done
}

running() {
  local name
  for name in "${names[@]}"; do
    [ "${step_state[$name]}" = running ] && return 0
  done
  return 1
}

begin=$SECONDS
schedule
while running; do
  wait -n -p done_pid
  status=$?
  name=${pid_step[$done_pid]}
  step_time[$name]=$((SECONDS - start_time[$name]))
  free=$((free + step_cores[$name]))
  if [ "$status" -eq 0 ]; then
    step_state[$name]=passed
    echo "PASS $name (${step_time[$name]} s)"
  else
    step_state[$name]=failed
    echo "FAIL $name (${step_time[$name]} s)"
  fi
  schedule
done
schedule

# Summary in the order of the steps
passed=0
failed=0
failures=()
echo
echo "ci: $cores cores, $((SECONDS - begin)) s"
for name in "${names[@]}"; do
  case ${step_state[$name]} in
    passed)
      passed=$((passed + 1))
      printf '  PASS    %-26s %5s s\n' "$name" "${step_time[$name]}" ;;
    failed)
      failed=$((failed + 1))
      failures+=("$name")
      printf '  FAIL    %-26s %5s s\n' "$name" "${step_time[$name]}" ;;
    *)
      failed=$((failed + 1))
      failures+=("$name")
      printf '  NOT RUN %-26s       (needs %s)\n' "$name" "${step_after[$name]}" ;;
  esac
done
for name in "${failures[@]}"; do
  [ "${step_state[$name]}" = failed ] || continue
  echo
  echo "last lines of $log_dir/$name.log:"
  tail -n 25 "$log_dir/$name.log"
done

echo
echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
