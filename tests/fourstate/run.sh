#!/usr/bin/env bash
# +skip_reset leaves both reset pins high, so every register stays unknown and the bench must fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/checks/fourstate
mkdir -p "$build"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# build
if ! iverilog -g2012 -o "$build/sim.vvp" -s sru_fourstate_tb $files tb/models/*.sv \
    tests/fourstate/sru_fourstate_tb.sv > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "fourstate: compile failed"
  exit 1
fi

# reset run, must pass
passed=0
failed=0

timeout 120 vvp -n "$build/sim.vvp" > "$build/reset.log" 2>&1
status=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/reset.log")
echo "reset run: ${summary:-no summary} (exit $status)"
if [ $status -eq 0 ] && echo "$summary" | grep -Eq ', 0 failed$'; then
  passed=$((passed + 1))
else
  grep -E '^(FAIL|.*unknown)' "$build/reset.log" | head -n 20
  echo "reset run: FAIL (exit $status), log in $build/reset.log"
  failed=$((failed + 1))
fi

# run without reset, must fail
timeout 120 vvp -n "$build/sim.vvp" +skip_reset > "$build/skip_reset.log" 2>&1
status=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/skip_reset.log")
echo "run without reset: ${summary:-no summary} (exit $status)"
if [ $status -ne 0 ] && [ $status -ne 124 ] && echo "$summary" | grep -Eq ', [1-9][0-9]* failed$'; then
  passed=$((passed + 1))
else
  echo "run without reset: FAIL, the check did not catch the unknown state"
  failed=$((failed + 1))
fi

echo "fourstate: $passed passed, $failed failed"
[ $failed -eq 0 ]
