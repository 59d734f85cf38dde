#!/usr/bin/env bash
# Back end and register file unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
sram=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros/verilog

# Another copy of the RTL can be tested with BACK_RTL, built in BACK_BUILD, with extra
# testbench defines in BACK_DEFINES (such as +define+NO_CORE_CLEAR)
rtl_folder=$(cd "${BACK_RTL:-$root/rtl}" && pwd)
build=${BACK_BUILD:-$root/build/back}
mkdir -p "$build"
build=$(cd "$build" && pwd)
defines=${BACK_DEFINES:-}
echo "testing $rtl_folder in $build"

for f in "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v"; do
  if [ ! -f "$f" ]; then
    echo "FAIL missing SRAM model $f"
    exit 1
  fi
done

rtl=(
  "$rtl_folder/toadflax_pkg.sv"
  "$rtl_folder/toadflax_tables_pkg.sv"
  "$rtl_folder/clock_gate.sv"
  "$rtl_folder/synchronizer.sv"
  "$rtl_folder/reset_sync.sv"
  "$rtl_folder/reset_clear.sv"
  "$rtl_folder/traceback_index.sv"
  "$rtl_folder/traceback.sv"
  "$rtl_folder/out_fifo.sv"
  "$rtl_folder/control_crossing.sv"
  "$rtl_folder/status_crossing.sv"
  "$rtl_folder/event_crossing.sv"
  "$rtl_folder/apb_regs.sv"
)
cells=$root/tests/unit/cells/sky130_fd_sc_hd__sdlclkp_2.v

echo "== lint"
for top in traceback out_fifo apb_regs; do
  if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM "${rtl[@]}" "$cells" --top-module "$top"; then
    echo "FAIL lint $top"
    exit 1
  fi
  echo "lint $top clean"
done

echo "== model traces"
traces=$build/traces
stamp=$traces/out.hex
if [ ! -f "$stamp" ] || [ -n "$(find "$root/model" -name '*.py' -newer "$stamp")" ]; then
  python3 "$root/model/modulator.py" --symbols 14200 --seed 3 --ebn0 8 --out "$build/samples.hex"
  python3 "$root/model/toadflax_model.py" --input "$build/samples.hex" --out "$traces" --traces
else
  echo "reusing $traces"
fi

echo "== build"
# shellcheck disable=SC2086
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --Mdir "$build/obj" --top-module back_tb -o back_tb $defines \
  "${rtl[@]}" \
  "$rtl_folder/symbol_sequencer.sv" \
  "$rtl_folder/sram_32x256.sv" \
  "$rtl_folder/sram_8x1024.sv" \
  "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v" \
  "$cells" \
  "$root/tests/unit/back_tb.sv" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "FAIL build"
    exit 1
  }

# The SRAM models report every access, so their lines are dropped
run() {
  local name=$1
  shift
  echo "== run $name"
  set +e
  "$build/obj/back_tb" +verilator+rand+reset+2 "$@" > "$build/$name.log" 2>&1
  local status=$?
  set -e
  grep -v -E "Reading |Writing " "$build/$name.log" || true
  if [ $status -ne 0 ] || ! grep -q "^PASS" "$build/$name.log"; then
    echo "FAIL $name"
    exit 1
  fi
}

run model +verilator+seed+1 +traces="$traces"
run model_seed2 +verilator+seed+2 +traces="$traces"
run synthetic +verilator+seed+7 +synthetic

echo "PASS run_back"
