#!/bin/sh
# Four-state run of D0's netlist from an unknown start: tests/unit/d0_xcheck/run.sh [NETLIST]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/d0_xcheck
netlist=${1:-$root/build/d0/flow/9_final.v}
build=${D0_XCHECK_BUILD:-$root/build/d0_compare/xcheck}
threads=${TOOL_THREADS:-2}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
if [ ! -f "$netlist" ]; then
  echo "FAIL: no netlist $netlist"
  exit 1
fi
netlist=$(realpath "$netlist")
mkdir -p "$build"
build=$(realpath "$build")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$root/design_d0.json")

simulate() {
  # simulate FILE_LIST LOG
  make -s -C "$root" sim TOOL_THREADS="$threads" SIM_FILES="$1" SIM_TOP=tb_d0_xcheck \
    SIM_ARGS="+period_ns=$period" < /dev/null > "$2" 2>&1 || true
  grep -E "^(power-up|core reset|register reset|both resets): |core cycles checked" "$2" || true
  grep -E "^BENCH (PASS|FAIL)" "$2" | tail -n 1
}

passed() {
  [ "$(grep -E "^BENCH (PASS|FAIL)" "$1" | tail -n 1)" = "BENCH PASS" ]
}

# The kit's models of the logic and sequential cells, and the project's of the macros
cell_models() {
  for group in INVBUF SIMPLE AO OA; do
    echo "$cells"/asap7sc7p5t_${group}_RVT_TT_201020.v
  done
  echo "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  ls "$root"/models/fakeram*.sv "$root"/models/fakeregfile*.sv
}

# The bench on D0's RTL, so that a failure on the netlist is the netlist's own
grep -v "^tb" "$root/rtl/d0/files.f" | sed "s|^|$root/|" > "$build/rtl.f"
echo "$here/tb_d0_xcheck.sv" >> "$build/rtl.f"
echo "D0's RTL:"
simulate "$build/rtl.f" "$build/rtl.log"
passed "$build/rtl.log" || { echo "FAIL: the bench fails on D0's RTL, see $build/rtl.log"; exit 1; }

# The netlist from all X
python3 "$here/prepare_netlist.py" "$netlist" "$build/netlist.v"
{ cell_models; echo "$build/netlist.v"; echo "$here/tb_d0_xcheck.sv"; } > "$build/netlist.f"
echo "$netlist:"
simulate "$build/netlist.f" "$build/netlist.log"
status=0
passed "$build/netlist.log" || { echo "FAIL: see $build/netlist.log"; status=1; }

# Planted fault: the valid flag of schedule entry 37 unknown at all times
python3 "$here/prepare_netlist.py" "$netlist" "$build/planted.v" --stuck-x 'u_beam_sched.valid[37]$_SDFFE_PP0P_'
{ cell_models; echo "$here/stuck_x_flop.sv"; echo "$build/planted.v"; echo "$here/tb_d0_xcheck.sv"; } > "$build/planted.f"
echo "the netlist with entry 37's valid flag stuck at X:"
simulate "$build/planted.f" "$build/planted.log"
if passed "$build/planted.log" || ! grep -q "entry 37" "$build/planted.log"; then
  echo "FAIL: the bench passed a netlist with entry 37's valid flag stuck at X"
  status=1
else
  grep -m 2 "^BENCH FAIL.*entry 37" "$build/planted.log"
  echo "planted fault rejected"
fi

exit $status
