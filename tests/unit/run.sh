#!/bin/sh
# builds and runs the unit benches of the datapath; usage: run.sh [bench ...] [+seed=N]
# sru_reducer_lanes3 runs the reducer bench against a three-lane copy of the package
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
seed_arg=""
benches=""
for arg in "$@"; do
  case $arg in
    +seed=*) seed_arg=$arg ;;
    *) benches="$benches $arg" ;;
  esac
done
[ -n "$benches" ] || benches="sru_lane sru_reducer sru_reducer_lanes3 sru_sk_correct"

status=0
for bench in $benches; do
  build=$root/build/unit/$bench
  mkdir -p "$build"
  package=$root/rtl/sru_pkg.sv
  module=$bench
  if [ "$bench" = sru_reducer_lanes3 ]; then
    module=sru_reducer
    package=$build/sru_pkg.sv
    sed 's/localparam int LANES = [0-9]*;/localparam int LANES = 3;/' "$root/rtl/sru_pkg.sv" > "$package"
    grep -q 'LANES = 3;' "$package" || { echo "$bench: cannot set LANES"; status=1; continue; }
  fi
  verilator --binary --timing -Wno-fatal -Wno-UNUSEDPARAM -j 2 \
    --Mdir "$build" -o "${module}_tb" --top-module "${module}_tb" \
    "$package" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$root/rtl/sru_clock_gate.sv" \
    "$root/rtl/sru_csa.sv" "$root/rtl/sru_csa_tree.sv" "$root/rtl/sru_adder.sv" \
    "$root/rtl/$module.sv" "$root/tests/unit/${module}_tb.sv" > "$build/build.log" 2>&1 || {
    echo "$bench: build failed, see $build/build.log"
    status=1
    continue
  }
  if "$build/${module}_tb" $seed_arg > "$build/run.log" 2>&1; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
  [ -n "$summary" ] || { result=FAIL; status=1; summary="no summary line"; }
  echo "$bench: $result ($summary)"
done
exit $status
