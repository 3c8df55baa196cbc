#!/bin/bash
set -euo pipefail

out=$1
sequential=$2
here=$(dirname "$0")
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

models=()
for kind in AO INVBUF OA SIMPLE; do
  file=$(ls $kit/asap7sc7p5t_${kind}_RVT_*.v 2>/dev/null | head -n 1 || true)
  [ -n "$file" ] || { echo "no $kind cell models under $kit" >&2; exit 1; }
  models+=("$file")
done
[ -f $kit/empty.v ] || { echo "no $kit/empty.v" >&2; exit 1; }
models+=("$kit/empty.v")
case $sequential in
  kit)
    file=$(ls $kit/asap7sc7p5t_SEQ_RVT_*.v 2>/dev/null | head -n 1 || true)
    [ -n "$file" ] || { echo "no SEQ cell models under $kit" >&2; exit 1; }
    models+=("$file")
    ;;
  own) models+=("$here/sequential_cells.v") ;;
  *) echo "unknown sequential models $sequential" >&2; exit 1 ;;
esac

# The kit models only the R flavour, and the L and SL cells have the same
# functions under other names. The primitives stay in the R models only.
mkdir -p $out/$sequential
for flavour in L SL; do
  awk '/^primitive/,/^endprimitive/ {next} {print}' "${models[@]}" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" > $out/$sequential/$flavour.v.$$
  mv $out/$sequential/$flavour.v.$$ $out/$sequential/$flavour.v
done
printf '%s\n' "${models[@]}" $out/$sequential/L.v $out/$sequential/SL.v
