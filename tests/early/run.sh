#!/usr/bin/env bash
# usage: run.sh [--patch FILE] [--also DESIGN ...] [RUN ...], a run given by its index from 1, its
# test name or its full name (test=backpressure,seed=1). --also runs the same runs at the clock
# period of another design file from the same build, which needs the same sources and bench.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

give_up() {
  echo "early-select: $1"
  exit 1
}

patch_file=""
selected=()
also=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch)
      [ $# -ge 2 ] || give_up "--patch needs a file"
      patch_file=$2
      shift 2
      ;;
    --also)
      [ $# -ge 2 ] || give_up "--also needs a design file"
      also+=("$2")
      shift 2
      ;;
    *)
      selected+=("$1")
      shift
      ;;
  esac
done

# sources and runs from the design file, DESIGN_JSON or design.json
design=${DESIGN_JSON:-design.json}
work=$(python3 tests/design.py work checks early) || give_up "no work folder"
file_list=$(python3 tests/design.py files) || give_up "no file list"
read -ra files <<< "$file_list"
bench=$(python3 - "$design" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print(" ".join(bench["files"]))
print(" ".join(f"-I{folder}" for folder in bench["inc"]))
print(design["clocks"][0]["period_ns"])
for plusargs in bench["plusargs"]:
    print(plusargs)
EOF
) || give_up "no bench in $design"
mapfile -t bench_lines <<< "$bench"
bench_top=${bench_lines[0]}
read -ra bench_files <<< "${bench_lines[1]}"
read -ra bench_includes <<< "${bench_lines[2]}"
period_ns=${bench_lines[3]}
plusargs=("${bench_lines[@]:4}")
[ ${#plusargs[@]} -gt 0 ] || give_up "no bench runs in $design"

# another design file shares the build only when its sources and bench are the same
designs=("$design")
periods=("$period_ns")
for other in "${also[@]}"; do
  other_period=$(python3 - "$design" "$other" <<'EOF'
import json
import sys

first, second = (json.load(open(name)) for name in sys.argv[1:])
for key in ("top", "files", "inc", "bench"):
    if first[key] != second[key]:
        sys.exit(f"{sys.argv[2]} differs from {sys.argv[1]} in {key}")
print(second["clocks"][0]["period_ns"])
EOF
  ) || give_up "$other cannot share the build of $design"
  designs+=("$other")
  periods+=("$other_period")
done

variant=rtl
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || give_up "no patch $patch_file"
  variant=$(basename "$patch_file" .patch)
fi
build=$work/$variant
rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# the patched copy keeps the paths of the design file
if [ -n "$patch_file" ]; then
  mkdir -p "$build/src"
  for file in "${files[@]}"; do
    mkdir -p "$build/src/$(dirname "$file")"
    cp "$file" "$build/src/$file"
  done
  patch -p1 -d "$build/src" < "$patch_file" > "$build/patch.log" 2>&1 \
    || { cat "$build/patch.log"; give_up "$patch_file does not apply"; }
  files=("${files[@]/#/$build/src/}")
fi

# runs to make
names=()
for plusarg in "${plusargs[@]}"; do
  name=${plusarg//+/}
  names+=("${name// /,}")
done
runs=()
if [ ${#selected[@]} -eq 0 ]; then
  runs=("${!plusargs[@]}")
else
  for choice in "${selected[@]}"; do
    found=""
    for index in "${!names[@]}"; do
      test_name=${names[$index]%%,*}
      if [ "$choice" = "$((index + 1))" ] || [ "$choice" = "${names[$index]}" ] || [ "$choice" = "${test_name#test=}" ]; then
        found=$index
      fi
    done
    [ -n "$found" ] || give_up "no run $choice in $design"
    runs+=("$found")
  done
fi

sources=(
  "${files[@]}"
  tb/models/ICGx1_ASAP7_75t_L.sv
  tb/models/fakeram_256x128.sv
  -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "${bench_files[@]}"
  tests/early/sru_early_select_check.sv
  tests/early/sru_early_select_bind.sv
)

seconds_since() {
  awk -v start="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - start }'
}

start=$EPOCHREALTIME
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 "${bench_includes[@]}" \
  --top-module "$bench_top" --Mdir "$build/obj" -o "$bench_top" "${sources[@]}" > "$build/build.log" 2>&1 \
  || { grep -m 5 "%Error" "$build/build.log"; give_up "build failed, see $build/build.log"; }
build_text="build $(seconds_since "$start") s"

# The checker's summary comes from its final block, after the bench's last line, and Verilator's own
# lines start with "- ". Both are left out before the last line is read. The error limit is raised so
# that a run goes on after the checker's first $error and still prints the summary.
summary_pattern='^early-select: uses ([0-9]+) \(mb ([0-9]+), tag ([0-9]+)\), smallest write-to-read distance (none|[0-9]+ cycles) \((.*)\), violations ([0-9]+)$'
timeout_seconds=120
status_all=0
for position in "${!designs[@]}"; do
  design=${designs[$position]}
  period_ns=${periods[$position]}
  passed=0
  failed=0
  start=$EPOCHREALTIME
  for index in "${runs[@]}"; do
    name=${names[$index]}
    log=$build/$name.period$period_ns.log
    read -ra arguments <<< "${plusargs[$index]}"
    run_start=$EPOCHREALTIME
    timeout "$timeout_seconds" "$build/obj/$bench_top" +verilator+error+limit+1000000 "${arguments[@]}" \
      "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    run_seconds=$(seconds_since "$run_start")

    reasons=()
    if [ $status -eq 124 ]; then
      reasons+=("timed out after $timeout_seconds s")
    elif [ $status -ne 0 ]; then
      reasons+=("exit status $status")
    fi
    last=$(grep -v -E '^- |^early-select: uses ' "$log" | tail -n 1)
    [ "$last" = "BENCH PASS" ] || reasons+=("last line is not BENCH PASS")
    grep -q 'BENCH FAIL' "$log" && reasons+=("BENCH FAIL")
    errors=$(grep -c -E '%Error|%Fatal' "$log")
    [ "$errors" -eq 0 ] || reasons+=("$errors errors")

    summaries=$(grep -c '^early-select: uses ' "$log")
    summary=$(grep -E "$summary_pattern" "$log")
    figures=""
    if [ "$summaries" -ne 1 ] || [ -z "$summary" ]; then
      reasons+=("no summary line of the checker")
    else
      [[ $summary =~ $summary_pattern ]]
      uses=${BASH_REMATCH[1]}
      violations=${BASH_REMATCH[6]}
      figures="uses $uses (mb ${BASH_REMATCH[2]}, tag ${BASH_REMATCH[3]}), smallest distance ${BASH_REMATCH[4]}"
      figures="$figures (${BASH_REMATCH[5]}), violations $violations"
      [ "$uses" -gt 0 ] || reasons+=("no use checked")
      [ "$violations" -eq 0 ] || reasons+=("$violations violations")
    fi

    if [ ${#reasons[@]} -eq 0 ]; then
      passed=$((passed + 1))
      echo "PASS $name: $figures, $run_seconds s"
    else
      failed=$((failed + 1))
      reason_text=$(printf '%s, ' "${reasons[@]}")
      echo "FAIL $name: ${reason_text%, }${figures:+; $figures}, $run_seconds s, see $log"
      grep -m 1 'early-select: violation' "$log"
      grep -m 1 'BENCH FAIL' "$log"
    fi
  done
  run_seconds=$(seconds_since "$start")

  echo "early-select: $passed of $((passed + failed)) runs passed ($design, $variant, $build_text, runs $run_seconds s)"
  [ "$failed" -eq 0 ] || status_all=1
  build_text="build shared with ${designs[0]}"
done
exit $status_all
