#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

give_up() {
  echo "early-select unit: $1"
  exit 1
}

# sources from the design file, DESIGN_JSON or design.json
work=$(python3 tests/design.py work checks early) || give_up "no work folder"
sources=$(python3 tests/design.py file sru_pkg sru_clock_gate sru_csa sru_csa_tree sru_adder sru_sk_correct) \
  || give_up "no correction sources in the design file"
build=$work/unit
rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)

verilator --binary --timing -Wno-fatal -Wno-UNUSEDPARAM -j 4 --Mdir "$build/obj" -o sru_sk_correct_tb \
  --top-module sru_sk_correct_tb $sources tb/models/ICGx1_ASAP7_75t_L.sv tests/unit/sru_sk_correct_tb.sv \
  tests/early/sru_early_select_check.sv tests/early/sru_sk_correct_bind.sv > "$build/build.log" 2>&1 \
  || { grep -m 5 "%Error" "$build/build.log"; give_up "build failed, see $build/build.log"; }

# normal stream
timeout 120 "$build/obj/sru_sk_correct_tb" +verilator+error+limit+1000000 > "$build/normal.log" 2>&1
status=$?
bench=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/normal.log" | tail -n 1)
summary=$(grep '^early-select: uses ' "$build/normal.log")
echo "normal: bench ${bench:-no summary line}; ${summary:-no checker summary}"
[ $status -eq 0 ] || give_up "normal stream exited with status $status, see $build/normal.log"
[[ $bench =~ ^[0-9]+\ passed,\ 0\ failed$ ]] || give_up "normal stream failed on the bench"
[[ $summary =~ ^early-select:\ uses\ [1-9][0-9]*\ .*violations\ 0$ ]] || give_up "normal stream failed on the checker"
! grep -q -E '%Error|%Fatal' "$build/normal.log" || give_up "normal stream printed an error"

# writes at the edge of the early read, which the checker must catch
timeout 120 "$build/obj/sru_sk_correct_tb" +verilator+error+limit+1000000 +early_write > "$build/early_write.log" 2>&1
status=$?
[ $status -ne 124 ] || give_up "+early_write timed out"
violation=$(grep -m 1 -E '%Error: .*early-select: violation .*: written at cycle [0-9]+, read early at cycle [0-9]+' \
  "$build/early_write.log")
[ -n "$violation" ] || give_up "+early_write was not caught by the checker, see $build/early_write.log"
echo "early_write: ${violation#*early-select: }"
echo "early_write: $(grep -c 'early-select: violation' "$build/early_write.log") violations," \
  "$(grep -c 'early-select: violation .*r\[' "$build/early_write.log") of r," \
  "$(grep -c 'early-select: violation .*alpha\[' "$build/early_write.log") of alpha," \
  "$(grep -c 'early-select: violation .*mb\[' "$build/early_write.log") of mb"
echo "early-select unit: the normal stream passed and +early_write failed on the checker"
