#!/usr/bin/env bash
# Runs every CI step, counts the results and ends with a summary line.
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

step model make model-test
step xcheck make xcheck
step units make units
step function signoff run signoff/amagasaki_scr.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
step a1-function signoff run signoff/amagasaki_scr_a1.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-a1-function
step b0-function signoff run signoff/amagasaki_scr_b0.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-b0-function
step c0-function signoff run signoff/amagasaki_scr_c0.toml --only lock,design,bench --out build/signoff/ci-c0-function
step synthesis make syn
step placement make flow-place
step equivalence make place-equiv
step early make early
step b0-placement make b0-place
step b0-early make b0-early
step c0-placement make c0-place
step c0-early make c0-early

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
