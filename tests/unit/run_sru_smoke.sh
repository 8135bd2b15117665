#!/usr/bin/env bash
# smoke test of the sru top: parameter sets over APB, tiles against the model's vectors
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# sources from the design file, DESIGN_JSON or design.json
build=$(python3 tests/design.py work unit smoke)
file_list=$(python3 tests/design.py files)
read -ra files <<< "$file_list"
mkdir -p "$build"
build=$(cd "$build" && pwd)

sources=(
  "${files[@]}"
  tb/models/ICGx1_ASAP7_75t_L.sv
  tb/models/fakeram_256x128.sv
  -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  tests/unit/sru_smoke_tb.sv
)

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  -Itests/cases --top-module sru_smoke_tb \
  --Mdir "$build/obj" -o sru_smoke_tb "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

failures=0
run() {
  local name=$1
  shift
  if (cd tests/cases && timeout 120 "$build/obj/sru_smoke_tb" "$@") > "$build/$name.log" 2>&1 \
     && grep -q '^PASS' "$build/$name.log"; then
    echo "PASS $name: $(grep '^smoke' "$build/$name.log")"
  else
    echo "FAIL $name"
    grep -E 'FAIL|smoke|Error|error' "$build/$name.log" | head -20
    failures=$((failures + 1))
  fi
}

run max_stall +set=max +stream=max_rand +tiles=3 +hold=60000 +seed=11
run max_slow +set=max +stream=max_rand +tiles=8 +seed=3 +slow=1
run max_rate +set=max +stream=max_rand +tiles=4
run min_plain +set=min +stream=min_rand +tiles=2 +guard=1 +offer=1
run reselect +set=mid +stream=mid_rand +tiles=1 +set2=mid +stream2=mid_rand +tiles2=1 +reselect=1
run mid_random +set=mid +stream=mid_rand +tiles=2 +seed=5 +gaps=1
run set_change +set=alt2 +stream=alt2_rand +tiles=2 +set2=mid +stream2=mid_rand +tiles2=2 +seed=7

[ "$failures" -eq 0 ]
