#!/bin/sh
# Proof by induction on the candidate queue, in SymbiYosys
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/queue_proof
build=${QUEUE_PROOF_BUILD:-$root/build/rr/queue_proof}
mkdir -p "$build"
cd "$build"

prove() {
  cat > "$1.sby" <<SBY
[options]
mode prove
depth 24

[engines]
smtbmc yices

[script]
read_slang stubs.sv scr_rr_queue.sv queue_props.sv --top scr_rr_queue
hierarchy -top scr_rr_queue
flatten
prep -top scr_rr_queue

[files]
$here/stubs.sv
scr_rr_queue.sv $2
$here/queue_props.sv
SBY
  sby -f "$1.sby" > "$1.log" 2>&1
}

if ! prove queue "$root/rtl/scr_rr_queue.sv"; then
  grep -E "Assert failed|ERROR" queue.log | head -5
  echo "FAIL: see $build/queue.log"
  exit 1
fi
echo "PASS candidate queue: no commit on a valid slot (k-induction)"

# The proof must fail on a queue whose pop leaves slot 7 valid
cp "$root/rtl/scr_rr_queue.sv" slot7_valid.sv
sed -n '/^---/,$p' "$root/tests/faults/b0_queue_slot7_valid.patch" | patch -s slot7_valid.sv
if prove slot7_valid "$build/slot7_valid.sv"; then
  echo "FAIL: the proof passed a queue whose pop leaves slot 7 valid"
  exit 1
fi
grep -m 1 "failed assertion" slot7_valid.log
echo "queue with slot 7 left valid rejected"
