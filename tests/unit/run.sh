#!/bin/sh
# builds and runs the unit benches of the datapath; usage: run.sh [bench ...] [+seed=N]
# sru_reducer_lanes3 runs the reducer bench against a three-lane copy of the package
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
seed_arg=""
benches=""
for arg in "$@"; do
  case $arg in
    +seed=*) seed_arg=$arg ;;
    *) benches="$benches $arg" ;;
  esac
done
[ -n "$benches" ] || benches="sru_lane sru_reducer sru_reducer_lanes3 sru_sk_correct"

# sources from the design file, DESIGN_JSON or design.json
design() {
  python3 "$root/tests/design.py" "$@"
}
units=$(design work unit .)
mkdir -p "$units"
units=$(cd "$units" && pwd)
sources=$(design file sru_pkg sru_clock_gate sru_csa sru_csa_tree sru_adder)
set -- $sources
package_source=$1
shift
datapath="$*"

status=0
for bench in $benches; do
  build=$units/$bench
  mkdir -p "$build"
  module=$bench
  [ "$bench" = sru_reducer_lanes3 ] && module=sru_reducer
  source=$(design file $module) || { echo "$bench: no $module in the design file"; status=1; continue; }
  package=$package_source
  if [ "$bench" = sru_reducer_lanes3 ]; then
    package=$build/sru_pkg.sv
    sed 's/localparam int LANES = [0-9]*;/localparam int LANES = 3;/' "$package_source" > "$package"
    grep -q 'LANES = 3;' "$package" || { echo "$bench: cannot set LANES"; status=1; continue; }
  fi
  verilator --binary --timing -Wno-fatal -Wno-UNUSEDPARAM -j 2 \
    --Mdir "$build" -o "${module}_tb" --top-module "${module}_tb" \
    "$package" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" $datapath \
    "$source" "$root/tests/unit/${module}_tb.sv" > "$build/build.log" 2>&1 || {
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
