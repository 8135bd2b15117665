#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# sources from the design file, DESIGN_JSON or design.json
build=$(python3 tests/design.py work unit apb)
sources=$(python3 tests/design.py file sru_pkg sru_sync sru_sram sru_revision sru_apb_regs sru_cdc_handshake \
  sru_const_loader)

# the kit's models of the tie cells in the revision field
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
mkdir -p "$build"

verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN -CFLAGS -O1 \
  --top-module sru_apb_tb --Mdir "$build/obj" -o sru_apb_tb \
  $sources tb/models/fakeram_256x128.sv -v "$cells" \
  tests/unit/sru_apb_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
for seed in ${SEEDS:-1 2 3}; do
  log="$build/seed$seed.log"
  if ! timeout 60 "$build/obj/sru_apb_tb" +seed="$seed" > "$log" 2>&1; then
    echo "seed $seed: simulation did not finish cleanly"
    status=1
  fi
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  echo "seed $seed: $result"
  case "$result" in
    *" passed, 0 failed") ;;
    *) grep FAIL "$log" | head -n 20 || true; status=1 ;;
  esac
done
exit $status
