#!/usr/bin/env bash
# +skip_reset leaves both reset pins high, so every register stays unknown and the bench must fail.
# the unreset build drops the reset of the input buffers' full flags, and the bench must name them.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# a step that every run needs fails all four
give_up() {
  echo "fourstate: $1"
  echo "fourstate: 0 passed, 4 failed"
  exit 1
}

# sources from the design file, DESIGN_JSON or design.json
build=$(python3 tests/design.py work checks fourstate) || give_up "no work folder"
files=$(python3 tests/design.py files) || give_up "no file list"
broadcast=$(python3 tests/design.py file sru_broadcast) || give_up "no sru_broadcast in the file list"
correction=$(python3 tests/design.py file sru_sk_correct) || give_up "no sru_sk_correct in the file list"
adder=$(python3 tests/design.py file sru_adder) || give_up "no sru_adder in the file list"
in_port=$(python3 tests/design.py file sru_in_port) || give_up "no sru_in_port in the file list"
rm -rf "$build"
mkdir -p "$build/rtl" "$build/unreset"

# the kit's models of the tie cells in the revision field
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# simulation copies: the broadcast and the correction, whose clock-gate ports icarus would evaluate to x, and the
# procedural adder, without which a traffic cycle takes about 20 ms
python3 tests/fourstate/rtl_copy.py broadcast "$broadcast" "$build/rtl/sru_broadcast.sv" \
  || give_up "simulation copy of sru_broadcast.sv not made"
python3 tests/fourstate/rtl_copy.py correction "$correction" "$build/rtl/sru_sk_correct.sv" \
  || give_up "simulation copy of sru_sk_correct.sv not made"
files=$(echo " $files " | sed "s| $broadcast | $build/rtl/sru_broadcast.sv |; s| $correction | $build/rtl/sru_sk_correct.sv |; s| $adder | tests/fourstate/sru_adder_model.sv |")

# probes for every clock gate, SRAM and listed register of the elaborated design
if ! iverilog -g2012 -o "$build/design.vvp" -s sru $files tb/models/*.sv -l "$cells" > "$build/design_compile.log" 2>&1; then
  cat "$build/design_compile.log"
  give_up "design compile failed"
fi
python3 tests/fourstate/probes.py "$build/design.vvp" ${FOURSTATE_REGISTERS:-tests/fourstate/registers.list} \
  > "$build/probes.svh" \
  || give_up "probe list failed"

# copy of the input port whose tile_full flags keep no reset
unreset_files=""
if python3 tests/fourstate/rtl_copy.py unreset "$in_port" "$build/unreset/sru_in_port.sv"; then
  unreset_files=$(echo "$files" | sed "s| $in_port | $build/unreset/sru_in_port.sv |")
else
  echo "fourstate: unreset copy of sru_in_port.sv not made"
fi

compile() {
  local name=$1
  shift
  [ $# -gt 0 ] && iverilog -g2012 -I tests/cases -I "$build" -o "$build/$name.vvp" -s sru_fourstate_tb "$@" \
    tb/models/*.sv -l "$cells" tests/fourstate/sru_fourstate_tb.sv > "$build/${name}_compile.log" 2>&1
}

# the runs go in parallel, each writing its exit status and seconds
launch() {
  local name=$1 image=$2
  shift 2
  [ -f "$build/$image.vvp" ] || return
  (
    start=$SECONDS
    timeout 120 vvp -n "$build/$image.vvp" "$@" > "$build/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$build/$name.status"
  ) &
}

# expectation is pass, or a text that the log of a failing run must hold
judge() {
  local name=$1 image=$2 expectation=$3 status seconds summary
  if [ ! -f "$build/$name.status" ]; then
    echo "$name run: FAIL, $image did not compile, log in $build/${image}_compile.log"
    failed=$((failed + 1))
    return
  fi
  read -r status seconds < "$build/$name.status"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.log")
  echo "$name run: ${summary:-no summary} (exit $status, $seconds s)"
  if [ "$expectation" = pass ]; then
    if [ "$status" -eq 0 ] && echo "$summary" | grep -Eq ', 0 failed$'; then
      passed=$((passed + 1))
      return
    fi
    grep -E '^(FAIL|.*unknown)' "$build/$name.log" | head -n 20
    echo "$name run: FAIL (exit $status), log in $build/$name.log"
  else
    if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && echo "$summary" | grep -Eq ', [1-9][0-9]* failed$' \
        && grep -Fq "$expectation" "$build/$name.log"; then
      grep -F "$expectation" "$build/$name.log" | head -n 1
      passed=$((passed + 1))
      return
    fi
    echo "$name run: FAIL, the check did not catch the unknown state ('$expectation' expected in $build/$name.log)"
  fi
  failed=$((failed + 1))
}

# build
compile sim $files
compile unreset $unreset_files
iverilog -g2012 -o "$build/adder_rtl.vvp" -s sru_adder_check "$adder" tests/fourstate/sru_adder_check.sv \
  > "$build/adder_rtl_compile.log" 2>&1
iverilog -g2012 -o "$build/adder_model.vvp" -s sru_adder_check tests/fourstate/sru_adder_model.sv \
  tests/fourstate/sru_adder_check.sv > "$build/adder_model_compile.log" 2>&1

# the reset run must pass, the run without reset and the unreset build must fail
launch reset sim
launch skip_reset sim +skip_reset
launch unreset unreset
launch adder_rtl adder_rtl
launch adder_model adder_model
wait

passed=0
failed=0
judge reset sim pass
judge skip_reset sim "unknown (reset)"
judge unreset unreset "dut.u_in_port.tile_full unknown"

# the adder copy must give the structural adder's sums, unknown bits included
vectors=$(grep -cE '^[01xz ]+$' "$build/adder_model.log" 2>/dev/null)
if [ -f "$build/adder_rtl.status" ] && [ -f "$build/adder_model.status" ] \
    && [ "$(cut -d' ' -f1 "$build/adder_rtl.status") $(cut -d' ' -f1 "$build/adder_model.status")" = "0 0" ] \
    && [ "${vectors:-0}" -gt 0 ] && cmp -s "$build/adder_rtl.log" "$build/adder_model.log"; then
  echo "adder model: $vectors vectors agree with $adder ($(cut -d' ' -f2 "$build/adder_rtl.status") s)"
  passed=$((passed + 1))
else
  echo "adder model: FAIL, sums differ from $adder or a run failed, logs in $build/adder_*.log"
  failed=$((failed + 1))
fi

echo "fourstate: $passed passed, $failed failed"
[ $failed -eq 0 ]
