#!/usr/bin/env bash
# Front end and tracking loops unit test
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/front}

# Another copy of the RTL can be tested with FRONT_RTL
RTL=$(cd "${FRONT_RTL:-$ROOT/rtl}" && pwd)
THREADS=${THREADS:-2}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
SRAM_MODEL=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

for tool in verilator python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "run_front: $tool not found" >&2
    exit 1
  fi
done
if [ ! -f "$SRAM_MODEL" ]; then
  echo "run_front: SRAM model $SRAM_MODEL not found" >&2
  exit 1
fi

mkdir -p "$BUILD"

# Build the bench
echo "run_front: building"
verilator --binary --timing --timescale 1ns/1ps -j "$THREADS" --top-module front_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-INITIALDLY \
  --x-assign unique --x-initial unique \
  --Mdir "$BUILD/obj" -o front_tb \
  "$RTL/toadflax_tables_pkg.sv" \
  "$ROOT/tests/unit/cells/sky130_fd_sc_hd__sdlclkp_2.v" \
  "$SRAM_MODEL" \
  "$RTL/clock_gate.sv" \
  "$RTL/sram_32x512.sv" \
  "$RTL/symbol_sequencer.sv" \
  "$RTL/input_fifo.sv" \
  "$RTL/farrow_interpolator.sv" \
  "$RTL/derotator.sv" \
  "$RTL/sample_magnitude.sv" \
  "$RTL/input_stage.sv" \
  "$RTL/loop_detector.sv" \
  "$RTL/loop_filter.sv" \
  "$RTL/index_loop.sv" \
  "$RTL/loops.sv" \
  "$ROOT/tests/unit/front_tb.sv" > "$BUILD/build.log" 2>&1 || {
    tail -40 "$BUILD/build.log"
    echo "run_front: build failed" >&2
    exit 1
  }

# Make a case, run the model on it, then the bench
run_case() {
  local name=$1
  local modulator_args=$2
  local model_args=$3
  local bench_args=$4
  local dir=$BUILD/$name

  mkdir -p "$dir"
  echo "run_front: case $name"
  if [ -f "$modulator_args" ]; then
    cp "$modulator_args" "$dir/samples.in"
  elif [ "$modulator_args" = noise ]; then
    python3 -c 'import random, sys
random.seed(1)
for n in range(3000):
    print("%08x" % (random.randrange(4096) | random.randrange(4096) << 16))' > "$dir/samples.in"
  else
    python3 "$ROOT/model/modulator.py" $modulator_args --out "$dir/samples.in" > /dev/null
  fi
  python3 "$ROOT/model/toadflax_model.py" --input "$dir/samples.in" --out "$dir/model" \
    --traces $model_args
  # The memory model reports every access, keep those lines out of the log
  "$BUILD/obj/front_tb" +input="$dir/samples.in" +traces="$dir/model" $bench_args \
    +verilator+rand+reset+2 2>&1 | grep -v -e ' Reading ' -e ' Writing ' | tee "$dir/bench.log"
  if ! grep -q "front_tb: PASS" "$dir/bench.log"; then
    echo "run_front: case $name FAILED" >&2
    exit 1
  fi
}

# Wrong index alignment from the top-level cases, default gains, random stalls
run_case wrong_index "$ROOT/tests/cases/wrong_index.in" "" "+seed=3 +gaps=10 +holds=6 +idles=2"

# Carrier and timing offsets, noise, forced index corrections, random stalls
run_case track \
  "--symbols 1200 --seed 3 --ebn0 12 --timing-ppm 300 --carrier-offset 0.0005 --carrier-phase 0.7" \
  "--threshold 29500" \
  "+threshold=29500 +seed=5 +gaps=15 +holds=8 +idles=3"

# Other gains, index loop off
run_case gains \
  "--symbols 800 --seed 7 --ebn0 9 --timing-offset 0.3 --timing-ppm -200 --carrier-offset -0.0003 --start-index 5" \
  "--kp 2 --ki 6 --tkp 3 --tki 8 --ctrl 3" \
  "+kp=2 +ki=6 +tkp=3 +tki=8 +ctrl=3 +seed=9 +gaps=5 +holds=3 +idles=1"

# Steady input, no holds: no slot may be lost after the first symbol
run_case steady \
  "--symbols 600 --seed 11 --ebn0 15 --timing-ppm -5000 --carrier-offset 0.001" \
  "--threshold 30500" \
  "+threshold=30500 +seed=13 +gaps=0 +holds=0 +idles=0 +steady"

# Noise with high gains drives the timing integrator and step to their limits
run_case rails noise \
  "--kp 15 --ki 0 --tkp 0 --tki 0 --ctrl 3" \
  "+kp=15 +ki=0 +tkp=0 +tki=0 +ctrl=3 +seed=17 +gaps=10 +holds=5 +idles=2"

echo "run_front: all cases passed"
