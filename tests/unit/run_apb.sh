#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/apb"
# the kit's models of the tie cells in the revision field
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
mkdir -p "$build"
cd "$root"

verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN -CFLAGS -O1 \
  --top-module sru_apb_tb --Mdir "$build/obj" -o sru_apb_tb \
  rtl/sru_pkg.sv rtl/sru_sync.sv rtl/sru_sram.sv tb/models/fakeram_256x128.sv \
  rtl/sru_revision.sv rtl/sru_apb_regs.sv rtl/sru_cdc_handshake.sv -v "$cells" rtl/sru_const_loader.sv \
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
