#!/usr/bin/env bash
# A case that fails and is listed under the key error-resets in signoff/pending prints MISS and
# does not fail the run, as long as every failure in its log holds the text that its row quotes.
# A listed case that passes on every seed fails it, since its row must go.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

cases="reset_entry reset_last_cycle reset_first_cycle clear_frame_alone clear_selection_alone clear_both_frame_set
  clear_both_selection_set read_frame read_selection apb_reset_keeps_flag first_read_apb_reset first_read_core_reset
  first_read_both_resets held_bank_write"
seeds=${SEEDS:-1 2 3 4 5 6 7 8}

give_up() {
  echo "error-resets: $1"
  echo "error-resets: not run"
  exit 1
}

# listed misses
listed=""
if [ -f signoff/pending ]; then
  listed=$(awk '$1 == "error-resets" { sub(":$", "", $2); print $2 }' signoff/pending)
fi
is_listed() {
  echo "$listed" | grep -qx "$1"
}
listed_text() {
  awk -v name="$1:" '$1 == "error-resets" && $2 == name' signoff/pending | grep -o '"[^"]*"' | head -n 1 | tr -d '"'
}
for name in $listed; do
  echo "$cases" | tr -s ' \n' '\n' | grep -qx "$name" || give_up "signoff/pending lists $name, which is no case"
  [ -n "$(listed_text "$name")" ] || give_up "the signoff/pending row of $name quotes no failure text"
done

# sources from the design file, DESIGN_JSON or design.json
build=$(python3 tests/design.py work checks error) || give_up "no work folder"
file_list=$(python3 tests/design.py files) || give_up "no file list"
read -ra files <<< "$file_list"
rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)

sources=(
  "${files[@]}"
  tb/models/ICGx1_ASAP7_75t_L.sv
  tb/models/fakeram_256x128.sv
  -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  tests/error/sru_error_tb.sv
)

start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module sru_error_tb --Mdir "$build/obj" -o sru_error_tb "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; give_up "verilator build failed, log in $build/build.log"; }
echo "error-resets: built in $((SECONDS - start)) s"

passed=0
misses=0
failed=0
runs=0
start=$SECONDS
for name in $cases; do
  case_failed=0
  for seed in $seeds; do
    log="$build/$name.seed$seed.log"
    runs=$((runs + 1))
    timeout 60 "$build/obj/sru_error_tb" +case="$name" +seed="$seed" +verilator+rand+reset+2 \
      +verilator+seed+"$seed" > "$log" 2>&1
    status=$?
    summary=$(grep -E "^error $name: [0-9]+ checks, [0-9]+ failed$" "$log" | tail -n 1)
    detail=$(grep -E '^(same-cycle points hit|first read after the reset|internal reset started|held write points)' "$log" | paste -sd ';' -)
    [ -n "$detail" ] && summary="$summary ($detail)"
    if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
      echo "FAIL $name seed $seed: exit $status, ${summary:-no summary}, log in $log"
      failed=$((failed + 1))
      continue
    fi
    if grep -qE "^error $name: [0-9]+ checks, 0 failed$" "$log" && ! grep -q '^FAIL' "$log"; then
      echo "PASS $name seed $seed: $summary"
      passed=$((passed + 1))
      continue
    fi
    case_failed=1
    if is_listed "$name" && ! grep '^FAIL' "$log" | grep -qvF "$(listed_text "$name")"; then
      echo "MISS $name seed $seed: $summary, $(grep -m 1 '^FAIL' "$log")"
      misses=$((misses + 1))
    else
      echo "FAIL $name seed $seed: $summary"
      grep '^FAIL' "$log" | head -n 5
      failed=$((failed + 1))
    fi
  done
  if is_listed "$name" && [ "$case_failed" -eq 0 ]; then
    echo "FAIL $name: passes on every seed but is listed in signoff/pending"
    failed=$((failed + 1))
  fi
done

echo "error-resets: $passed passed, $misses listed misses, $failed failed of $runs runs in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
