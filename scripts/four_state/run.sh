#!/bin/bash
set -euo pipefail

level=${1:?usage: run.sh LEVEL}
here=$(dirname "$0")
work=${FOUR_STATE_WORK:-build/checks/four_state_$level}
slice_netlist=${SLICE_NETLIST:-build/mayapple_slice/final.v}
top_netlist=${TOP_NETLIST:-build/mayapple/final.v}

fail() {
  echo "$*"
  echo "FOUR-STATE FAIL"
  exit 1
}

case $level in
  mayapple_slice) netlists=($slice_netlist) ;;
  mayapple) netlists=($top_netlist $slice_netlist) ;;
  *) fail "unknown level $level" ;;
esac
macro_models=(sim/fakeram7_256x256.sv sim/fakeregfile_64x64.sv sim/fakeregfile_128x64.sv)
for file in "${netlists[@]}" "${macro_models[@]}"; do
  [ -f $file ] || fail "missing $file"
done
for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "missing $tool"
done

rm -rf $work
mkdir -p $work
start=$(date +%s)
models=$($here/../scan_shift/cell_models.sh build/checks/cells kit) || fail "no cell models"

# ports of the level
yosys -q -p "read_verilog ${netlists[0]}; write_json $work/ports.json" \
  > $work/yosys.log 2>&1 || { tail -n 5 $work/yosys.log; fail "yosys could not read the netlist"; }
python3 $here/bench.py --json $work/ports.json --top $level --bench $work/ports.svh || fail "no testbench ports"

# build
iverilog -g2012 -o $work/four_state.vvp -s four_state_tb -I $work \
  $models "${macro_models[@]}" "${netlists[@]}" $here/four_state_tb.sv > $work/build.log 2>&1 \
  || { grep -v "sorry: ifnone" $work/build.log | head -n 5; fail "iverilog build failed, log in $work/build.log"; }
built=$(date +%s)
echo "netlist read and iverilog build in $((built - start)) s"

# simulation
status=0
vvp -n $work/four_state.vvp > $work/sim.log 2>&1 || status=$?
grep -E "^(at start|in reset|after reset|unknown|ERROR)" $work/sim.log | head -n 60 || true
echo "simulation in $(($(date +%s) - built)) s"
verdict=$(grep -E "^FOUR-STATE (PASS|FAIL)$" $work/sim.log | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "FOUR-STATE PASS" ]; then
  fail "simulation exit status $status, log in $work/sim.log"
fi
echo "FOUR-STATE PASS"
