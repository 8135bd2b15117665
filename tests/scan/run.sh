#!/usr/bin/env bash
# gate-level scan shift of the sru netlist; usage: run.sh [odb]
# SCAN_CHAINS names another chain table than build/sru/scan_chains.tsv, SCAN_WORK another work folder
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${SCAN_WORK:-build/scan}
mkdir -p "$build"
chains=${SCAN_CHAINS:-build/sru/scan_chains.tsv}
broken_chain=3

# The netlist with one chain broken runs beside the good one and must be rejected, so that a
# bench that passes everything is noticed.
python3 flow/scan_shift.py --chains "$chains" --work "$build/broken" --break-chain $broken_chain "$@" \
  > "$build/broken.log" 2>&1 &
broken_pid=$!
trap 'kill $broken_pid 2>/dev/null' EXIT

python3 flow/scan_shift.py --chains "$chains" --work "$build" "$@" 2>&1 | tee "$build/shift.log"
status=${PIPESTATUS[0]}

wait $broken_pid
broken_status=$?
trap - EXIT

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/broken.log")
verdict=$(grep -E "^$broken_chain +[a-z_]+ .*FAIL" "$build/broken.log")
if [ $broken_status -ne 0 ] && [ "$summary" = "15 passed, 1 failed" ] && [ -n "$verdict" ]; then
  echo "broken chain $broken_chain rejected: $(echo "$verdict" | sed 's/.*FAIL/FAIL/')"
else
  echo "broken chain $broken_chain not rejected as expected (exit $broken_status), see $build/broken.log"
  status=1
fi
exit $status
