#!/bin/bash
set -euo pipefail

level=${1:?usage: run.sh LEVEL}
here=$(dirname "$0")
work=${SCAN_WORK:-build/checks/scan_$level}
slice_netlist=${SLICE_NETLIST:-build/mayapple_slice/final.v}
top_netlist=${TOP_NETLIST:-build/mayapple/final.v}
threads=${THREADS:-4}

fail() {
  echo "$*"
  echo "SCAN FAIL"
  exit 1
}

case $level in
  mayapple_slice) netlists=($slice_netlist) ;;
  mayapple) netlists=($top_netlist $slice_netlist) ;;
  *) fail "unknown level $level" ;;
esac
macro_models=(sim/fakeram7_256x256.sv sim/fakeregfile_64x64.sv sim/fakeregfile_128x64.sv)
for file in "${netlists[@]}" "${macro_models[@]}" flow/common.tcl; do
  [ -f $file ] || fail "missing $file"
done
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "missing $tool"
done

# the flow leaves reset synchronizer flops without scan, by this pattern
exclude=$(sed -n 's/^set synchronizer_pattern \(.*\)$/\1/p' flow/common.tcl)
[ -n "$exclude" ] || fail "no synchronizer_pattern in flow/common.tcl"

# chains of each group, by the flow's split
top_chains=$(sed -n 's/^set top_scan_chains \([0-9][0-9]*\)$/\1/p' flow/common.tcl)
slice_chains=$(sed -n 's/^set slice_scan_chains \([0-9][0-9]*\)$/\1/p' flow/common.tcl)
[ -n "$top_chains" ] && [ -n "$slice_chains" ] || fail "no top_scan_chains or slice_scan_chains in flow/common.tcl"
case $level in
  mayapple_slice) groups=$slice_chains ;;
  mayapple) groups=$top_chains,$slice_chains,$slice_chains,$slice_chains,$slice_chains ;;
esac

rm -rf $work
mkdir -p $work
start=$(date +%s)
models=$($here/cell_models.sh build/checks/cells own) || fail "no cell models"

# netlist connectivity
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in LVT RVT SLVT; do
  for file in $libs/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_TT_nldm_211120.lib.gz $libs/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
      $libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; do
    [ -f $file ] || fail "missing $file"
    reads+="read_liberty -lib $file; "
  done
done
for macro in fakeram7_256x256 fakeregfile_64x64 fakeregfile_128x64; do
  [ -f $libs/$macro.lib ] || fail "missing $libs/$macro.lib"
  reads+="read_liberty -lib $libs/$macro.lib; "
done
kit_empty=$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v
[ -f $kit_empty ] || fail "missing $kit_empty"
for flavour in L R SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" $kit_empty
done > $work/physical.v
yosys -q -p "$reads read_verilog -lib $work/physical.v; read_verilog ${netlists[*]}; hierarchy -check -top $level; write_json $work/netlist.json" \
  > $work/yosys.log 2>&1 || { tail -n 5 $work/yosys.log; fail "yosys could not read the netlist"; }

# chains
python3 $here/chains.py --json $work/netlist.json --top $level --exclude "$exclude" --groups $groups \
  --bench $work/chains.svh --report $work/chains.txt || fail "chain check failed, list in $work/chains.txt"
traced=$(date +%s)
echo "netlist read and chains traced in $((traced - start)) s"

# build, with the slice compiled once for its four instances. The dataflow
# optimizer and the C++ optimizer are off, because together they more than
# double the top's build time, and the run itself is short.
printf '`verilator_config\nno_inline -module "mayapple_slice"\n' > $work/config.vlt
verilator --binary --timing -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -fno-dfg -MAKEFLAGS OPT_FAST=-O0 --top-module scan_shift_tb -I$work --Mdir $work/obj -o scan_shift $work/config.vlt \
  $models "${macro_models[@]}" "${netlists[@]}" $here/scan_shift_tb.sv > $work/build.log 2>&1 \
  || { grep -m 5 "%Error" $work/build.log; fail "verilator build failed, log in $work/build.log"; }
built=$(date +%s)
echo "verilator build in $((built - traced)) s"

# simulation
status=0
$work/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+1 > $work/sim.log 2>&1 || status=$?
grep -E "^(chain|group|protocol|ERROR)" $work/sim.log | head -n 80 || true
echo "simulation in $(($(date +%s) - built)) s"
verdict=$(grep -E "^SCAN (PASS|FAIL)$" $work/sim.log | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
  fail "simulation exit status $status, log in $work/sim.log"
fi
echo "SCAN PASS"
